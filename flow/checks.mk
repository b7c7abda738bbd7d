# The project's own sign-off checks, which the sign-off command leaves out,
# and make signoff, which builds every level and runs both

CHECKS := $(BUILD)/checks
PARTITION := rs_ring
PARTITION_COPIES := u_ring0 u_ring1 u_ring2 u_ring3
CHECK_CORNERS := slow fast typical
corner_tag_slow := SS
corner_tag_fast := FF
corner_tag_typical := TT
PENDING := signoff/pending

include tools/checks.mk

# Inputs
# The checks read the final netlists, layouts and parasitics that sign-off
# writes for each level. CHECK_SOURCE=placed points them at the placed
# levels instead, with no parasitics, to try a check before routing.
CHECK_SOURCE ?= signoff
ifeq ($(CHECK_SOURCE),placed)
check_netlist = $(BUILD)/$(1)/placed.v
check_def = $(BUILD)/$(1)/placed.def
check_spef_dir =
else
check_netlist = $(BUILD)/signoff/$(1)/layout/final.v
check_def = $(BUILD)/signoff/$(1)/layout/final.def
check_spef_dir = $(BUILD)/signoff/$(1)/parasitics
endif
check_timing_dir = $(if $(call check_spef_dir,$(1)),$(patsubst %/parasitics,%/timing,$(call check_spef_dir,$(1))))
check_spefs = $(if $(call check_spef_dir,$(1)),$(foreach corner,$(CHECK_CORNERS),$(call check_spef_dir,$(1))/$(corner_tag_$(corner)).spef))

# Flat timing
# Both levels' netlists linked under the top, every mode and corner, with a
# probe that slows one partition and must be seen to fail. The top's port
# budgets count from the register that the top's sign-off run took as its
# clock's mean arrival, read from that run's effective SDC, since the mean of
# the flat stop's registers lies later by the partitions' own trees.
FLAT_DIR := $(CHECKS)/flat_timing
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=azov_rs FLAT_OUT=$(FLAT_DIR) FLAT_PENDING=$(PENDING) \
	FLAT_NETLISTS="$(call check_netlist,$(PARTITION)) $(call check_netlist,azov_rs)" \
	FLAT_MACROS="$(sort $(MACROS_rs_ring) $(MACROS_azov_rs))" FLAT_BLOCKS="$(PARTITION_COPIES)" \
	FLAT_TOP_SPEF="$(call check_spef_dir,azov_rs)" FLAT_BLOCK_SPEF="$(call check_spef_dir,$(PARTITION))" \
	FLAT_TOP_TIMING="$(call check_timing_dir,azov_rs)" \
	FLAT_MODES="func shift" FLAT_CORNERS="$(CHECK_CORNERS)" FLAT_PROBE=1

.PHONY: check-flat-timing
check-flat-timing: $(call check_netlist,$(PARTITION)) $(call check_netlist,azov_rs) \
		$(call check_spefs,$(PARTITION)) $(call check_spefs,azov_rs)
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing of both levels, log in $(FLAT_DIR)/flat_timing.log"
	@$(flat_env) timeout 1800 $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_timing.log 2>&1 \
		|| { grep -E "^(PASS|FAIL|STALE|OPEN)  |^Error|^flat_timing:" $(FLAT_DIR)/flat_timing.log; exit 1; }
	@grep -E "^(PASS|FAIL|STALE|OPEN)  |^flat_timing:" $(FLAT_DIR)/flat_timing.log

# Input hold delays
# The earliest arrivals of the routed top at the partition's inputs, fast
# corner, with the allowances that give the partition's minimum input delays
# (input-hold-delays), and the top's hold at those pins against the
# partition's fast view (input-hold-view). INPUT_HOLD_SOURCE names the
# sign-off folder of another build, such as a release's.
INPUT_HOLD_DIR := $(CHECKS)/input_hold
INPUT_HOLD_SOURCE ?= $(BUILD)/signoff
input_hold_env = PLATFORM_DIR=$(PLATFORM_DIR) INPUT_HOLD_BLOCKS="$(PARTITION_COPIES)" \
	INPUT_HOLD_TOP_NETLIST=$(INPUT_HOLD_SOURCE)/azov_rs/layout/final.v \
	INPUT_HOLD_TOP_SPEF=$(INPUT_HOLD_SOURCE)/azov_rs/parasitics/FF.spef \
	INPUT_HOLD_TOP_TIMING=$(INPUT_HOLD_SOURCE)/azov_rs/timing

