#!/bin/sh
# Workload trace of the patched tree against the recorded one: trace_check.sh TREE PROBE_LOG TRACE_BUILD
#
# The ECO changes the ports only after a head has waited 16 cycles, so the
# trace must match unless the probe saw such a head in the workload. A build
# or run that fails is never taken for a trace that differs.
set -eu

tree=$1
probe_log=$2
trace_build=$3

probe=$(grep '^PROBE' "$probe_log" || true)
if [ -z "$probe" ]; then
  echo "no probe line in $probe_log"
  exit 1
fi
echo "workload: $probe"
waited=$(echo "$probe" | sed -n 's/.*a head at 16 in \([0-9]*\),.*/\1/p')
if [ -z "$waited" ]; then
  echo "probe line not understood"
  exit 1
fi

mkdir -p "$trace_build"
status=0
: "${SIM_COMMAND:?SIM_COMMAND is not set: run this through make eco-trace}"
(cd "$tree" && tests/trace/bench_trace.sh check "$trace_build/check" tests/cases/workload.trace) > "$trace_build/check.log" 2>&1 || status=$?
cat "$trace_build/check.log"
if [ "$status" -eq 0 ]; then
  exit 0
fi
if ! grep -q '^FAIL  the RTL.s workload trace differs' "$trace_build/check.log"; then
  echo "the trace could not be made"
  exit 1
fi
if [ "$waited" -gt 0 ]; then
  echo "the trace differs where a head waited 16 cycles, which the ECO allows"
  exit 0
fi
echo "the trace differs although no head waited 16 cycles"
exit 1
