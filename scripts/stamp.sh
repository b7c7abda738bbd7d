#!/bin/bash
# Content stamp of a make stage: stamp.sh STAMP [-s SETTINGS]... INPUT...
#
# STAMP is rewritten only when the inputs' contents or the settings differ from
# what it holds, so its date moves only with a real change. A folder counts by
# every file in it. A missing input stops the stage.
set -euo pipefail

stamp=$1
shift
new=$(mktemp "${stamp}.XXXXXX")
trap 'rm -f "$new"' EXIT

while [ $# -gt 0 ]; do
  if [ "$1" = "-s" ]; then
    printf 'settings %s\n' "$2" >> "$new"
    shift 2
    continue
  fi
  if [ -d "$1" ]; then
    find "$1" -type f -print0 | sort -z | xargs -0 -r sha256sum >> "$new"
  elif [ -f "$1" ]; then
    sha256sum "$1" >> "$new"
  else
    echo "stamp: $1 is missing (stage $stamp)" >&2
    exit 1
  fi
  shift
done

if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
mv "$new" "$stamp"
trap - EXIT
