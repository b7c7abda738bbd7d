# Back end of the top: clock trees, routing, ECO, finishing, GDS and sign-off

TOP_DIR := $(BUILD)/azov_rs
TOP_BACKEND := flow/azov_rs/corners.tcl flow/azov_rs/clock_balance.tcl flow/settings/azov_rs.tcl $(PNR_HOOKS)

top_scripts_7_cts := flow/azov_rs/cts.tcl
top_scripts_8_repair := flow/azov_rs/repair.tcl
top_scripts_9_global_route := flow/azov_rs/global_route.tcl flow/common/crossing_report.tcl
top_scripts_10_detail_route := flow/azov_rs/detail_route.tcl
top_scripts_11_eco := flow/azov_rs/eco.tcl
top_scripts_final := flow/azov_rs/finish.tcl

# Stage $(1) of the top after the database $(2)
define top_stage_rules
$(TOP_DIR)/$(1).stamp: FORCE $(2) $(LAYOUT_INPUTS_azov_rs)
	@mkdir -p $$(@D)
	@$(STAMP) $$@ -s "$(PNR_VERSION)" $(2) $(top_scripts_$(1)) $(TOP_BACKEND) $(SDC_azov_rs) $(LAYOUT_INPUTS_azov_rs)

$(TOP_DIR)/$(1).odb: private THREADS = $(LAYOUT_THREADS)
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	@echo "layout of azov_rs: $(1), log in $(TOP_DIR)/$(1).log"
	@$$(call layout_env,azov_rs) $$(PNR_CMD) $(firstword $(top_scripts_$(1))) > $(TOP_DIR)/$(1).log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/$(1).log; exit 1; }
endef

$(eval $(call top_stage_rules,7_cts,$(TOP_DIR)/6_place_detail.odb))
$(eval $(call top_stage_rules,8_repair,$(TOP_DIR)/7_cts.odb))
$(eval $(call top_stage_rules,9_global_route,$(TOP_DIR)/8_repair.odb))
$(eval $(call top_stage_rules,10_detail_route,$(TOP_DIR)/9_global_route.odb))
$(eval $(call top_stage_rules,11_eco,$(TOP_DIR)/10_detail_route.odb))
$(eval $(call top_stage_rules,final,$(TOP_DIR)/11_eco.odb))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

.PHONY: cts-azov_rs global-route-azov_rs route-azov_rs final-azov_rs
cts-azov_rs: $(TOP_DIR)/8_repair.odb
global-route-azov_rs: $(TOP_DIR)/9_global_route.odb
route-azov_rs: $(TOP_DIR)/11_eco.odb
final-azov_rs: $(TOP_DIR)/final.odb

# GDS
# KLayout streams the routed DEF and fills each cell from the kit's GDS and
# the partition's. The register files have no layout in the kit and stay
# empty cells, as the settings allow.
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,azov_rs) $(VIEWS)/rs_ring.lef
TOP_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/rs_ring/final.gds
GDS_ALLOW_EMPTY := fakeregfile_.*

# The DEF is written by the final stage beside its database, so its date
# is read before that stage runs. A content stamp sees the new DEF.
$(TOP_DIR)/gds.stamp: FORCE $(TOP_DIR)/final.def $(BUILD)/rs_ring/final.gds
	@$(STAMP) $@ -s "$(TOP_LEFS) $(TOP_GDS) $(GDS_ALLOW_EMPTY)" $(TOP_DIR)/final.def $(BUILD)/rs_ring/final.gds \
		flow/azov_rs/merge_gds.py

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	@echo "GDS of azov_rs, log in $(TOP_DIR)/gds.log"
	@klayout -zz -r flow/azov_rs/merge_gds.py -rd def_file=$(abspath $(TOP_DIR)/final.def) -rd gds_out=$(abspath $@) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(abspath $(TOP_LEFS))" \
		-rd gds_files="$(abspath $(TOP_GDS))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(TOP_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/gds.log; exit 1; }

.PHONY: gds-azov_rs
gds-azov_rs: $(TOP_DIR)/final.gds

# Sign-off
# Whole and heavy runs take the machine's sign-off lock, one at a time.
# TOP_SIGNOFF_ARGS passes more, such as --record.
TOP_SIGNOFF_JOBS := 8
TOP_SIGNOFF_ARGS ?=
TOP_SIGNOFF_LOCK := $(BUILD)/signoff.lock
.PHONY: signoff-azov_rs signoff-timing-azov_rs
signoff-azov_rs: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/azov_rs.toml -j $(TOP_SIGNOFF_JOBS) $(TOP_SIGNOFF_ARGS) --out $(BUILD)/signoff/azov_rs

signoff-timing-azov_rs: $(TOP_DIR)/final.def
	flock $(TOP_SIGNOFF_LOCK) signoff run signoff/azov_rs.toml --only slack,electrical,clocks -j $(TOP_SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/azov_rs_timing

# Picture of the finished top
runs/azov_rs.png: $(TOP_DIR)/final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call layout_env,azov_rs) DEF_FILE=$< IMAGE_FILE=$(TOP_DIR)/final_full.png IMAGE_WIDTH=$(PICTURE_DRAW_WIDTH) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_DIR)/picture_final.log 2>&1
	convert $(TOP_DIR)/final_full.png -resize $(PICTURE_WIDTH)x -strip -colors 32 PNG8:$@
