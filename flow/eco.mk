# Functional ECO of the top: the patched RTL synthesized, and the frozen routed top taking it on

# The patched copy of the tree comes from eco/eco.mk. The frozen base (its
# routed top, partition and budget view) is read as it stands: its files go
# into the stamps but are no prerequisites, so that no target here starts the
# base flow again.
ECO_TOP := $(BUILD)/eco/azov_rs
ECO_RTL_TREE := $(BUILD)/eco/tree
ECO_RTL_READY := $(if $(wildcard eco/eco.mk),$(ECO_RTL_TREE)/applied)
eco_rtl_files = $(sort $(wildcard $(ECO_RTL_TREE)/rtl/*.sv))

# Synthesis
# The same rule and settings as the base top, on the patched copy of the RTL.
$(ECO_TOP)/synth.stamp: FORCE $(ECO_RTL_READY)
	@mkdir -p $(@D)
	@$(STAMP) $@ -s "$(call SYNTH_SETTINGS,azov_rs)" $(eco_rtl_files) $(SDC_azov_rs) $(SYNTH_SCRIPT) $(BOX_LIBS_azov_rs)

$(ECO_TOP)/synth.v: private BUILD := $(BUILD)/eco
$(ECO_TOP)/synth.v: private RTL_FILES = $(eco_rtl_files)
$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp
	$(call synth_command,azov_rs)

.PHONY: synth-eco
synth-eco: $(ECO_TOP)/synth.v

# Patch
# The changed inputs of registers, blocks and ports are traced into the
# routed top's netlist, and the script of database edits is written. The
# patch is simulated once more with its first gate left out, which must be
# caught, before the real one is written.
ECO_START := $(BUILD)/azov_rs/final
ECO_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call slow_libs,$(vt))) $(call macro_libs,azov_rs)
ECO_LEFS := $(CELL_LEFS) $(call macro_lefs,azov_rs) $(VIEWS)/rs_ring.lef

$(ECO_TOP)/patch.stamp: FORCE $(ECO_TOP)/synth.v
	@$(STAMP) $@ $(ECO_TOP)/synth.v $(ECO_START).v flow/eco/patch.py $(VIEWS)/rs_ring.lef

eco_patch = python3 -B flow/eco/patch.py --layout $(ECO_START).v --new $(ECO_TOP)/synth.v --liberty $(ECO_LIBS) \
	--lef $(ECO_LEFS) --clock-ports fab_clk fill_clk reg_clk --skip-ports 'scan_out\[\d+\]'

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.stamp
	@$(eco_patch) --probe --tcl $(ECO_TOP)/probe.tcl --report $(ECO_TOP)/probe.rpt > $(ECO_TOP)/probe.log 2>&1 || true
	@grep -q "inputs wrong after the patch: [1-9]" $(ECO_TOP)/probe.rpt \
		|| { echo "patch: a patch with a gate missing went unseen, see $(ECO_TOP)/probe.rpt"; exit 1; }
	$(eco_patch) --tcl $@ --report $(ECO_TOP)/patch.rpt

# Layout
# The frozen top takes the patch, and only new cells are placed and routed.
$(ECO_TOP)/layout.stamp: FORCE $(ECO_TOP)/patch.tcl
	@$(STAMP) $@ -s "$(PNR_VERSION)" $(ECO_TOP)/patch.tcl $(ECO_START).odb flow/eco/layout.tcl $(ECO_HOOKS) \
		$(TOP_BACKEND) $(SDC_azov_rs)

$(ECO_TOP)/final.odb: private THREADS = $(LAYOUT_THREADS)
$(ECO_TOP)/final.odb: $(ECO_TOP)/layout.stamp
	@echo "layout of the ECO, log in $(ECO_TOP)/layout.log"
	@$(call layout_env,azov_rs) ECO_DIR=$(ECO_TOP) ECO_START=$(ECO_START).odb ECO_HOOKS=$(ECO_HOOKS) $(PNR_CMD) flow/eco/layout.tcl \
		> $(ECO_TOP)/layout.log 2>&1 || { tail -n 20 $(ECO_TOP)/layout.log; exit 1; }
	@grep -E "^eco: (timing|repair|[0-9]+ router)|^worst slack|^tns" $(ECO_TOP)/layout.log

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb

# Count
# Added, removed, moved and resized instances against the frozen top, at
# most 200.
# The check runs first with a limit of 0, where it must fail.
ECO_CELL_LIMIT := 200
eco_count = python3 -B flow/eco/count.py $(ECO_START).def $(ECO_TOP)/final.def

# The sign-off configuration's [frozen] except list must name exactly the
# new registers and the removed and moved cells of this layout; the compare
# runs first on a copy without the line that names the first removed or moved
# cell, where it must fail.
ECO_CONFIG := signoff/azov_rs_eco.toml
# The layout stage writes the DEF beside its database, so the count and the
# GDS follow the DEF's content, not its date.
$(ECO_TOP)/count.stamp: FORCE $(ECO_TOP)/final.def
	@$(STAMP) $@ $(ECO_START).def $(ECO_TOP)/final.def flow/eco/count.py flow/eco/frozen_except.py $(ECO_CONFIG)

$(ECO_TOP)/counts.txt: $(ECO_TOP)/count.stamp
	@$(eco_count) --limit 0 > $(ECO_TOP)/count_probe.log || true
	@grep -q "^FAIL  instances" $(ECO_TOP)/count_probe.log \
		|| { echo "count: a changed layout went unseen, see $(ECO_TOP)/count_probe.log"; exit 1; }
	$(eco_count) --limit $(ECO_CELL_LIMIT) --list $(ECO_TOP)/changed_cells.txt > $@.new || { cat $@.new; exit 1; }
	@grep -m 1 -v "^added" $(ECO_TOP)/changed_cells.txt > /dev/null \
		|| { echo "frozen: the layout removed no cell, so the probe below has no name to drop"; exit 1; }
	@grep -v -m 1 "^added" $(ECO_TOP)/changed_cells.txt | awk '{print $$2}' > $(ECO_TOP)/except_probe.name
	@grep -v -F -f $(ECO_TOP)/except_probe.name $(ECO_CONFIG) > $(ECO_TOP)/except_probe.toml
	@python3 -B flow/eco/frozen_except.py $(ECO_TOP)/changed_cells.txt --check $(ECO_TOP)/except_probe.toml \
		> $(ECO_TOP)/except_probe.log 2>&1 && { echo "frozen: a stale except list went unseen, see $(ECO_TOP)/except_probe.log"; exit 1; } || true
	@grep -q "^FAIL  frozen except" $(ECO_TOP)/except_probe.log \
		|| { echo "frozen: the except probe failed for another reason, see $(ECO_TOP)/except_probe.log"; exit 1; }
	python3 -B flow/eco/frozen_except.py $(ECO_TOP)/changed_cells.txt --check $(ECO_CONFIG) >> $@.new \
		|| { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# GDS
$(ECO_TOP)/gds.stamp: FORCE $(ECO_TOP)/final.def $(BUILD)/rs_ring/final.gds
	@$(STAMP) $@ -s "$(TOP_LEFS) $(TOP_GDS) $(GDS_ALLOW_EMPTY)" $(ECO_TOP)/final.def $(BUILD)/rs_ring/final.gds \
		flow/azov_rs/merge_gds.py

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	@echo "GDS of the ECO, log in $(ECO_TOP)/gds.log"
	@klayout -zz -r flow/azov_rs/merge_gds.py -rd def_file=$(abspath $(ECO_TOP)/final.def) -rd gds_out=$(abspath $@) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(abspath $(TOP_LEFS))" \
		-rd gds_files="$(abspath $(TOP_GDS))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_TOP)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_TOP)/gds.log; exit 1; }

.PHONY: layout-eco count-eco gds-eco
layout-eco: $(ECO_TOP)/final.odb
count-eco: $(ECO_TOP)/counts.txt
gds-eco: $(ECO_TOP)/final.gds

# Sign-off of the ECO revision, under the machine's lock
ECO_SIGNOFF := $(BUILD)/eco/signoff_top
.PHONY: signoff-eco
signoff-eco: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/counts.txt
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/azov_rs_eco.toml -j $(TOP_SIGNOFF_JOBS) $(TOP_SIGNOFF_ARGS) --out $(ECO_SIGNOFF)

# Equivalence
# The ECO's synthesized and routed netlists against the patched RTL, and the
# routed base against the frozen RTL. The routed netlists leave their stitched
# scan outputs out.
$(ECO_TOP)/equiv/passed: private RTL_FILES = $(eco_rtl_files)
$(ECO_TOP)/equiv/passed: $(ECO_TOP)/synth.v
	rm -f $@
	$(call equiv_command,azov_rs,$(ECO_TOP)/synth.v,$(ECO_TOP)/stages,,$(ECO_TOP)/equiv)
	touch $@

$(ECO_TOP)/equiv_final/passed: private RTL_FILES = $(eco_rtl_files)
$(ECO_TOP)/equiv_final/passed: $(ECO_TOP)/final.v
	rm -f $@
	$(call equiv_command,azov_rs,$(ECO_TOP)/final.v,,scan_out,$(ECO_TOP)/equiv_final)
	touch $@

$(BUILD)/eco/equiv_base_final.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ -s "$(EQUIV_VERSION)" $(BUILD)/azov_rs/final.v $(RTL_FILES) tools/equiv/azov_rs.yaml

$(BUILD)/eco/equiv_base_final/passed: $(BUILD)/eco/equiv_base_final.stamp
	rm -f $@
	$(call equiv_command,azov_rs,$(BUILD)/azov_rs/final.v,,scan_out,$(BUILD)/eco/equiv_base_final)
	touch $@

.PHONY: equiv-eco equiv-eco-final equiv-base-final
equiv-eco: $(ECO_TOP)/equiv/passed
equiv-eco-final: $(ECO_TOP)/equiv_final/passed
equiv-base-final: $(BUILD)/eco/equiv_base_final/passed

# Workload trace
# Each routed netlist runs the workload with the partition's routed netlist in
# its four places, from a zero start, as the RTL's trace does, and its trace
# must equal the reference (tests/trace/trace.mk) cycle for cycle: the base
# on this checkout's bench, the ECO revision on the patched bench, whose
# workload is the same. The workload's reg_clk edges stand half a fabric
# period from fab_clk's, so its register accesses are captured in the same
# cycle at every level.
NETLIST_TRACE_SIM = $(SIM_CMD) $(call sim_top,azov_rs_tb) $(SIM_NETLIST_OPTIONS) $(call sim_zero_start,azov_rs)
netlist_trace = flow/eco/netlist_trace.sh "$(NETLIST_TRACE_SIM)" $(1) $(BUILD)/rs_ring/final.v $(2) $(3) $(TRACE_REFERENCE)

.PHONY: trace-netlist-base trace-netlist-eco trace-eco
trace-netlist-base: $(BUILD)/azov_rs/final.v $(BUILD)/rs_ring/final.v
	@echo "workload trace of the base's routed netlists, log in $(TRACE_BUILD)/netlist_base"
	@$(call netlist_trace,$(BUILD)/azov_rs/final.v,$(CURDIR),$(TRACE_BUILD)/netlist_base)

trace-netlist-eco: $(ECO_TOP)/final.v $(BUILD)/rs_ring/final.v $(ECO_RTL_READY)
	@echo "workload trace of the ECO revision's routed netlists, log in $(BUILD)/eco/netlist_trace"
	@$(call netlist_trace,$(ECO_TOP)/final.v,$(ECO_RTL_TREE),$(BUILD)/eco/netlist_trace)

trace-eco: trace-netlist-base trace-netlist-eco

# Own checks
# The base's checks on the ECO revision, with the top's netlist, layout and
# parasitics from the ECO's sign-off run and the partition's from the base.
# Their logs go to a folder of their own.
ECO_CHECKS := $(BUILD)/eco/checks
eco_check_level = $$(if $$(filter azov_rs,$$(1)),$(ECO_SIGNOFF),$$(BUILD)/signoff/$$(1))
eco_check_overrides = CHECKS=$(ECO_CHECKS) 'check_netlist=$(eco_check_level)/layout/final.v' \
	'check_def=$(eco_check_level)/layout/final.def' 'check_spef_dir=$(eco_check_level)/parasitics'

.PHONY: checks-eco check-four-state-eco
checks-eco:
	$(MAKE) --no-print-directory -k $(eco_check_overrides) check-flat-timing check-clock-skew \
		check-scan-shift-azov_rs check-slvt-share
	$(MAKE) --no-print-directory check-four-state-eco

# Four-state runs of the patched RTL and of the ECO's synthesized netlist
check-four-state-eco: private FOUR_STATE_DIR := $(ECO_CHECKS)/four_state
check-four-state-eco: $(ECO_TOP)/synth.v $(BUILD)/$(PARTITION)/synth.v $(MACRO_MODELS) $(FOUR_STATE_BENCH)
	$(MAKE) --no-print-directory CHECKS=$(ECO_CHECKS) RTL_FILES="$(eco_rtl_files)" check-four-state-rtl
	@echo "four-state run of the ECO's synthesized netlist, logs in $(FOUR_STATE_DIR)/netlist"
	@$(call four_state,netlist,--models '$(CELL_MODELS)' --netlists $(BUILD)/$(PARTITION)/synth.v $(ECO_TOP)/synth.v \
		--files $(MACRO_MODELS) $(FOUR_STATE_BENCH),$(SIM_NETLIST_OPTIONS))