.PHONY: input-hold-delays input-hold-view
input-hold-delays:
	@mkdir -p $(INPUT_HOLD_DIR)
	@$(input_hold_env) INPUT_HOLD_BLOCK_NETLIST=$(INPUT_HOLD_SOURCE)/$(PARTITION)/layout/final.v \
		INPUT_HOLD_BLOCK_SPEF=$(INPUT_HOLD_SOURCE)/$(PARTITION)/parasitics/FF.spef \
		INPUT_HOLD_REPORT=$(INPUT_HOLD_DIR)/delays.rpt $(PNR_CMD) scripts/input_hold_delays.tcl \
		> $(INPUT_HOLD_DIR)/delays.log 2>&1 || { tail -n 5 $(INPUT_HOLD_DIR)/delays.log; exit 1; }
	@cat $(INPUT_HOLD_DIR)/delays.rpt

input-hold-view: $(VIEWS)/rs_ring_fast.lib
	@mkdir -p $(INPUT_HOLD_DIR)
	@$(input_hold_env) INPUT_HOLD_VIEW=$< INPUT_HOLD_REPORT=$(INPUT_HOLD_DIR)/view.rpt \
		$(PNR_CMD) scripts/input_hold_delays.tcl > $(INPUT_HOLD_DIR)/view.log 2>&1 \
		|| { tail -n 5 $(INPUT_HOLD_DIR)/view.log; exit 1; }
	@cat $(INPUT_HOLD_DIR)/view.rpt

