# Azov-RS build: synthesis and equivalence here, layout in flow/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

LEVELS := rs_ring azov_rs
BUILD := build
THREADS ?= 4
export BUILD THREADS

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export FLOW_HOME PLATFORM_DIR

# Slow corner Liberty. RVT leads, since the first flavour read gives the
# flops, and SLVT comes last for the paths that need it.
VT_FLAVOURS := RVT LVT SLVT
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call slow_libs,$(vt)))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

# The kit's own flow bars the fractional-drive cells, and we keep that set so
# the router sees the cells of a stock block. Scan flops come in later by swap,
# and clock gates only where the RTL places them. Every flop left must have a
# scan twin without an asynchronous reset, which rules out DFFHQx4, the
# falling-edge flops and the set/reset flop. Latches are barred too.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Macros of each level
MACROS_rs_ring := fakeregfile_64x64
MACROS_azov_rs := fakeregfile_128x64
macro_libs = $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef)

# RTL
# Models of the macros are for simulation only; synthesis takes their Liberty.
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# The top is built with the partition as a black box, timed by its budgets
BLACKBOX_rs_ring :=
BLACKBOX_azov_rs := rs_ring
BUDGET_LIB := $(BUILD)/azov_rs/rs_ring_budget.lib
BOX_LIBS_rs_ring :=
BOX_LIBS_azov_rs := $(BUDGET_LIB)

# LC_PATHS=N overrides the top's parameter, for sizing runs only
PARAMETERS_rs_ring :=
PARAMETERS_azov_rs := $(if $(LC_PATHS),LC_PATHS $(LC_PATHS))

# Constraints of each level, with the files they source
SDC_rs_ring := constraints/rs_ring_func.sdc constraints/rs_ring_shift.sdc constraints/rs_ring_views.sdc constraints/common.sdc
SDC_azov_rs := constraints/azov_rs_func.sdc constraints/azov_rs_shift.sdc constraints/azov_rs_scan.sdc \
	constraints/azov_rs_views.sdc constraints/common.sdc

include tools/tools.mk

# Content stamps
# A stage depends on its stamp, which scripts/stamp.sh rewrites only when the
# contents of its inputs or its settings change. So a fresh checkout or a
# touched file reruns nothing, and an edit reruns what reads it.
STAMP := scripts/stamp.sh
.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(SDC_$(1)) $(SYNTH_SCRIPT) $(BOX_LIBS_$(1))
SYNTH_SETTINGS = $(SYNTH_VERSION) $(SLOW_LIB_FILES) $(call macro_libs,$(1)) $(DONT_USE_CELLS) \
	$(BLACKBOX_$(1)) $(PARAMETERS_$(1)) $(SYNTH_EFFORT)

define synth_rules
$(BUILD)/$(1)/synth.stamp: FORCE $(BOX_LIBS_$(1))
	@mkdir -p $$(@D)
	@$(STAMP) $$@ -s "$(call SYNTH_SETTINGS,$(1))" $(call SYNTH_INPUTS,$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call synth_command,$(1))
	mkdir -p $(BUILD)/$(1)/sdc
	cp $(SDC_$(1)) $(BUILD)/$(1)/sdc/

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth
synth: $(foreach level,$(LEVELS),synth-$(level))

# Partition budgets for the top
# The lane-change table keeps 133 ps of the cycle for skew between partitions
# (40), clock-path OCV (26), the ECO's refusal term (30) and margin (37). The
# view adds it to the lane-change inputs, so the top is built to its own share
# of 580 ps for the flit and 420 ps for take and grant.
LANE_CHANGE_RESERVE := lc_*_in* 133 lc_*_take* 133 lc_*_grant 133

$(BUILD)/azov_rs/budget.stamp: FORCE $(BUILD)/rs_ring/synth.v
	@mkdir -p $(@D)
	@$(STAMP) $@ -s "$(LANE_CHANGE_RESERVE)" constraints/rs_ring_func.sdc constraints/common.sdc \
		scripts/budget_lib.tcl $(BUILD)/rs_ring/synth.v

$(BUDGET_LIB): $(BUILD)/azov_rs/budget.stamp
	tclsh scripts/budget_lib.tcl constraints/rs_ring_func.sdc $(BUILD)/rs_ring/synth.v rs_ring \
		$(LANE_CHANGE_RESERVE) > $@

# Equivalence of each synthesized netlist with its RTL
define equiv_rules
$(BUILD)/$(1)/equiv.stamp: FORCE $(BUILD)/$(1)/synth.v
	@mkdir -p $$(@D)
	@$(STAMP) $$@ -s "$(EQUIV_VERSION) $(SYNTH_VERSION) $(call SYNTH_SETTINGS,$(1))" \
		$(call SYNTH_INPUTS,$(1)) $(BUILD)/$(1)/synth.v tools/equiv/$(1).yaml

$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/equiv.stamp
	rm -f $$@
	$$(call equiv_command,$(1),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/stages)
	touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv/passed
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv
equiv: $(foreach level,$(LEVELS),equiv-$(level))

# Equivalence of the placed netlist, whose scan outputs the layout stitched
define equiv_placed_rules
$(BUILD)/$(1)/equiv_placed.stamp: FORCE $(BUILD)/$(1)/placed.v
	@mkdir -p $$(@D)
	@$(STAMP) $$@ -s "$(EQUIV_VERSION) $(SYNTH_VERSION) $(call SYNTH_SETTINGS,$(1))" \
		$(call SYNTH_INPUTS,$(1)) $(BUILD)/$(1)/placed.v tools/equiv/$(1).yaml scripts/drop_ports.py

$(BUILD)/$(1)/equiv_placed/passed: $(BUILD)/$(1)/equiv_placed.stamp
	rm -f $$@
	$$(call equiv_command,$(1),$(BUILD)/$(1)/placed.v,,scan_out,$(BUILD)/$(1)/equiv_placed)
	touch $$@

.PHONY: equiv-placed-$(1)
equiv-placed-$(1): $(BUILD)/$(1)/equiv_placed/passed
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_placed_rules,$(level))))

# Cell count by unit
define cells_rules
$(BUILD)/$(1)/cells.stamp: FORCE $(BUILD)/$(1)/synth.v
	@$(STAMP) $$@ $(BUILD)/$(1)/synth.v scripts/cell_count.py

$(BUILD)/$(1)/cells.txt: $(BUILD)/$(1)/cells.stamp
	python3 scripts/cell_count.py $(BUILD)/$(1)/synth.v > $$@

.PHONY: cells-$(1)
cells-$(1): $(BUILD)/$(1)/cells.txt
	@echo "== $(1)"
	@cat $$<
endef
$(foreach level,$(LEVELS),$(eval $(call cells_rules,$(level))))

.PHONY: cells
cells: $(foreach level,$(LEVELS),cells-$(level))

# Layout and the bench's trace, once they exist
-include flow/flow.mk
-include tests/trace/trace.mk
-include tests/throughput/throughput.mk
-include tests/tile_drop/tile_drop.mk

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
-include flow/checks.mk

# Proofs that the mutants no port shows change no output
.PHONY: formal
formal:
	$(MAKE) -C formal OUT=$(abspath $(BUILD))/formal

# Hand-off views, the functional ECO and the placed-cell counts, each in its
# own include
include $(wildcard flow/views.mk eco/eco.mk flow/counts.mk)
include $(wildcard flow/eco.mk)
include flow/model_check.mk
include flow/crosstalk.mk
