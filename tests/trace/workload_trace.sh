#!/bin/sh
# Port trace of the sustained workload: record it, or compare a new run with the recorded one
set -eu

mode=${1:-check}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TRACE_BUILD:-$root/build/trace}
reference=${TRACE_REFERENCE:-$root/tests/cases/workload.trace}
cells=${TRACE_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

cd "$root"
mkdir -p "$build"

# bench on the RTL that design.json lists
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module azov_rs_tb -Mdir "$build/obj" -o bench \
  rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v "$cells" $rtl \
  model/rs_model_pkg.sv tb/rs_tb_pkg.sv tb/rs_reg_agent.sv tb/rs_fill_agent.sv tb/azov_rs_tb.sv \
  > "$build/build.log" 2>&1

"$build/obj/bench" +test=workload +trace +period_ns=1 > "$build/workload.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$build/workload.log"; then
  echo "workload run failed, see $build/workload.log"
  exit 1
fi
grep '^TRACE ' "$build/workload.log" > "$build/workload.trace"

case "$mode" in
  record)
    cp "$build/workload.trace" "$reference"
    echo "recorded $(wc -l < "$reference") cycles in $reference"
    ;;
  check)
    if [ ! -s "$reference" ]; then
      echo "no recorded trace at $reference"
      exit 1
    fi
    if cmp -s "$reference" "$build/workload.trace"; then
      echo "trace matches: $(wc -l < "$reference") cycles"
    else
      echo "trace differs from $reference, first difference:"
      diff "$reference" "$build/workload.trace" | head -4
      exit 1
    fi
    ;;
  *)
    echo "usage: $0 record|check"
    exit 2
    ;;
esac
