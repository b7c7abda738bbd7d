# Layout of both levels, included by the Makefile

LAYOUT_THREADS ?= 8
OPENROAD_EXE ?= openroad
CORNERS := slow fast typical
COMMON_FLOW := flow/common/setup.tcl $(PNR_HOOKS)

# Scripts of each stage, the first of them run
stage_scripts_1_floorplan = flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/macros.tcl
stage_scripts_2_pdn = flow/$(1)/pdn.tcl
stage_scripts_3_scan_swap = flow/common/scan_swap.tcl
stage_scripts_4_place_global = flow/common/place_global.tcl
stage_scripts_5_scan_stitch = flow/common/scan_stitch.tcl
stage_scripts_6_place_detail = flow/common/place_detail.tcl flow/common/crossing_report.tcl

# What each level reads beside its netlist
LAYOUT_INPUTS_rs_ring :=
VIEWS := $(BUILD)/rs_ring/views
VIEWS_NOMINAL := $(BUILD)/rs_ring/views_nominal
LAYOUT_INPUTS_azov_rs := $(VIEWS)/rs_ring.lef $(foreach corner,$(CORNERS),$(VIEWS_NOMINAL)/rs_ring_$(corner).lib)

# Timing views
# Every arc of a view carries the derates of the constraints on cells and
# nets (late, then early), and none carries clock uncertainty. The SDC that
# each level's views read is a setting of its own.
VIEW_DERATES ?= 1.05 0.95
VIEW_SDC_rs_ring ?= constraints/rs_ring_views.sdc
VIEW_SDC_azov_rs ?= constraints/azov_rs_views.sdc
VIEW_SCRIPTS := flow/views/model_derates.tcl

layout_env = THREADS=$(THREADS) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=constraints/$(1)_func.sdc

# Stage $(2) of level $(1), after stage $(3). Each stage reads the database
# of the one before and saves its own, so an edit reruns the stages from the
# one it touches onwards.
define stage_rules
$(BUILD)/$(1)/$(2).stamp: FORCE $(3) $(LAYOUT_INPUTS_$(1))
	@mkdir -p $$(@D)
	@$(STAMP) $$@ -s "$(PNR_VERSION)" $(3) $(call stage_scripts_$(2),$(1)) $(COMMON_FLOW) \
		flow/settings/$(1).tcl $(SDC_$(1)) $(LAYOUT_INPUTS_$(1))

$(BUILD)/$(1)/$(2).odb: private THREADS = $(LAYOUT_THREADS)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "layout of $(1): $(2), log in $(BUILD)/$(1)/$(2).log"
	@$$(call layout_env,$(1)) $$(PNR_CMD) $(firstword $(call stage_scripts_$(2),$(1))) > $(BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

define level_rules
$(call stage_rules,$(1),1_floorplan,$(BUILD)/$(1)/synth.v)
$(call stage_rules,$(1),2_pdn,$(BUILD)/$(1)/1_floorplan.odb)
$(call stage_rules,$(1),3_scan_swap,$(BUILD)/$(1)/2_pdn.odb)
$(call stage_rules,$(1),4_place_global,$(BUILD)/$(1)/3_scan_swap.odb)
$(call stage_rules,$(1),5_scan_stitch,$(BUILD)/$(1)/4_place_global.odb)
$(call stage_rules,$(1),6_place_detail,$(BUILD)/$(1)/5_scan_stitch.odb)

$(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/placed.v: $(BUILD)/$(1)/6_place_detail.odb

.PHONY: place-$(1) floorplan-$(1)
place-$(1): $(BUILD)/$(1)/6_place_detail.odb
floorplan-$(1): $(BUILD)/$(1)/2_pdn.odb
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top: written from the routed database, one corner a
# session, by the rules in flow/backend_rs_ring.mk.
$(VIEWS)/rs_ring.lef: $(VIEWS)/rs_ring_slow.lib

.PHONY: abstract-rs_ring
abstract-rs_ring: $(LAYOUT_INPUTS_azov_rs)

# Placed design held to the floorplan and scan targets. The check runs a
# second time with a ring pin moved to the far edge, and must fail there.
floorplan_check = python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/placed.def \
	--settings flow/settings/$(1).tcl --limits signoff/$(1).limits.toml --platform $(PLATFORM_DIR) \
	--crossing $(BUILD)/$(1)/reports/layer_use.rpt $(if $(filter azov_rs,$(1)),--lef $(VIEWS)/rs_ring.lef)
FLOORPLAN_PROBE_rs_ring := rw_in_data[0]
FLOORPLAN_PROBE_azov_rs := rw0_in_data[0]

define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/placed.def $(LAYOUT_INPUTS_$(1))
	@$$(call floorplan_check,$(1)) --move-pin '$(FLOORPLAN_PROBE_$(1))' > $(BUILD)/$(1)/floorplan_probe.log || true
	@grep -q "^FAIL  pin sides" $(BUILD)/$(1)/floorplan_probe.log \
		|| { echo "check_floorplan: a moved pin went unseen, see $(BUILD)/$(1)/floorplan_probe.log"; exit 1; }
	$$(call floorplan_check,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: check-floorplan
check-floorplan: check-floorplan-rs_ring

# Pictures of the placed levels. The layout is drawn large, where the cells
# still show, and then scaled down.
PICTURE_WIDTH ?= 900
PICTURE_DRAW_WIDTH ?= 2400
runs/%_placed.png: $(BUILD)/%/placed.def flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call layout_env,$*) DEF_FILE=$< IMAGE_FILE=$(BUILD)/$*/placed_full.png IMAGE_WIDTH=$(PICTURE_DRAW_WIDTH) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	convert $(BUILD)/$*/placed_full.png -resize $(PICTURE_WIDTH)x -strip -colors 32 PNG8:$@

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png)

# Clock tree, routing, finishing and views of each level
-include flow/backend_rs_ring.mk
-include flow/backend_azov_rs.mk
