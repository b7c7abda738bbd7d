# Placed cells by class and hold buffers by endpoint group, from each level's final database

COUNT_LEVELS := rs_ring azov_rs
COUNT_PARTITION_rs_ring :=
COUNT_PARTITION_azov_rs := rs_ring
count_dir = $(BUILD)/$(1)/reports/counts

# Each script runs first with a probe, a hold buffer that drives nothing or a
# cell that no step names, and must fail there.
define count_rules
.PHONY: hold-groups-$(1) cell-classes-$(1)
hold-groups-$(1): private THREADS = $(LAYOUT_THREADS)
hold-groups-$(1): $(BUILD)/$(1)/final.odb scripts/hold_groups.tcl scripts/net_procs.tcl
	@mkdir -p $(call count_dir,$(1))
	@HOLD_DB=$$< HOLD_PARTITION=$(COUNT_PARTITION_$(1)) HOLD_PROBE=1 HOLD_REPORT=$(call count_dir,$(1))/hold_groups_probe.rpt \
		$$(PNR_CMD) scripts/hold_groups.tcl > $(call count_dir,$(1))/hold_groups_probe.log 2>&1 || true
	@grep -q "^FAIL  no endpoint" $(call count_dir,$(1))/hold_groups_probe.rpt \
		|| { echo "hold_groups: a hold buffer that drives nothing went unseen in $(1)"; exit 1; }
	@HOLD_DB=$$< HOLD_PARTITION=$(COUNT_PARTITION_$(1)) HOLD_REPORT=$(call count_dir,$(1))/hold_groups.rpt \
		$$(PNR_CMD) scripts/hold_groups.tcl > $(call count_dir,$(1))/hold_groups.log 2>&1 \
		|| { tail -n 5 $(call count_dir,$(1))/hold_groups.rpt $(call count_dir,$(1))/hold_groups.log; exit 1; }
	@echo "== hold buffers of $(1), from $$<"
	@cat $(call count_dir,$(1))/hold_groups.rpt

cell-classes-$(1): private THREADS = $(LAYOUT_THREADS)
cell-classes-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/synth.v scripts/cell_classes.tcl
	@mkdir -p $(call count_dir,$(1))
	@CELLS_DB=$$< CELLS_NETLIST=$(BUILD)/$(1)/synth.v CELLS_PROBE=1 CELLS_REPORT=$(call count_dir,$(1))/cell_classes_probe.rpt \
		$$(PNR_CMD) scripts/cell_classes.tcl > $(call count_dir,$(1))/cell_classes_probe.log 2>&1 || true
	@grep -q "^FAIL  no class for probe_cell" $(call count_dir,$(1))/cell_classes_probe.rpt \
		|| { echo "cell_classes: a cell without a class went unseen in $(1)"; exit 1; }
	@CELLS_DB=$$< CELLS_NETLIST=$(BUILD)/$(1)/synth.v CELLS_REPORT=$(call count_dir,$(1))/cell_classes.rpt \
		$$(PNR_CMD) scripts/cell_classes.tcl > $(call count_dir,$(1))/cell_classes.log 2>&1 \
		|| { tail -n 5 $(call count_dir,$(1))/cell_classes.rpt $(call count_dir,$(1))/cell_classes.log; exit 1; }
	@echo "== placed cells of $(1), from $$<"
	@cat $(call count_dir,$(1))/cell_classes.rpt
endef
$(foreach level,$(COUNT_LEVELS),$(eval $(call count_rules,$(level))))

.PHONY: hold-groups cell-classes counts
hold-groups: $(foreach level,$(COUNT_LEVELS),hold-groups-$(level))

# The stop holds the partition once for each copy and the top once.
cell-classes: $(foreach level,$(COUNT_LEVELS),cell-classes-$(level))
	$(if $(PARTITION_COPIES),,$(error cell-classes: PARTITION_COPIES is not set))
	@awk -v copies=$(words $(PARTITION_COPIES)) '/^placed cells/ { cells[FILENAME] = $$3 } \
		END { ring = cells["$(call count_dir,rs_ring)/cell_classes.rpt"]; top = cells["$(call count_dir,azov_rs)/cell_classes.rpt"]; \
		if (ring == "" || top == "") { print "cell-classes: a level has no placed count"; exit 1 } \
		printf "stop: %d placed cells (%d partitions of %d and a top of %d)\n", copies * ring + top, copies, ring, top }' \
		$(call count_dir,rs_ring)/cell_classes.rpt $(call count_dir,azov_rs)/cell_classes.rpt

