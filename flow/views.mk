# Hand-off views of both levels, included by the Makefile

# Revision and its routed databases
# Another revision is built as make views REVISION=eco TOP_DB=PATH. Every
# revision takes the same partition unless RING_DB names another.
REVISION ?= base
TOP_DB ?= $(BUILD)/azov_rs/final.odb
RING_DB ?= $(BUILD)/rs_ring/final.odb
PYTHON_EXE ?= python3

HANDOFF := $(BUILD)/views/$(REVISION)
HANDOFF_WORK := $(HANDOFF)/work
RING_OUT := $(HANDOFF)/rs_ring
TOP_OUT := $(HANDOFF)/azov_rs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1).pins \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

# Every view is written by the router at four threads, one session a step.
$(HANDOFF)/%: private THREADS = 4

# Routed databases
# A database that exists is read as it stands, and only a missing one is
# left to the layout rules. So an edit elsewhere never reruns a layout from
# here.
$(HANDOFF_WORK)/rs_ring_db.stamp: FORCE | $(if $(wildcard $(RING_DB)),,$(RING_DB))
	@$(if $(filter final.odb,$(notdir $(RING_DB))),,$(error RING_DB must be a final.odb, since the partition's view script reads that name))
	@mkdir -p $(@D)
	@$(STAMP) $@ $(RING_DB)

$(HANDOFF_WORK)/azov_rs_db.stamp: FORCE | $(if $(wildcard $(TOP_DB)),,$(TOP_DB))
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_DB)

# Partition timing views
# Each corner is a session of its own, since with several corners loaded
# the fast view takes the slow clock-to-output. The SDC leaves out the
# driving cell, which would be counted into every arc. The slow session also
# writes the abstract, the pin order and the netlist.
# Each model is written nominal into HANDOFF_NOMINAL and scaled by the
# derates from there (flow/views/model_derates.tcl). The stop's sessions time
# the partitions by their nominal models, so that the stop's arcs are
# nominal too before they are scaled.
HANDOFF_NOMINAL := $(HANDOFF_WORK)/nominal
RING_VIEW_SCRIPTS := flow/rs_ring/abstract.tcl flow/common/corners.tcl $(PNR_HOOKS) flow/settings/rs_ring.tcl $(VIEW_SCRIPTS)

$(HANDOFF_WORK)/rs_ring_timing.stamp: FORCE $(HANDOFF_WORK)/rs_ring_db.stamp
	@$(STAMP) $@ -s "$(PNR_VERSION) $(VIEW_DERATES) $(VIEW_SDC_rs_ring)" $(HANDOFF_WORK)/rs_ring_db.stamp \
		$(RING_VIEW_SCRIPTS) $(SDC_rs_ring) $(VIEW_SDC_rs_ring)

define ring_corner_rules
$(RING_OUT)/rs_ring_$(1).lib: $(HANDOFF_WORK)/rs_ring_timing.stamp
	@mkdir -p $$(@D)
	@echo "view of rs_ring, $(1) corner, log in $(HANDOFF_WORK)/rs_ring_$(1).log"
	@THREADS=$$(THREADS) LEVEL=rs_ring BUILD_DIR=$(dir $(RING_DB)) SDC_FILE=$(VIEW_SDC_rs_ring) \
		VIEW_DIR=$(RING_OUT) NOMINAL_DIR=$(HANDOFF_NOMINAL) VIEW_DERATES="$(VIEW_DERATES)" \
		CORNER=$(1) TIMING_CORNERS=$(1) SDC_IDEAL_DRIVERS=1 \
		$$(PNR_CMD) flow/rs_ring/abstract.tcl > $(HANDOFF_WORK)/rs_ring_$(1).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/rs_ring_$(1).log; exit 1; }

$(RING_OUT)/rs_ring_$(1).spef $(HANDOFF_NOMINAL)/rs_ring_$(1).lib: $(RING_OUT)/rs_ring_$(1).lib
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call ring_corner_rules,$(corner))))

