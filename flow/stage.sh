#!/bin/bash
# usage: flow/stage.sh OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and the digest of the inputs' content and of the
# command line equals the one stored beside it.
set -u
output=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  [ -r "$input" ] || { echo "stage: missing input $input" >&2; exit 1; }
done
digest=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1 )

if [ -f "$output" ] && [ "$(cat "$output.sha256" 2>/dev/null)" = "$digest" ]; then
  echo "up to date: $output"
  exit 0
fi

mkdir -p "$(dirname "$output")"
rm -f "$output" "$output.sha256"
log="${output%.*}.log"
# the stream of a database keeps the log of the stage that wrote it
[ "${output##*.}" = gds ] && log="${output%.*}_gds.log"
start=$(date +%s)
echo "running: $output (log $log)"
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "$(basename "$output") $seconds s status $status" >> "$(dirname "$output")/stage_times.txt"
if [ $status -ne 0 ] || [ ! -f "$output" ]; then
  grep -E "^\[ERROR|^Error|^ERROR" "$log" | tail -5
  tail -20 "$log"
  echo "stage: $output failed after $seconds s, see $log" >&2
  exit 1
fi
echo "$digest" > "$output.sha256"
echo "done: $output in $seconds s"
