# Back end of the ring partition: clock tree, routing, GDS, views and sign-off

RING := $(BUILD)/rs_ring

# Stages after placement
BACKEND_FLOW := flow/common/corners.tcl flow/common/reports.tcl
stage_scripts_7_cts = flow/common/cts.tcl $(BACKEND_FLOW)

$(eval $(call stage_rules,rs_ring,7_cts,$(RING)/6_place_detail.odb))

.PHONY: cts-rs_ring
cts-rs_ring: $(RING)/7_cts.odb
