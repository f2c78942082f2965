#!/usr/bin/env bash
# ==============================================================================
# stage.sh
# Runs one flow stage unless its inputs are unchanged
# ==============================================================================

# stage.sh OUTPUT LOG INPUT... -- COMMAND...
# The stage is skipped when OUTPUT exists and OUTPUT.sha256 holds the hash of
# the inputs' contents and of the command line.

set -euo pipefail

output=$1
log=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage: no command for $output" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage: input $input of $output is missing" >&2
    exit 1
  fi
done

hash=$( {
  for input in "${inputs[@]}"; do
    printf '%s %s\n' "$(sha256sum <"$input" | cut -d' ' -f1)" "$input"
  done
  printf 'command %s\n' "$*"
} | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$output.sha256" ] && [ "$(cat "$output.sha256")" = "$hash" ]; then
  echo "stage: $output is up to date"
  exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$output" "$output.sha256"
echo "stage: making $output (log $log)"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  echo "stage: $output failed, last lines of $log:" >&2
  tail -n 30 "$log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "stage: $output was not written, see $log" >&2
  exit 1
fi
echo "$hash" >"$output.sha256"
echo "stage: $output done in $(( $(date +%s) - start )) s"
