#!/bin/sh
# Workload trace of a routed netlist against the patched RTL's: netlist_trace.sh TOP PARTITION TREE REFERENCE OUT
#
# TOP and PARTITION are the routed netlists of the top and of the ring
# partition, TREE the patched copy whose bench runs, REFERENCE the trace of
# its RTL, and OUT a build folder. A build or run that fails never counts as
# a trace.
set -eu

top=$1
partition=$2
tree=$3
reference=$4
out=$5
models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell

mkdir -p "$out"
if [ ! -s "$reference" ]; then
  echo "no reference trace at $reference"
  exit 1
fi

# The kit's models are RVT only, so LVT and SLVT cells take their RVT twin,
# which has the same function.
sed -E 's/\b(\w+_ASAP7_75t_)(L|SL)\b/\1R/g' "$top" > "$out/top.v"
sed -E 's/\b(\w+_ASAP7_75t_)(L|SL)\b/\1R/g' "$partition" > "$out/partition.v"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique \
  --top-module azov_rs_tb -Mdir "$out/obj" -o bench -I"$tree" \
  "$models"/asap7sc7p5t_*.v "$models/empty.v" "$tree"/rtl/macros/*.v "$out/top.v" "$out/partition.v" \
  "$tree/model/rs_model_pkg.sv" "$tree/tb/rs_tb_pkg.sv" "$tree/tb/rs_reg_agent.sv" "$tree/tb/rs_fill_agent.sv" \
  "$tree/tb/azov_rs_tb.sv" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "the netlist bench did not build"; exit 1; }

"$out/obj/bench" +test=workload +trace +period_ns=1 +verilator+rand+reset+2 > "$out/workload.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$out/workload.log"; then
  echo "workload run on the netlist failed, see $out/workload.log"
  exit 1
fi
grep '^TRACE ' "$out/workload.log" > "$out/workload.trace"

if cmp -s "$reference" "$out/workload.trace"; then
  echo "trace matches: $(wc -l < "$reference") cycles"
else
  echo "trace differs from $reference, first difference:"
  diff "$reference" "$out/workload.trace" | head -4
  exit 1
fi