# Four-state simulation
# The stop from an unknown start, on its RTL and on both synthesized
# netlists with the kit's cell models, and once more with an unknown forced
# onto a control output, which must be caught.
FOUR_STATE_DIR := $(CHECKS)/four_state
FOUR_STATE_BENCH := scripts/four_state_sim.sv
MACRO_MODELS := $(wildcard rtl/macros/*.v)
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v
four_state = python3 scripts/four_state_sim.py --pending $(PENDING) \
	--command "$(SIM_CMD) $(call sim_top,four_state_tb) $(call sim_seed,1) $(3)" --out $(FOUR_STATE_DIR)/$(1) --name $(1) $(2)

.PHONY: check-four-state check-four-state-rtl check-four-state-netlist
check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl: $(RTL_FILES) $(MACRO_MODELS) $(FOUR_STATE_BENCH)
	@echo "four-state run of the RTL, logs in $(FOUR_STATE_DIR)/rtl"
	@$(call four_state,rtl,--models '$(CELL_MODELS)' --files $(RTL_FILES) $(MACRO_MODELS) $(FOUR_STATE_BENCH) --probe)
	@$(call four_state,rtl,--models '$(CELL_MODELS)' --files $(RTL_FILES) $(MACRO_MODELS) $(FOUR_STATE_BENCH))

check-four-state-netlist: $(BUILD)/$(PARTITION)/synth.v $(BUILD)/azov_rs/synth.v $(MACRO_MODELS) $(FOUR_STATE_BENCH)
	@echo "four-state run of the synthesized netlists, logs in $(FOUR_STATE_DIR)/netlist"
	@$(call four_state,netlist,--models '$(CELL_MODELS)' --netlists $(filter %/synth.v,$^) \
		--files $(MACRO_MODELS) $(FOUR_STATE_BENCH),$(SIM_NETLIST_OPTIONS))

# Scan shift simulation
# Every chain of a level's layout netlist, the top's with the partition's
# netlist in each copy, traced in the netlist and then shifted from an
# unknown start. The probe cuts a partition chain in its middle.
SCAN_DIR := $(CHECKS)/scan_shift
SCAN_BENCH := scripts/scan_shift_sim.sv
SCAN_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v $(MACRO_MODELS)
setting = $(shell sed -n 's/^set $(2) //p' flow/settings/$(1).tcl)
scan_bits = $(shell echo $$(( $(call setting,$(1),scan_first_bit) + $(call setting,$(1),scan_chains) )))
scan_shift = python3 -B scripts/scan_shift_sim.py --pending $(PENDING) --level $(1) --out $(SCAN_DIR)/$(1) \
	--max-length $(call setting,$(1),scan_max_length) --files $(SCAN_BENCH) $(SCAN_MODELS) \
	--command "$(SIM_CMD) $(call sim_top,scan_shift_tb) $(SIM_NETLIST_OPTIONS) $(call sim_define,SCAN_TOP,$(1)) \
	$(call sim_define,SCAN_BITS,$(call scan_bits,$(1))) $(2)" $(3)

.PHONY: check-scan-shift check-scan-shift-rs_ring check-scan-shift-azov_rs
check-scan-shift: check-scan-shift-rs_ring check-scan-shift-azov_rs

check-scan-shift-rs_ring: $(call check_netlist,$(PARTITION)) $(SCAN_BENCH)
	@echo "scan shift through the partition's chains, logs in $(SCAN_DIR)/$(PARTITION)"
	@$(call scan_shift,$(PARTITION),,--netlists $< --break-chain 0)
	@$(call scan_shift,$(PARTITION),,--netlists $<)

check-scan-shift-azov_rs: $(call check_netlist,azov_rs) $(call check_netlist,$(PARTITION)) $(SCAN_BENCH)
	@echo "scan shift through every chain of the stop, logs in $(SCAN_DIR)/azov_rs"
	@$(call scan_shift,azov_rs,$(call sim_define,SCAN_TOP_CLOCKS,1),--netlists $(call check_netlist,azov_rs) \
		$(call check_netlist,$(PARTITION)) --partition $(PARTITION) --copies $(PARTITION_COPIES) \
		--partition-chains $(call setting,$(PARTITION),scan_chains))

# Clock skew
# Fabric clock arrivals of the last flat timing run, the plan's 100 ps across
# the levels and 40 ps between partitions at every corner. The check runs a
# second time with one partition's clock 100 ps late, and must fail there.
SKEW_FABRIC_PS := 100
SKEW_PARTITIONS_PS := 40
clock_skew = python3 scripts/clock_skew.py $(FLAT_DIR)/arrivals_fab_clk.tsv --partitions $(PARTITION_COPIES) \
	--corners $(CHECK_CORNERS) --fabric-limit $(SKEW_FABRIC_PS) --partition-limit $(SKEW_PARTITIONS_PS)

.PHONY: check-clock-skew
check-clock-skew:
	@mkdir -p $(CHECKS)/clock_skew
	@$(clock_skew) --pending /dev/null --shift '$(lastword $(PARTITION_COPIES))/*' 100 > $(CHECKS)/clock_skew/probe.log || true
	@grep -q "^FAIL  partitions" $(CHECKS)/clock_skew/probe.log \
		|| { echo "clock_skew: a late partition went unseen, see $(CHECKS)/clock_skew/probe.log"; exit 1; }
	$(clock_skew) --pending $(PENDING)

# SLVT share
# Cells of the final layouts, the partition once for each copy, against the
# leakage budget. The probe takes every third other cell as SLVT.
SLVT_LIMIT_PCT := 28
slvt_share = python3 scripts/slvt_share.py --partition-def $(call check_def,$(PARTITION)) --partition $(PARTITION) \
	--top-def $(call check_def,azov_rs) --macros $(sort $(MACROS_rs_ring) $(MACROS_azov_rs)) --limit $(SLVT_LIMIT_PCT)

.PHONY: check-slvt-share
check-slvt-share: $(call check_def,$(PARTITION)) $(call check_def,azov_rs)
	@mkdir -p $(CHECKS)/slvt_share
	@$(slvt_share) --pending /dev/null --swap 3 > $(CHECKS)/slvt_share/probe.log || true
	@grep -q "^FAIL  SLVT share" $(CHECKS)/slvt_share/probe.log \
		|| { echo "slvt_share: an SLVT-heavy layout went unseen, see $(CHECKS)/slvt_share/probe.log"; exit 1; }
	$(slvt_share) --pending $(PENDING)

# Own checks together
OWN_CHECKS := check-flat-timing check-clock-skew check-four-state check-scan-shift check-slvt-share

.PHONY: checks
checks: $(OWN_CHECKS)

# Sign-off and release
# Both revisions of the stop are built to GDS, the partition's views first,
# the ECO revision on the base's layout with its instance count, and each
# level and revision is then judged by the sign-off command: make release
# with the release bars (--release), make signoff without them. The
# partition's run goes alongside the tops' layouts. The two tops' runs start
# once the partition's report exists, because each top's levels check reads
# it, and the machine's lock lets them run one after the other, since two
# at once ran out of memory. The ECO revision takes the base partition.
# Every own check follows on both revisions, all of them even after a
# failure, then the workload traces of the RTL, the patched RTL and both
# routed netlists against the reference, the equivalence of both routed
# netlists with their RTL, the ECO's bench runs and the hand-off views of
# both revisions, and the target fails if any step failed.
# make release passes only when every level gave SIGNOFF PASS and every step
# passed, pending misses of the own checks included. For make signoff a level that ends SIGNOFF OPEN, or an own check
# whose misses are all pending, is not a failure but is not signed off
# either: its last line says PASS only when every level gave SIGNOFF PASS
# and no own check left a pending miss, and otherwise names what is open or
# failed. The recipes run under 'bash -e', so the sign-off command's failing
# exit must not end the subshell before its verdict is read and listed. The
# record check compares each run with runs/signoff.csv, and the sign-off
# command takes no --record in a release run (SIGNOFF ERROR), so the figures
# are recorded beforehand on a build of the same commit and settings.
LEVEL_SIGNOFF_JOBS ?= 8
LEVEL_SIGNOFF_LOCK ?= $(BUILD)/signoff.lock
RELEASE_SIGNOFF_ARGS ?=
STOP_SIGNOFF_ARGS_signoff :=
STOP_SIGNOFF_ARGS_release = --release $(RELEASE_SIGNOFF_ARGS)
stop_failed = $(CHECKS)/$@_failed.txt
stop_open = $(CHECKS)/$@_open.txt

# Sign-off command on $(1) (a level or revision) with configuration $(2) into
# folder $(3), its verdict printed and listed as failed or open
level_signoff = status=0; flock $(LEVEL_SIGNOFF_LOCK) -c 'signoff run $(2) $(STOP_SIGNOFF_ARGS_$@) -j $(LEVEL_SIGNOFF_JOBS) \
	--out $(3) > $(CHECKS)/$@_$(1).log 2>&1' || status=$$?; verdict=$$(tail -n 1 $(CHECKS)/$@_$(1).log); echo "$$verdict"; \
	case "$$status $$verdict" in \
		"0 SIGNOFF PASS"*) ;; \
		"0 SIGNOFF OPEN"*) $(if $(filter release,$@),echo "$@ sign-off of $(1)" >> $(stop_failed),echo "$(1) (SIGNOFF OPEN)" >> $(stop_open));; \
		*) echo "$@ sign-off of $(1)" >> $(stop_failed);; \
	esac

.PHONY: signoff release
signoff release:
	@mkdir -p $(CHECKS)
	@rm -f $(stop_failed) $(stop_open)
	$(MAKE) gds-$(PARTITION) views-$(PARTITION)
	@echo "$@ sign-off of $(PARTITION), log in $(CHECKS)/$@_$(PARTITION).log"
	@( $(call level_signoff,$(PARTITION),signoff/$(PARTITION).toml,$(BUILD)/signoff/$(PARTITION)) ) & \
	status=0; $(MAKE) gds-azov_rs || status=$$?; \
	if [ $$status -eq 0 ]; then $(MAKE) eco-tree gds-eco || echo "layout of the ECO revision" >> $(stop_failed); fi; \
	if [ $$status -eq 0 ]; then $(MAKE) count-eco || echo "instance count of the ECO revision" >> $(stop_failed); fi; \
	wait; [ $$status -eq 0 ] || { echo "layout of the base" >> $(stop_failed); echo "make $@: FAIL in layout of the base"; exit 1; }
	@echo "$@ sign-off of azov_rs and azov_rs_eco, logs in $(CHECKS)/$@_azov_rs.log and $(CHECKS)/$@_azov_rs_eco.log"
	@( $(call level_signoff,azov_rs,signoff/azov_rs.toml,$(BUILD)/signoff/azov_rs) ) & \
	if [ -f $(ECO_TOP)/final.gds ]; then \
		( $(call level_signoff,azov_rs_eco,signoff/azov_rs_eco.toml,$(ECO_SIGNOFF)) ); \
	fi & wait
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) 2>&1 | tee $(CHECKS)/$@_own_checks.log \
		|| echo "own checks of the base" >> $(stop_failed)
	@$(MAKE) --no-print-directory -k checks-eco 2>&1 | tee $(CHECKS)/$@_own_checks_eco.log \
		|| echo "own checks of the ECO revision" >> $(stop_failed)
	@pending=$$(cat $(CHECKS)/$@_own_checks.log $(CHECKS)/$@_own_checks_eco.log | grep -c "^OPEN  " || true); \
		if [ "$$pending" -gt 0 ] && [ $@ = signoff ]; then echo "own checks ($$pending pending misses)" >> $(stop_open); fi
	@$(MAKE) --no-print-directory -k trace-check eco-trace trace-netlist-base trace-netlist-eco \
		|| echo "workload traces against the reference" >> $(stop_failed)
	@$(MAKE) --no-print-directory -k equiv-base-final equiv-eco-final eco-runs \
		|| echo "equivalence or ECO runs" >> $(stop_failed)
	@$(MAKE) --no-print-directory views || echo "views of the base" >> $(stop_failed)
	@$(MAKE) --no-print-directory views REVISION=eco TOP_DB=$(ECO_TOP)/final.odb || echo "views of the ECO revision" >> $(stop_failed)
	@open=""; if [ -s $(stop_open) ]; then open="open: $$(paste -s -d, $(stop_open))"; fi; \
	if [ -s $(stop_failed) ]; then \
		echo "make $@: FAIL in $$(paste -s -d, $(stop_failed))$${open:+; $$open}"; \
		exit 1; \
	fi; \
	if [ -n "$$open" ]; then \
		echo "make $@: OPEN, not signed off; $$open"; \
	else \
		echo "make $@: PASS, both revisions at every level and every own check"; \
	fi
