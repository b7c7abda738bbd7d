#!/bin/bash
# The project's test command. Each step is a check; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${CI_THREADS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=""

run_step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "--- $name FAILED in $((SECONDS - started)) s, last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

signoff_step() {
  local name="$1"
  shift
  run_step "$name" bash -c 'out=$(signoff run "$@"); status=$?; printf "%s\n" "$out"; last=$(printf "%s\n" "$out" | tail -n 1); [ $status -eq 0 ] && case "$last" in "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) true ;; *) false ;; esac' signoff "$@"
}

# function: lock, design, bench, coverage and mutants at both levels
signoff_step function_rs_ring signoff/rs_ring.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_rs_ring_function
signoff_step function_azov_rs signoff/azov_rs.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_azov_rs_function

# proofs for the mutants that no port shows
run_step formal make formal

# port trace of the sustained workload against the recorded one
run_step trace make trace-check

# the workload's payload figure, clean and with a lost or stalled ring slot
run_step throughput make throughput-probe

# the tile's link-ready drops in the tile's reset, long and short, mid-stream,
# with the tile's credits after the drop in consecutive cycles and every other
# cycle, and the same cases on the tile merge's surviving sign-off mutants
run_step tile_drop make bench-tile-drop
run_step tile_drop_mutants make bench-tile-drop-mutants

# the partition through global placement, its floorplan targets and equivalence
run_step synth make synth THREADS="$threads"
run_step place_rs_ring make place-rs_ring THREADS="$threads"
run_step check_floorplan make check-floorplan
run_step equiv_rs_ring make equiv-placed-rs_ring THREADS="$threads"

# early constraint checks on every level
signoff_step early_rs_ring signoff/rs_ring.toml --early build/rs_ring/placed.def -j "$threads" --out build/ci/signoff_rs_ring_early
signoff_step early_azov_rs signoff/azov_rs.toml --early build/azov_rs/synth.v -j "$threads" --out build/ci/signoff_azov_rs_early

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
