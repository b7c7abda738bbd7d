# Throughput of the sustained workload

THROUGHPUT := $(BUILD)/throughput
THROUGHPUT_CHECK := sh tests/throughput/figure_check.sh
THROUGHPUT_PROBE := tests/throughput/rs_throughput_probe.sv tests/throughput/rs_throughput_bind.sv
THROUGHPUT_FILES = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(sort $(wildcard rtl/macros/*.v)) \
	$(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
THROUGHPUT_SIM = $(SIM_CMD) $(call sim_top,azov_rs_tb) $(call sim_zero_start,azov_rs)

# The bench's window of the workload, in fabric cycles, as its log states it
THROUGHPUT_FROM := 470
THROUGHPUT_TO := 2470

# Probe: the target's figure holds 256 on the workload and falls below it
# when one full-load ring input slot is lost or stalled. The check itself
# must fail on the clean run held to the wrong bound, and on a log with no
# figure.
.PHONY: throughput-probe
throughput-probe:
	@rm -rf $(THROUGHPUT)/probe
	@mkdir -p $(THROUGHPUT)/probe
	@for fault in none lost_slot stalled_slot; do \
		plusargs="+test=workload +period_ns=1"; \
		[ $$fault = none ] || plusargs="$$plusargs +fault=$$fault"; \
		$(THROUGHPUT_SIM) $(THROUGHPUT_FILES) $$plusargs > $(THROUGHPUT)/probe/$$fault.log 2>&1 & \
	done; wait
	@$(THROUGHPUT_CHECK) $(THROUGHPUT)/probe/none.log payload_gbytes_per_s at-least 256
	@$(THROUGHPUT_CHECK) $(THROUGHPUT)/probe/none.log ring_output_payload_gbytes_per_s at-least 0
	@$(THROUGHPUT_CHECK) $(THROUGHPUT)/probe/none.log tile_payload_gbytes_per_s at-least 0
	@$(THROUGHPUT_CHECK) $(THROUGHPUT)/probe/lost_slot.log payload_gbytes_per_s below 256
	@$(THROUGHPUT_CHECK) $(THROUGHPUT)/probe/stalled_slot.log payload_gbytes_per_s below 256
	@grep -v '^FIGURE payload_gbytes_per_s' $(THROUGHPUT)/probe/none.log > $(THROUGHPUT)/probe/no_figure.log
	@if $(THROUGHPUT_CHECK) $(THROUGHPUT)/probe/none.log payload_gbytes_per_s below 256 > /dev/null; then \
		echo "FAIL  the figure check passed a clean run held below 256"; exit 1; fi
	@if $(THROUGHPUT_CHECK) $(THROUGHPUT)/probe/no_figure.log payload_gbytes_per_s at-least 256 > /dev/null; then \
		echo "FAIL  the figure check passed a log with no figure"; exit 1; fi
	@echo "PASS  the figure check fails a clean run held below 256 and a log with no figure"

# Analysis run: the workload with a probe bound into the top that counts what
# becomes of each slot that ejection frees, the injection head's waits and
# the tile's offers. Its window must hold the bench's ring-output count.
.PHONY: throughput-analysis
throughput-analysis:
	@mkdir -p $(THROUGHPUT)
	@echo "throughput analysis of the workload, log in $(THROUGHPUT)/analysis.log"
	@$(THROUGHPUT_SIM) $(call sim_top,rs_throughput_bind) $(THROUGHPUT_FILES) $(THROUGHPUT_PROBE) \
		+test=workload +period_ns=1 +probe_from=$(THROUGHPUT_FROM) +probe_to=$(THROUGHPUT_TO) \
		> $(THROUGHPUT)/analysis.log 2>&1 || { tail -5 $(THROUGHPUT)/analysis.log; exit 1; }
	@grep -q '^BENCH PASS' $(THROUGHPUT)/analysis.log || { echo "FAIL  the workload failed, see $(THROUGHPUT)/analysis.log"; exit 1; }
	@grep -q "^window: cycles $(THROUGHPUT_FROM) to $(THROUGHPUT_TO)," $(THROUGHPUT)/analysis.log \
		|| { echo "FAIL  the bench's window is not cycles $(THROUGHPUT_FROM) to $(THROUGHPUT_TO)"; grep '^window' $(THROUGHPUT)/analysis.log; exit 1; }
	@bench=$$(sed -n 's/^window: .*, \([0-9]*\) on the ring outputs.*/\1/p' $(THROUGHPUT)/analysis.log); \
	probe=$$(sed -n 's/^PROBE window cycles .*, \([0-9]*\) data flits on the ring outputs/\1/p' $(THROUGHPUT)/analysis.log); \
	[ -n "$$bench" ] && [ "$$bench" = "$$probe" ] \
		|| { echo "FAIL  the probe counts '$$probe' ring-output flits, the bench '$$bench'"; exit 1; }
	@grep '^PROBE' $(THROUGHPUT)/analysis.log
