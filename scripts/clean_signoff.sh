#!/bin/bash
# Clean sign-off run: clone a commit, link build/ to an empty folder, run
# make signoff with every output line time-stamped, and write the wall time
# of each step.
# usage: scripts/clean_signoff.sh COMMIT WORK_DIR BUILD_DIR [make target]
set -euo pipefail

commit=$1
work=$2
build=$3
target=${4:-signoff}
repo=$(git rev-parse --show-toplevel)

if [ -e "$work" ] || { [ -e "$build" ] && [ -n "$(ls -A "$build")" ]; }; then
  echo "clean_signoff: $work must not exist and $build must be empty" >&2
  exit 2
fi
git clone -q "$repo" "$work"
git -C "$work" checkout -q "$commit"
mkdir -p "$build"
ln -s "$build" "$work/build"

log=$work.log
start=$(date +%s)
status=0
(cd "$work" && env HOME="$(mktemp -d)" make "$target") 2>&1 \
  | while IFS= read -r line; do printf '%s %s\n' "$(date +%H:%M:%S)" "$line"; done > "$log" || status=$?
echo "exit $status after $(( $(date +%s) - start )) s" >> "$log"
python3 "$repo/scripts/run_times.py" "$log" > "$work.times"
exit "$status"