$(RING_OUT)/rs_ring.lef $(RING_OUT)/rs_ring.pins $(RING_OUT)/rs_ring.v: $(RING_OUT)/rs_ring_slow.lib

# Top timing views
# One session a corner as for the partition, with the partition timed by
# its own view of that corner.
TOP_TIMING_SCRIPTS := flow/views/top_timing.tcl flow/views/session.tcl $(VIEW_SCRIPTS)

define top_corner_rules
$(HANDOFF_WORK)/azov_rs_timing_$(1).stamp: FORCE $(HANDOFF_WORK)/azov_rs_db.stamp $(HANDOFF_NOMINAL)/rs_ring_$(1).lib
	@$(STAMP) $$@ -s "$(PNR_VERSION) $(VIEW_DERATES) $(VIEW_SDC_azov_rs)" $(HANDOFF_WORK)/azov_rs_db.stamp \
		$(TOP_TIMING_SCRIPTS) $(SDC_azov_rs) $(VIEW_SDC_azov_rs) $(HANDOFF_NOMINAL)/rs_ring_$(1).lib

$(TOP_OUT)/azov_rs_$(1).lib: $(HANDOFF_WORK)/azov_rs_timing_$(1).stamp
	@mkdir -p $$(@D)
	@echo "view of azov_rs, $(1) corner, log in $(HANDOFF_WORK)/azov_rs_$(1).log"
	@THREADS=$$(THREADS) LEVEL=azov_rs DATABASE=$(TOP_DB) RING_VIEWS=$(HANDOFF_NOMINAL) VIEW_DIR=$(TOP_OUT) \
		NOMINAL_DIR=$(HANDOFF_NOMINAL) VIEW_DERATES="$(VIEW_DERATES)" \
		VIEW_CORNERS=$(1) SDC_FILE=$(VIEW_SDC_azov_rs) SDC_IDEAL_DRIVERS=1 \
		$$(PNR_CMD) flow/views/top_timing.tcl > $(HANDOFF_WORK)/azov_rs_$(1).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/azov_rs_$(1).log; exit 1; }

$(TOP_OUT)/azov_rs_$(1).spef: $(TOP_OUT)/azov_rs_$(1).lib
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_corner_rules,$(corner))))

# Top abstract, pin order and netlist
$(HANDOFF_WORK)/azov_rs_abstract.stamp: FORCE $(HANDOFF_WORK)/azov_rs_db.stamp
	@$(STAMP) $@ -s "$(PNR_VERSION)" $(HANDOFF_WORK)/azov_rs_db.stamp flow/views/top_abstract.tcl flow/settings/azov_rs.tcl

$(TOP_OUT)/azov_rs.lef: $(HANDOFF_WORK)/azov_rs_abstract.stamp
	@mkdir -p $(@D)
	@echo "abstract of azov_rs, log in $(HANDOFF_WORK)/azov_rs_abstract.log"
	@THREADS=$(THREADS) DATABASE=$(TOP_DB) VIEW_DIR=$(TOP_OUT) $(PNR_CMD) flow/views/top_abstract.tcl \
		> $(HANDOFF_WORK)/azov_rs_abstract.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/azov_rs_abstract.log; exit 1; }

$(TOP_OUT)/azov_rs.pins $(TOP_OUT)/azov_rs.v: $(TOP_OUT)/azov_rs.lef

