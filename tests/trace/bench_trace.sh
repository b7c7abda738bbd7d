#!/bin/sh
# The bench's runs and the workload's port trace on RTL and a bench taken from git
#
#   bench_trace.sh record RTL_COMMIT BENCH_COMMIT OUT REFERENCE
#       runs the workload with +trace on the RTL of RTL_COMMIT and the bench
#       of BENCH_COMMIT, both taken from git by commit, never from the
#       working tree, and writes REFERENCE: a header naming both commits,
#       then one TRACE line a cycle
#   bench_trace.sh runs RTL_COMMIT BENCH_COMMIT OUT
#       runs every run that the working tree's design.json lists on that RTL
#       and bench, and writes OUT/runs.txt with a verdict a run
#   bench_trace.sh check OUT REFERENCE
#       runs the workload on the working tree's RTL and bench and compares its
#       TRACE lines with REFERENCE's
#
# SIM_COMMAND is the simulator with its options (top, zero start), set by
# tests/trace/trace.mk from the make include of the tools. The files follow it.
# The RTL ties the scan outputs low; the netlist traces hold them low as well
# (flow/eco/netlist_trace.sh), so they enter every trace alike as zero.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
: "${SIM_COMMAND:?SIM_COMMAND is not set: run this through make (tests/trace/trace.mk)}"

usage() {
  echo "usage: $0 record RTL_COMMIT BENCH_COMMIT OUT REFERENCE | runs RTL_COMMIT BENCH_COMMIT OUT | check OUT REFERENCE" >&2
  exit 2
}

# take_tree COMMIT DIR PATH...: the commit's files under PATH... in DIR
take_tree() {
  commit=$1 dir=$2
  shift 2
  git -C "$root" rev-parse --verify -q "$commit^{commit}" > /dev/null || { echo "no commit $commit" >&2; exit 1; }
  rm -rf "$dir"
  mkdir -p "$dir"
  git -C "$root" archive "$commit" "$@" | tar -x -C "$dir"
}

# files RTL_DIR BENCH_DIR: the file list of a run, RTL from the first
# tree's design.json (or all of its rtl/*.sv where it has none), bench from
# the second tree
files() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
rtl_dir, bench_dir = sys.argv[1], sys.argv[2]
import glob, os
if os.path.exists(rtl_dir + "/design.json"):
    rtl = json.load(open(rtl_dir + "/design.json"))["files"]
else:
    # commits older than the design description: every RTL file of the commit
    rtl = sorted(os.path.relpath(f, rtl_dir) for f in glob.glob(rtl_dir + "/rtl/*.sv"))
bench = ["model/rs_model_pkg.sv", "tb/rs_tb_pkg.sv", "tb/rs_reg_agent.sv", "tb/rs_fill_agent.sv", "tb/azov_rs_tb.sv"]
out = [rtl_dir + "/rtl/macros/fakeregfile_64x64.v", rtl_dir + "/rtl/macros/fakeregfile_128x64.v"]
out += [rtl_dir + "/" + f for f in rtl]
out += [bench_dir + "/" + f for f in bench]
print(" ".join(out))
EOF
}

# run RTL_DIR BENCH_DIR LOG PLUSARGS...: one run; its verdict is the bench's
run() {
  rtl_dir=$1 bench_dir=$2 log=$3
  shift 3
  # shellcheck disable=SC2086
  $SIM_COMMAND "$cells" $(files "$rtl_dir" "$bench_dir") "$@" > "$log" 2>&1 || true
  grep -q '^BENCH PASS' "$log"
}

# trace LOG OUTFILE: the TRACE lines of a workload log, or a failure
trace_of() {
  if ! grep -q '^BENCH PASS' "$1"; then
    echo "the workload run failed, see $1" >&2
    exit 1
  fi
  grep '^TRACE ' "$1" > "$2"
  test -s "$2" || { echo "no TRACE line in $1" >&2; exit 1; }
}

mode=${1:-}
case "$mode" in
  record)
    [ $# -eq 5 ] || usage
    rtl_commit=$(git -C "$root" rev-parse --short "$2^{commit}")
    bench_commit=$(git -C "$root" rev-parse --short "$3^{commit}")
    out=$4 reference=$5
    take_tree "$rtl_commit" "$out/rtl_tree" rtl $(git -C "$root" ls-tree --name-only "$rtl_commit" design.json)
    take_tree "$bench_commit" "$out/bench_tree" model tb
    run "$out/rtl_tree" "$out/bench_tree" "$out/workload.log" +test=workload +trace +period_ns=1 || true
    trace_of "$out/workload.log" "$out/workload.trace"
    {
      echo "# Port trace of the sustained workload (+test=workload +trace +period_ns=1), one digest a fabric cycle"
      echo "# RTL of commit $rtl_commit, bench and model of commit $bench_commit, both taken from git"
      echo "# written by tests/trace/bench_trace.sh record $rtl_commit $bench_commit; do not edit"
      echo "# scan outputs: tied low in the RTL and held low in the netlist traces, so they count as zero"
      cat "$out/workload.trace"
    } > "$reference"
    echo "recorded $(wc -l < "$out/workload.trace") cycles in $reference from RTL $rtl_commit and bench $bench_commit"
    ;;
  runs)
    [ $# -eq 4 ] || usage
    rtl_commit=$(git -C "$root" rev-parse --short "$2^{commit}")
    bench_commit=$(git -C "$root" rev-parse --short "$3^{commit}")
    out=$4
    take_tree "$rtl_commit" "$out/rtl_tree" rtl $(git -C "$root" ls-tree --name-only "$rtl_commit" design.json)
    take_tree "$bench_commit" "$out/bench_tree" model tb
    python3 -c "import json; [print(p) for p in json.load(open('$root/design.json'))['bench']['plusargs']]" > "$out/plusargs.txt"
    test -s "$out/plusargs.txt" || { echo "no runs listed in design.json" >&2; exit 1; }
    echo "# runs of the RTL of $rtl_commit with the bench of $bench_commit" > "$out/runs.txt"
    failed=0
    n=0
    while IFS= read -r plusargs; do
      n=$((n + 1))
      # shellcheck disable=SC2086
      if run "$out/rtl_tree" "$out/bench_tree" "$out/run_$n.log" $plusargs +period_ns=1; then
        verdict=PASS
      else
        verdict=FAIL
        failed=$((failed + 1))
      fi
      summary=$(grep -m1 '^run ' "$out/run_$n.log" || echo "no summary line")
      echo "$verdict  $plusargs  ($summary)" | tee -a "$out/runs.txt"
    done < "$out/plusargs.txt"
    echo "$((n - failed)) of $n runs pass" | tee -a "$out/runs.txt"
    ;;
  check)
    [ $# -eq 3 ] || usage
    out=$2 reference=$3
    mkdir -p "$out"
    test -s "$reference" || { echo "no reference trace at $reference" >&2; exit 1; }
    run "$root" "$root" "$out/workload.log" +test=workload +trace +period_ns=1 || true
    trace_of "$out/workload.log" "$out/workload.trace"
    grep '^TRACE ' "$reference" > "$out/reference.trace"
    if cmp -s "$out/reference.trace" "$out/workload.trace"; then
      echo "PASS  the RTL's workload trace equals the reference, $(wc -l < "$out/reference.trace") cycles"
    else
      echo "FAIL  the RTL's workload trace differs from the reference $reference, first lines that differ:"
      diff "$out/reference.trace" "$out/workload.trace" | head -6
      exit 1
    fi
    ;;
  *)
    usage
    ;;
esac
