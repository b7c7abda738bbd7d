#!/bin/sh
# figure_check.sh LOG NAME at-least|below BOUND: one FIGURE line of a passing bench log against a bound
set -eu

[ $# -eq 4 ] || { echo "usage: $0 LOG NAME at-least|below BOUND" >&2; exit 2; }
log=$1 name=$2 relation=$3 bound=$4

[ -s "$log" ] || { echo "FAIL  no log at $log"; exit 1; }
grep -q '^BENCH PASS' "$log" || { echo "FAIL  the run in $log did not pass the bench"; exit 1; }

count=$(grep -c "^FIGURE $name " "$log" || true)
[ "$count" -eq 1 ] || { echo "FAIL  $count lines 'FIGURE $name' in $log, expected one"; exit 1; }
value=$(grep "^FIGURE $name " "$log" | awk '{ print $3 }')
echo "$value" | grep -Eq '^[0-9]+(\.[0-9]+)?$' || { echo "FAIL  figure $name in $log is not a number: '$value'"; exit 1; }

case "$relation" in
  at-least) verdict=$(awk -v v="$value" -v b="$bound" 'BEGIN { print (v + 0 >= b + 0) ? "yes" : "no" }') ;;
  below) verdict=$(awk -v v="$value" -v b="$bound" 'BEGIN { print (v + 0 < b + 0) ? "yes" : "no" }') ;;
  *) echo "FAIL  unknown relation $relation"; exit 2 ;;
esac

if [ "$verdict" = yes ]; then
  echo "PASS  $name $value is $relation $bound ($log)"
else
  echo "FAIL  $name $value is not $relation $bound ($log)"
  exit 1
fi