# Constraints of each mode
# The router reads the level's SDC on the routed database with all three
# corners' parasitics and writes it out whole. The port delays then name
# the register nearest the mean clock arrival, and nothing is sourced.
handoff_sdc_inputs = $(HANDOFF_WORK)/$(1)_db.stamp flow/views/sdc.tcl flow/views/session.tcl $(SDC_$(1)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	$(if $(filter azov_rs,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(RING_OUT)/rs_ring_$(corner).lib))
handoff_db = $(if $(filter azov_rs,$(1)),$(TOP_DB),$(RING_DB))

define sdc_rules
$(HANDOFF_WORK)/$(1)_$(2)_sdc.stamp: FORCE $(call handoff_sdc_inputs,$(1))
	@$(STAMP) $$@ -s "$(PNR_VERSION)" $(call handoff_sdc_inputs,$(1))

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2)_sdc.stamp
	@echo "$(2) constraints of $(1), log in $(HANDOFF_WORK)/$(1)_$(2)_sdc.log"
	@THREADS=$$(THREADS) LEVEL=$(1) DATABASE=$(call handoff_db,$(1)) RING_VIEWS=$(RING_OUT) VIEW_DIR=$(HANDOFF)/$(1) \
		VIEW_CORNERS="$(HANDOFF_CORNERS)" SDC_FILE=constraints/$(1)_$(2).sdc MODE=$(2) \
		$$(PNR_CMD) flow/views/sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_sdc.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/$(1)_$(2)_sdc.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rules,$(level),$(mode)))))

# GDS
# The router writes the DEF of each database, and KLayout streams it with
# the kit's cells merged in. The top takes the partition's GDS and abstract
# of the same revision. The register files have no layout in the kit and
# stay empty cells.
HANDOFF_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HANDOFF_EMPTY := fakeregfile_.*
HANDOFF_LEFS_rs_ring := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,rs_ring)
HANDOFF_LEFS_azov_rs := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,azov_rs) $(RING_OUT)/rs_ring.lef

define def_rules
$(HANDOFF_WORK)/$(1)_def.stamp: FORCE $(HANDOFF_WORK)/$(1)_db.stamp
	@$(STAMP) $$@ -s "$(PNR_VERSION)" $(HANDOFF_WORK)/$(1)_db.stamp flow/views/def.tcl

$(HANDOFF_WORK)/$(1).def: $(HANDOFF_WORK)/$(1)_def.stamp
	@echo "DEF of $(1), log in $(HANDOFF_WORK)/$(1)_def.log"
	@THREADS=$$(THREADS) DATABASE=$(call handoff_db,$(1)) DEF_FILE=$$@ $$(PNR_CMD) flow/views/def.tcl \
		> $(HANDOFF_WORK)/$(1)_def.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)_def.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call def_rules,$(level))))

$(HANDOFF_WORK)/rs_ring_gds.stamp: FORCE $(HANDOFF_WORK)/rs_ring.def
	@$(STAMP) $@ -s "$(HANDOFF_LEFS_rs_ring) $(HANDOFF_CELL_GDS) $(HANDOFF_EMPTY)" $(HANDOFF_WORK)/rs_ring.def \
		flow/common/merge_gds.py

$(RING_OUT)/rs_ring.gds: $(HANDOFF_WORK)/rs_ring_gds.stamp
	@mkdir -p $(@D)
	@echo "GDS of rs_ring, log in $(HANDOFF_WORK)/rs_ring_gds.log"
	@$(PYTHON_EXE) flow/common/merge_gds.py --def $(HANDOFF_WORK)/rs_ring.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(HANDOFF_LEFS_rs_ring) --gds $(HANDOFF_CELL_GDS) --allow-empty '$(HANDOFF_EMPTY)' -o $@ \
		> $(HANDOFF_WORK)/rs_ring_gds.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/rs_ring_gds.log; rm -f $@; exit 1; }

$(HANDOFF_WORK)/azov_rs_gds.stamp: FORCE $(HANDOFF_WORK)/azov_rs.def $(RING_OUT)/rs_ring.gds $(RING_OUT)/rs_ring.lef
	@$(STAMP) $@ -s "$(HANDOFF_LEFS_azov_rs) $(HANDOFF_CELL_GDS) $(HANDOFF_EMPTY)" $(HANDOFF_WORK)/azov_rs.def \
		$(RING_OUT)/rs_ring.gds $(RING_OUT)/rs_ring.lef flow/azov_rs/merge_gds.py

