# Port trace of the sustained workload
#
# The reference, tests/cases/workload.trace, is recorded from the first RTL
# that passes the bench, TRACE_RTL, with the bench of TRACE_BENCH, both taken
# from git by commit (tests/trace/bench_trace.sh). Every earlier commit with
# the full RTL fails the bench's runs; TRACE_RTL and each later RTL up to the
# frozen one give the same trace (doc/verification.rst, section Port trace).
# The RTL (trace-check), the patched RTL of the ECO revision (eco-trace) and
# the routed netlists of both revisions (flow/eco.mk) are compared with it.
# The simulator and its options (top, registers from zero) come from the
# tools' make includes.

TRACE_REFERENCE := tests/cases/workload.trace
TRACE_RTL := 75d43c6
TRACE_BENCH := e6b5739
TRACE_SIM = $(SIM_CMD) $(call sim_top,azov_rs_tb) $(call sim_zero_start,azov_rs)
TRACE_BUILD := $(BUILD)/trace

# RTL commits for the record of which RTL first passes the bench: the RTL
# when the bench was first written (f1038e6), with the bench of that commit
# (b489e16) and with TRACE_BENCH, and each earlier commit of the full RTL.
TRACE_HISTORY_OLD_BENCH := b489e16
TRACE_HISTORY_RTL := c026be3 5822b37 73ee53f b5b644e 1295dc1 697c1d0 75d43c6 ddb0240 930690c f1038e6 aabdddb

.PHONY: trace-record trace-check trace-history

trace-record:
	SIM_COMMAND="$(TRACE_SIM)" tests/trace/bench_trace.sh record $(TRACE_RTL) $(TRACE_BENCH) $(TRACE_BUILD)/record $(TRACE_REFERENCE)

trace-check:
	@echo "workload trace of the RTL against $(TRACE_REFERENCE), log in $(TRACE_BUILD)/check"
	@SIM_COMMAND="$(TRACE_SIM)" tests/trace/bench_trace.sh check $(TRACE_BUILD)/check $(TRACE_REFERENCE)

# Needs the repository's history. Writes $(TRACE_BUILD)/history/summary.txt:
# each RTL commit's runs with both benches, and whether its workload trace
# equals the reference.
trace-history:
	@rm -rf $(TRACE_BUILD)/history
	@mkdir -p $(TRACE_BUILD)/history
	@for rtl in $(TRACE_HISTORY_RTL); do \
		for bench in $(TRACE_BENCH) $(TRACE_HISTORY_OLD_BENCH); do \
			case "$$bench $$rtl" in $(TRACE_HISTORY_OLD_BENCH)\ f1038e6|$(TRACE_HISTORY_OLD_BENCH)\ 75d43c6|$(TRACE_HISTORY_OLD_BENCH)\ aabdddb|$(TRACE_BENCH)\ *) ;; *) continue;; esac; \
			SIM_COMMAND="$(TRACE_SIM)" tests/trace/bench_trace.sh runs $$rtl $$bench $(TRACE_BUILD)/history/runs_$${rtl}_$$bench \
				> $(TRACE_BUILD)/history/runs_$${rtl}_$$bench.out 2>&1 & \
		done; \
		SIM_COMMAND="$(TRACE_SIM)" tests/trace/bench_trace.sh record $$rtl $(TRACE_BENCH) $(TRACE_BUILD)/history/record_$$rtl \
			$(TRACE_BUILD)/history/record_$$rtl.trace > $(TRACE_BUILD)/history/record_$$rtl.out 2>&1 & \
	done; wait
	@python3 tests/trace/history_summary.py $(TRACE_BUILD)/history $(TRACE_REFERENCE) $(TRACE_BENCH) $(TRACE_HISTORY_OLD_BENCH) \
		$(TRACE_HISTORY_RTL) | tee $(TRACE_BUILD)/history/summary.txt

# Probe: the check must fail against a copy of the reference with one digest
# changed in its last cycle.
.PHONY: trace-probe
trace-probe:
	@mkdir -p $(TRACE_BUILD)/probe
	@awk 'BEGIN { n = 0 } /^TRACE / { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) { if (i == last) { split(line[i], f, " "); print f[1], f[2], "0000000000000000" } else print line[i] } }' \
		$(TRACE_REFERENCE) > $(TRACE_BUILD)/probe/altered.trace
	@if SIM_COMMAND="$(TRACE_SIM)" tests/trace/bench_trace.sh check $(TRACE_BUILD)/probe $(TRACE_BUILD)/probe/altered.trace > $(TRACE_BUILD)/probe/check.log 2>&1; then \
		echo "FAIL  the trace check passed on an altered reference"; exit 1; \
	fi
	@grep -q '^FAIL  the RTL.s workload trace differs' $(TRACE_BUILD)/probe/check.log \
		|| { echo "FAIL  the trace check failed for another reason, see $(TRACE_BUILD)/probe/check.log"; exit 1; }
	@echo "PASS  the trace check fails on a reference whose last digest is altered"
