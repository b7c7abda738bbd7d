# Functional ECO: the patched tree, its bench runs, the same runs on the
# base, the workload trace and synthesis of the patched top

ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_BASE_TREE := $(ECO)/base_bench
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_BENCH := eco/tb/azov_rs_eco_runs.svh
ECO_PROBE := eco/probe/rs_refusal_probe.sv eco/probe/rs_refusal_bind.sv
ECO_SOURCES := $(filter-out eco/%,$(shell git ls-files))

# Patched copies
# Every tracked file but eco/ is copied and the patches are applied with no
# fuzz, so a patch whose context has moved stops the build instead of landing
# in the wrong place. The half-made copy is removed then.
define eco_copy
rm -rf $(1) $(1).patch.log
mkdir -p $(1)
git ls-files -z | grep -zv '^eco/' | xargs -0 cp --parents -t $(1)
for patch in $(2); do \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(1) < $$patch >> $(1).patch.log 2>&1 \
	|| { cat $(1).patch.log; echo "eco: $$patch does not apply to this checkout"; rm -rf $(1); exit 1; }; \
done
cp $(ECO_BENCH) $(1)/tb/
endef

$(ECO)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_BENCH) $(ECO_SOURCES)

$(ECO_TREE)/applied: $(ECO)/tree.stamp
	$(call eco_copy,$(ECO_TREE),$(ECO_PATCHES))
	touch $@

# The base with only the bench patched, to show what the ECO's runs give there
$(ECO_BASE_TREE)/applied: $(ECO)/tree.stamp
	$(call eco_copy,$(ECO_BASE_TREE),eco/tb.patch)
	touch $@

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/applied

# Bench runs
# The simulator compiles and runs each at once, with the clock-gate cell
# model and the register-file models beside the tree's sources.
eco_sim = $(SIM_CMD) +incdir+$(1) $(call sim_top,azov_rs_tb) $(call sim_seed,1) $(2)
eco_models = $(wildcard $(1)/rtl/macros/*.v) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
eco_runs = python3 eco/bench_runs.py --tree $(1) --models $(call eco_models,$(1)) --out $(2)

# Every run of design.json and the ECO's own, with the refusal probe bound
# into the top
.PHONY: eco-runs
eco-runs: $(ECO_TREE)/applied $(ECO_PROBE)
	@echo "bench runs of the patched tree, logs in $(ECO)/runs"
	@$(call eco_runs,$(ECO_TREE),$(ECO)/runs) --add "+test=eco" --extra $(ECO_PROBE) \
		--command "$(call eco_sim,$(ECO_TREE),$(call sim_top,rs_refusal_bind))"

# The ECO's run on the base must fail, and shows how long each head waits
.PHONY: eco-on-base
eco-on-base: $(ECO_BASE_TREE)/applied
	@echo "the ECO's run on the base, log in $(ECO)/on_base"
	@$(call eco_runs,$(ECO_BASE_TREE),$(ECO)/on_base) --runs "+test=eco" --expect-fail \
		--show "head waited" --command "$(call eco_sim,$(ECO_BASE_TREE))"

# Workload trace
# The patched RTL runs the recorded workload, with the probe counting the
# cycles in which a head waited 16 cycles and in which a refusal fired.
.PHONY: eco-trace
eco-trace: $(ECO_TREE)/applied $(ECO_PROBE)
	@$(call eco_runs,$(ECO_TREE),$(ECO)/trace) --runs "+test=workload" --extra $(ECO_PROBE) \
		--command "$(call eco_sim,$(ECO_TREE),$(call sim_top,rs_refusal_bind))" > /dev/null
	@SIM_COMMAND="$(TRACE_SIM)" sh eco/trace_check.sh $(ECO_TREE) $(ECO)/trace/test=workload.log $(abspath $(ECO)/trace)

# Synthesis of the patched top
# The partition is not touched, so its netlist comes from the base build and
# is only made again when its stamp says the inputs differ.
ECO_SYNTH := $(abspath $(ECO)/synth)

.PHONY: eco-synth
eco-synth: $(ECO_TREE)/applied $(BUILD)/rs_ring/synth.v $(BUILD)/azov_rs/synth.v
	mkdir -p $(ECO_SYNTH)/rs_ring
	cp -p $(BUILD)/rs_ring/synth.stamp $(BUILD)/rs_ring/synth.v $(ECO_SYNTH)/rs_ring/
	$(MAKE) -C $(ECO_TREE) synth-azov_rs BUILD=$(ECO_SYNTH) THREADS=$(THREADS)
	python3 eco/synth_diff.py $(BUILD)/azov_rs/synth.v $(ECO_SYNTH)/azov_rs/synth.v | tee $(ECO)/synth_diff.txt

.PHONY: eco
eco: eco-runs eco-on-base eco-trace
