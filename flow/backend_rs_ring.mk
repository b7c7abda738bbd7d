# Back end of the ring partition: clock tree, routing, GDS, views and sign-off

RING := $(BUILD)/rs_ring

# Stages after placement
BACKEND_FLOW := flow/common/corners.tcl flow/common/reports.tcl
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

.PHONY: cts-rs_ring global-route-rs_ring route-rs_ring finish-rs_ring
cts-rs_ring: $(RING)/7_cts.odb
global-route-rs_ring: $(RING)/8_route_global.odb
route-rs_ring: $(RING)/10_route_eco.odb
finish-rs_ring: $(RING)/11_finish.odb
