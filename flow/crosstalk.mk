# Crosstalk bound of each routed level, included by the Makefile

CROSSTALK := $(BUILD)/crosstalk
CROSSTALK_PATHS ?= 200
CROSSTALK_SCRIPTS := scripts/crosstalk.tcl scripts/crosstalk_spef.py
OPENROAD_CMD = $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(THREADS)

# Run $(2) of level $(1) on the routed DEF $(3), the couplings in SPEF $(4),
# its reports in $(5)
crosstalk_run = PLATFORM_DIR=$(PLATFORM_DIR) RING_VIEWS=$(VIEWS) CROSSTALK_LEVEL=$(1) CROSSTALK_CHECK=$(2) \
	CROSSTALK_DEF=$(3) CROSSTALK_SPEF=$(4) CROSSTALK_OUT=$(5) CROSSTALK_SDC=constraints/$(1)_func.sdc \
	CROSSTALK_PATHS=$(CROSSTALK_PATHS) $(OPENROAD_CMD) scripts/crosstalk.tcl > $(5)/$(2).log 2>&1

# Extraction, then the setup and the hold bound, both run even when one fails.
# The routed level is read as it stands, so no layout starts from here.
# Arguments: name, level, routed DEF
define crosstalk_rules
.PHONY: crosstalk-$(1)
crosstalk-$(1): $(CROSSTALK_SCRIPTS)
	@for file in $(3) $(if $(filter azov_rs,$(2)),$(VIEWS)/rs_ring.lef $(VIEWS)/rs_ring_slow.lib $(VIEWS)/rs_ring_fast.lib); do \
		test -s $$$$file || { echo "crosstalk: no $$$$file"; exit 1; }; done
	@mkdir -p $(CROSSTALK)/$(1)
	@echo "crosstalk bound of $(1), reports in $(CROSSTALK)/$(1)"
	@$$(call crosstalk_run,$(2),extract,$(3),$(CROSSTALK)/$(1)/coupled.spef,$(CROSSTALK)/$(1)) \
		|| { tail -n 5 $(CROSSTALK)/$(1)/extract.log; exit 1; }
	@status=0; for check in setup hold; do \
		mkdir -p $(CROSSTALK)/$(1)/$$$$check; \
		$$(call crosstalk_run,$(2),$$$$check,$(3),$(CROSSTALK)/$(1)/coupled.spef,$(CROSSTALK)/$(1)/$$$$check) || status=1; \
		grep -E "^(PASS|FAIL)  |^Error" $(CROSSTALK)/$(1)/$$$$check/$$$$check.log || { tail -n 5 $(CROSSTALK)/$(1)/$$$$check/$$$$check.log; status=1; }; \
	done; exit $$$$status
endef
$(eval $(call crosstalk_rules,rs_ring,rs_ring,$(BUILD)/rs_ring/final.def))
$(eval $(call crosstalk_rules,azov_rs,azov_rs,$(BUILD)/azov_rs/final.def))
$(eval $(call crosstalk_rules,eco,azov_rs,$(BUILD)/eco/azov_rs/final.def))

.PHONY: crosstalk
crosstalk:
	@status=0; for level in rs_ring azov_rs eco; do $(MAKE) --no-print-directory crosstalk-$$level || status=1; done; exit $$status

# Probe
# The partition's setup bound runs on a copy of its couplings in which the
# largest coupled net of its 200th path, the one with the most nominal slack,
# has fifty times its coupling. A path through that net must go below zero
# where the real bound kept every such path above it.
PROBE_DIR := $(CROSSTALK)/probe
PROBE_FACTOR := 50

.PHONY: crosstalk-probe
crosstalk-probe: $(CROSSTALK_SCRIPTS)
	@test -s $(CROSSTALK)/rs_ring/setup/paths.tsv || { echo "crosstalk: no setup bound of rs_ring to take the probe's net from"; exit 1; }
	@mkdir -p $(PROBE_DIR)
	@net=$$(tail -n 1 $(CROSSTALK)/rs_ring/setup/paths.tsv | cut -f 7); \
	awk -F '\t' -v net="$$net" '$$1 == net && $$6 >= 0 {found = 1} END {exit !found}' $(CROSSTALK)/rs_ring/setup/nets.tsv \
		|| { echo "crosstalk probe: $$net already fails the real bound, so the probe would show nothing"; exit 1; }; \
	echo "crosstalk probe: coupling of $$net times $(PROBE_FACTOR), reports in $(PROBE_DIR)"; \
	python3 -B scripts/crosstalk_spef.py raise $(CROSSTALK)/rs_ring/coupled.spef --net "$$net" \
		--factor $(PROBE_FACTOR) --out $(PROBE_DIR)/raised.spef > $(PROBE_DIR)/raise.log || { cat $(PROBE_DIR)/raise.log; exit 1; }; \
	$(call crosstalk_run,rs_ring,setup,$(BUILD)/rs_ring/final.def,$(PROBE_DIR)/raised.spef,$(PROBE_DIR)) || true; \
	grep -E "^(PASS|FAIL)  " $(PROBE_DIR)/setup.log || { tail -n 5 $(PROBE_DIR)/setup.log; exit 1; }; \
	awk -F '\t' -v net="$$net" '$$1 == net && $$6 < 0 {found = 1} END {exit !found}' $(PROBE_DIR)/nets.tsv \
		|| { echo "crosstalk probe: the raised net $$net went unseen"; exit 1; }; \
	echo "crosstalk probe: the raised net $$net failed the bound, as it must"

