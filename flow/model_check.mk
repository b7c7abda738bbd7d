# Timing models against flat timing of the routed levels, included by the Makefile

# Each level's slow and fast model, read as a chip reads it, against the
# flat netlist and parasitics of the same hand-off folder, port group by
# port group (scripts/model_check.tcl). The stop is linked with its four
# partition copies. Before the real runs the check is given the partition's
# nominal slow model, written under the old rule without the derates on its
# clock-to-output arcs, and must fail on it.
MODEL_CHECK_DIR := $(CHECKS)/model_check/$(REVISION)
MODEL_CHECK_CORNERS := slow fast
MODEL_TOLERANCE ?= 2.0

model_check_env = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_IDEAL_DRIVERS=1 MODEL_TOLERANCE=$(MODEL_TOLERANCE) \
	MODEL_LEVEL=$(1) MODEL_CORNER=$(2) MODEL_LIB=$(3) MODEL_SDC=$(VIEW_SDC_$(1)) \
	MODEL_MACROS="$(sort $(MACROS_rs_ring) $(if $(filter azov_rs,$(1)),$(MACROS_azov_rs)))" \
	MODEL_NETLISTS="$(RING_OUT)/rs_ring.v $(if $(filter azov_rs,$(1)),$(TOP_OUT)/azov_rs.v)" \
	MODEL_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	MODEL_BLOCKS="$(if $(filter azov_rs,$(1)),$(PARTITION_COPIES))" MODEL_BLOCK_SPEF=$(RING_OUT)/rs_ring_$(2).spef

# Probe
$(MODEL_CHECK_DIR)/probe.txt: $(HANDOFF_NOMINAL)/rs_ring_slow.lib $(call handoff_files,rs_ring) scripts/model_check.tcl
	@mkdir -p $(@D)
	@$(call model_check_env,rs_ring,slow,$<) MODEL_REPORT=$@.rpt $(PNR_CMD) scripts/model_check.tcl > $@.log 2>&1 \
		|| { tail -n 5 $@.log; exit 1; }
	@grep -q "^model_check rs_ring slow: FAIL" $@.rpt \
		|| { echo "model check: passed the nominal model, see $@.rpt"; exit 1; }
	@tail -n 1 $@.rpt > $@

define model_check_rules
$(MODEL_CHECK_DIR)/$(1)_$(2).rpt: $(HANDOFF)/$(1)/$(1)_$(2).lib $(call handoff_files,$(1)) $(call handoff_files,rs_ring) \
		scripts/model_check.tcl $(MODEL_CHECK_DIR)/probe.txt
	@mkdir -p $$(@D)
	@echo "model of $(1), $(2) corner, against flat timing, log in $$@.log"
	@$(call model_check_env,$(1),$(2),$$<) MODEL_REPORT=$$@.new $$(PNR_CMD) scripts/model_check.tcl > $$@.log 2>&1 \
		|| { tail -n 5 $$@.log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call model_check_rules,$(level),$(corner)))))

MODEL_CHECK_REPORTS := $(foreach level,$(LEVELS),$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/$(level)_$(corner).rpt))

.PHONY: check-models
check-models: $(MODEL_CHECK_REPORTS)
	@cat $(MODEL_CHECK_DIR)/probe.txt | sed 's/^/probe: /'
	@grep -h "^model_check" $(MODEL_CHECK_REPORTS)
	@status=0; for report in $(MODEL_CHECK_REPORTS); do grep -q "^model_check .*: PASS" $$report || status=1; done; exit $$status

# Top slack on paths that leave the partitions
# The routed top timed by a set of partition views (LAUNCH_VIEWS, with its
# LEF) and an SDC (LAUNCH_SDC), at the slow and fast corners, so that views
# written under two rules can be set side by side on one layout.
LAUNCH_VIEWS ?= $(VIEWS)
LAUNCH_SDC ?= $(VIEW_SDC_azov_rs)
LAUNCH_DIR := $(CHECKS)/partition_launch

.PHONY: partition-launch-slack
partition-launch-slack: $(BUILD)/azov_rs/final.v $(BUILD)/azov_rs/final.spef
	@mkdir -p $(LAUNCH_DIR)
	@for corner in slow fast; do \
		THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LAUNCH_VIEWS=$(LAUNCH_VIEWS) LAUNCH_CORNER=$$corner \
		LAUNCH_NETLIST=$(BUILD)/azov_rs/final.v LAUNCH_SPEF=$(BUILD)/azov_rs/final.spef LAUNCH_SDC=$(LAUNCH_SDC) \
		$(PNR_CMD) scripts/partition_launch_slack.tcl > $(LAUNCH_DIR)/$$corner.log 2>&1 \
		|| { tail -n 5 $(LAUNCH_DIR)/$$corner.log; exit 1; }; \
		echo "$$corner corner, views $(LAUNCH_VIEWS), $(LAUNCH_SDC)"; \
		sed -n '/^group /,$$p' $(LAUNCH_DIR)/$$corner.log; \
	done