counts: hold-groups cell-classes

# Power by group
# Each level's power check, split into the clock network, registers, logic,
# register files and partitions. A partition counts with its own run's power,
# as the sign-off command counts it. The probe drops the standard cell of most
# power and gives another a cell of no group, and must fail on both.
POWER_SIGNOFF ?= $(BUILD)/signoff
power_groups = python3 scripts/power_groups.py $(POWER_SIGNOFF)/$(1) --config signoff/$(1).toml \
	$(foreach block,$(COUNT_PARTITION_$(1)),--block $(block)=$(POWER_SIGNOFF)/$(block)/report.json)

define power_rules
.PHONY: power-groups-$(1)
power-groups-$(1): scripts/power_groups.py
	@mkdir -p $(call count_dir,$(1))
	@$(call power_groups,$(1)) --probe > $(call count_dir,$(1))/power_groups_probe.rpt \
		&& { echo "power_groups: the probe of $(1) passed, see $(call count_dir,$(1))/power_groups_probe.rpt"; exit 1; } || true
	@grep -q "^FAIL  no group for probe_cell" $(call count_dir,$(1))/power_groups_probe.rpt \
		&& grep -q "^FAIL  total" $(call count_dir,$(1))/power_groups_probe.rpt \
		|| { echo "power_groups: a dropped or ungrouped cell went unseen in $(1)"; tail -n 3 $(call count_dir,$(1))/power_groups_probe.rpt; exit 1; }
	@$(call power_groups,$(1)) > $(call count_dir,$(1))/power_groups.rpt \
		|| { tail -n 5 $(call count_dir,$(1))/power_groups.rpt; exit 1; }
	@echo "== $(1)"
	@cat $(call count_dir,$(1))/power_groups.rpt
endef
$(foreach level,$(COUNT_LEVELS),$(eval $(call power_rules,$(level))))

.PHONY: power-groups
power-groups: $(foreach level,$(COUNT_LEVELS),power-groups-$(level))

# Repeaters by rule and net class
# Any stage's database of a level (REPEATER_STAGE, final by default). The
# probe adds a repeater whose input nothing drives, which must fail.
REPEATER_STAGE ?= final
define repeater_rules
.PHONY: repeater-classes-$(1)
repeater-classes-$(1): private THREADS = $(LAYOUT_THREADS)
repeater-classes-$(1): $(BUILD)/$(1)/$(REPEATER_STAGE).odb scripts/repeater_classes.tcl scripts/net_procs.tcl
	@mkdir -p $(call count_dir,$(1))
	@REPEATER_DB=$$< REPEATER_PARTITION=$(COUNT_PARTITION_$(1)) REPEATER_PROBE=1 \
		REPEATER_REPORT=$(call count_dir,$(1))/repeaters_probe.rpt \
		$$(PNR_CMD) scripts/repeater_classes.tcl > $(call count_dir,$(1))/repeaters_probe.log 2>&1 || true
	@grep -q "^FAIL  no driven input for rebuffer999999" $(call count_dir,$(1))/repeaters_probe.rpt \
		|| { echo "repeater_classes: an undriven repeater went unseen in $(1)"; exit 1; }
	@REPEATER_DB=$$< REPEATER_PARTITION=$(COUNT_PARTITION_$(1)) \
		REPEATER_REPORT=$(call count_dir,$(1))/repeaters_$(REPEATER_STAGE).rpt \
		REPEATER_LIST=$(call count_dir,$(1))/repeaters_$(REPEATER_STAGE).tsv \
		$$(PNR_CMD) scripts/repeater_classes.tcl > $(call count_dir,$(1))/repeaters.log 2>&1 \
		|| { tail -n 5 $(call count_dir,$(1))/repeaters_$(REPEATER_STAGE).rpt $(call count_dir,$(1))/repeaters.log; exit 1; }
	@cat $(call count_dir,$(1))/repeaters_$(REPEATER_STAGE).rpt
endef
$(foreach level,$(COUNT_LEVELS),$(eval $(call repeater_rules,$(level))))

.PHONY: repeater-classes
repeater-classes: $(foreach level,$(COUNT_LEVELS),repeater-classes-$(level))