$(TOP_OUT)/azov_rs.gds: $(HANDOFF_WORK)/azov_rs_gds.stamp
	@mkdir -p $(@D)
	@echo "GDS of azov_rs, log in $(HANDOFF_WORK)/azov_rs_gds.log"
	@klayout -zz -r flow/azov_rs/merge_gds.py -rd def_file=$(abspath $(HANDOFF_WORK)/azov_rs.def) \
		-rd gds_out=$(abspath $@) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(abspath $(HANDOFF_LEFS_azov_rs))" -rd gds_files="$(abspath $(HANDOFF_CELL_GDS) $(RING_OUT)/rs_ring.gds)" \
		-rd allow_empty='$(HANDOFF_EMPTY)' > $(HANDOFF_WORK)/azov_rs_gds.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/azov_rs_gds.log; rm -f $@; exit 1; }

# Checks
# Each level's views must hold the same pins, on their edges, with corners
# in order (flow/views/check.tcl). The check first runs on a copy with the
# slow Liberty standing in for the fast one, a typical Liberty without the
# scan_en pin, one pin moved to another edge and the functional SDC in place
# of the shift one, and must fail on all four.
define check_rules
$(HANDOFF_WORK)/$(1)_check.stamp: FORCE $(call handoff_files,$(1))
	@$(STAMP) $$@ $(call handoff_files,$(1)) flow/views/check.tcl

$(HANDOFF_WORK)/$(1)_check.txt: $(HANDOFF_WORK)/$(1)_check.stamp
	@rm -rf $(HANDOFF_WORK)/$(1)_probe
	@mkdir -p $(HANDOFF_WORK)/$(1)_probe
	@ln -s $(abspath $(call handoff_files,$(1))) $(HANDOFF_WORK)/$(1)_probe/
	@ln -sf $(abspath $(HANDOFF)/$(1)/$(1)_slow.lib) $(HANDOFF_WORK)/$(1)_probe/$(1)_fast.lib
	@ln -sf $(abspath $(HANDOFF)/$(1)/$(1)_func.sdc) $(HANDOFF_WORK)/$(1)_probe/$(1)_shift.sdc
	@rm $(HANDOFF_WORK)/$(1)_probe/$(1)_typical.lib
	@sed 's/pin("scan_en")/pin("scan_en_probe")/' $(HANDOFF)/$(1)/$(1)_typical.lib > $(HANDOFF_WORK)/$(1)_probe/$(1)_typical.lib
	@rm $(HANDOFF_WORK)/$(1)_probe/$(1).pins
	@awk 'NR > 1 && !moved && $$$$1 == "W" { $$$$1 = "E"; moved = 1 } { print }' $(HANDOFF)/$(1)/$(1).pins \
		> $(HANDOFF_WORK)/$(1)_probe/$(1).pins
	@tclsh flow/views/check.tcl $(1) $(HANDOFF_WORK)/$(1)_probe > $(HANDOFF_WORK)/$(1)_probe.txt || true
	@grep -q "^FAIL  corner order" $(HANDOFF_WORK)/$(1)_probe.txt && grep -q "^FAIL  pin sides" $(HANDOFF_WORK)/$(1)_probe.txt \
		&& grep -q "^FAIL  shift SDC" $(HANDOFF_WORK)/$(1)_probe.txt && grep -q "^FAIL  typical scan_en" $(HANDOFF_WORK)/$(1)_probe.txt \
		|| { echo "views: the check passed a fast view with slow delays, a moved pin, a held scan_en or a view without it, see $(HANDOFF_WORK)/$(1)_probe.txt"; exit 1; }
	@tclsh flow/views/check.tcl $(1) $(HANDOFF)/$(1) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -n 1 $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_WORK)/$(1)_check.txt
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: views
views: $(foreach level,$(LEVELS),handoff-$(level))
	@echo "views of revision $(REVISION) in $(HANDOFF)"
