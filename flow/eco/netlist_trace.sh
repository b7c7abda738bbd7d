#!/bin/sh
# Workload trace of a routed netlist: netlist_trace.sh COMMAND TOP PARTITION TREE OUT [REFERENCE]
#
# COMMAND is the simulator with its options, the files follow it. TOP and
# PARTITION are the routed netlists of the top and of the ring partition,
# TREE the checkout whose bench runs, and OUT a build folder, which gets
# workload.trace. With REFERENCE, the trace's TRACE lines must equal the
# reference's, or the script fails. A run that fails never counts as a trace.
set -eu

command=$1
top=$2
partition=$3
tree=$4
out=$5
reference=${6:-}
models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell

mkdir -p "$out"

# The kit's models are RVT only, so LVT and SLVT cells take their RVT twin,
# which has the same function. The stitched chains end on inner wires and
# the scan outputs are held low, as the RTL holds them, since the trace
# counts them.
sed -E -e 's/\b(\w+_ASAP7_75t_)(L|SL)\b/\1R/g' -e 's/\bscan_out\[/scan_out_chain[/g' \
  -e "s/^( *output \[71:0\] scan_out;)/\1\n wire [71:0] scan_out_chain;\n assign scan_out = 72'b0;/" "$top" > "$out/top.v"
grep -q "assign scan_out = 72'b0;" "$out/top.v" || { echo "no scan output declaration in $top"; exit 1; }
sed -E 's/\b(\w+_ASAP7_75t_)(L|SL)\b/\1R/g' "$partition" > "$out/partition.v"

# The clock trees are in the netlists, so the run needs a simulator that
# orders events: a zero-delay build that flattens them into plain logic
# let the register files read before their writes and failed from cycle 70.
$command -I"$tree" "$models"/asap7sc7p5t_*.v "$models/empty.v" "$tree"/rtl/macros/*.v "$out/top.v" "$out/partition.v" \
  "$tree/model/rs_model_pkg.sv" "$tree/tb/rs_tb_pkg.sv" "$tree/tb/rs_reg_agent.sv" "$tree/tb/rs_fill_agent.sv" \
  "$tree/tb/azov_rs_tb.sv" +test=workload +trace +period_ns=1 > "$out/workload.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$out/workload.log"; then
  echo "workload run on the netlist failed, see $out/workload.log"
  exit 1
fi
grep '^TRACE ' "$out/workload.log" > "$out/workload.trace"
echo "workload trace of $top: $(wc -l < "$out/workload.trace") cycles"
if [ -n "$reference" ]; then
  grep '^TRACE ' "$reference" > "$out/reference.trace" || { echo "FAIL  no TRACE line in $reference"; exit 1; }
  if cmp -s "$out/reference.trace" "$out/workload.trace"; then
    echo "PASS  the workload trace of $top equals the reference, $(wc -l < "$out/reference.trace") cycles"
  else
    echo "FAIL  the workload trace of $top differs from the reference $reference, first lines that differ:"
    diff "$out/reference.trace" "$out/workload.trace" | head -6
    exit 1
  fi
fi
