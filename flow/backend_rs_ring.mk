# Back end of the ring partition: clock tree, routing, GDS, views and sign-off

RING := $(BUILD)/rs_ring

# Stages after placement
BACKEND_FLOW := flow/common/corners.tcl flow/common/reports.tcl $(PNR_HOOKS)
stage_scripts_7_cts = flow/common/cts.tcl $(BACKEND_FLOW)
stage_scripts_8_route_global = flow/common/route_global.tcl $(BACKEND_FLOW)
stage_scripts_9_route_detail = flow/common/route_detail.tcl $(BACKEND_FLOW)
stage_scripts_10_route_eco = flow/common/eco.tcl $(BACKEND_FLOW)
stage_scripts_11_finish = flow/common/finish.tcl $(BACKEND_FLOW)

$(eval $(call stage_rules,rs_ring,7_cts,$(RING)/6_place_detail.odb))
$(eval $(call stage_rules,rs_ring,8_route_global,$(RING)/7_cts.odb))
$(eval $(call stage_rules,rs_ring,9_route_detail,$(RING)/8_route_global.odb))
$(eval $(call stage_rules,rs_ring,10_route_eco,$(RING)/9_route_detail.odb))
$(eval $(call stage_rules,rs_ring,11_finish,$(RING)/10_route_eco.odb))

$(RING)/final.def $(RING)/final.odb $(RING)/final.v: $(RING)/11_finish.odb

# GDS
# KLayout streams the DEF and merges the cells' layouts. The register files
# ship no layout, so they stay empty and sign-off takes them as black boxes.
PYTHON_EXE ?= python3
GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,rs_ring)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

$(RING)/gds.stamp: FORCE $(RING)/final.def
	@$(STAMP) $@ -s "$(GDS_LEFS) $(CELL_GDS) $(GDS_ALLOW_EMPTY)" $(RING)/final.def flow/common/merge_gds.py

$(RING)/final.gds: $(RING)/gds.stamp
	@echo "GDS of rs_ring, log in $(RING)/gds.log"
	@$(PYTHON_EXE) flow/common/merge_gds.py --def $(RING)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' -o $@ > $(RING)/gds.log 2>&1 \
		|| { tail -n 20 $(RING)/gds.log; rm -f $@; exit 1; }

# Views for the top, from the routed database
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output. The SDC leaves out
# the driving cell, which would be counted into every arc.
$(RING)/views.stamp: FORCE $(RING)/11_finish.odb
	@$(STAMP) $@ -s "$(PNR_VERSION)" $(RING)/final.odb flow/rs_ring/abstract.tcl $(BACKEND_FLOW) \
		flow/settings/rs_ring.tcl $(SDC_rs_ring)

define view_rules
$(VIEWS)/rs_ring_$(1).lib: private THREADS = 4
$(VIEWS)/rs_ring_$(1).lib: $(RING)/views.stamp
	@mkdir -p $$(@D)
	@echo "partition view, $(1) corner, log in $(RING)/abstract_$(1).log"
	@$$(call layout_env,rs_ring) SDC_FILE=constraints/rs_ring_views.sdc VIEW_DIR=$(VIEWS) CORNER=$(1) TIMING_CORNERS=$(1) SDC_IDEAL_DRIVERS=1 \
		$$(PNR_CMD) flow/rs_ring/abstract.tcl > $(RING)/abstract_$(1).log 2>&1 \
		|| { tail -n 20 $(RING)/abstract_$(1).log; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(corner))))

# Sign-off
# A whole run takes most of the machine's memory, so runs wait on one lock.
SIGNOFF_LOCK ?= $(BUILD)/signoff.lock
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: signoff-rs_ring
signoff-rs_ring: $(RING)/final.def $(RING)/final.gds $(RING)/synth.v
	flock $(SIGNOFF_LOCK) signoff run signoff/rs_ring.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/rs_ring

.PHONY: cts-rs_ring global-route-rs_ring route-rs_ring finish-rs_ring gds-rs_ring views-rs_ring
cts-rs_ring: $(RING)/7_cts.odb
global-route-rs_ring: $(RING)/8_route_global.odb
route-rs_ring: $(RING)/10_route_eco.odb
finish-rs_ring: $(RING)/11_finish.odb
gds-rs_ring: $(RING)/final.gds
views-rs_ring: $(foreach corner,$(CORNERS),$(VIEWS)/rs_ring_$(corner).lib) $(VIEWS)/rs_ring.lef

# Picture of the finished partition, drawn as the placed ones are
runs/rs_ring.png: $(RING)/final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call layout_env,rs_ring) DEF_FILE=$< IMAGE_FILE=$(RING)/final_full.png IMAGE_WIDTH=$(PICTURE_DRAW_WIDTH) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit flow/common/picture.tcl > $(RING)/final_picture.log 2>&1
	convert $(RING)/final_full.png -resize $(PICTURE_WIDTH)x -strip -colors 32 PNG8:$@
