#!/bin/sh
# Usage: flow/stage.sh NAME OUTPUT INPUT... -- COMMAND...
# Runs COMMAND when the content of the inputs or the command itself has changed since
# OUTPUT was last made, and records the new fingerprint in $FLOW/NAME.md5.
set -e

name=$1
output=$2
shift 2

inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ "$#" -eq 0 ]; then
  echo "stage $name: no command given" >&2
  exit 2
fi
shift

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage $name: missing input $input" >&2
    exit 1
  fi
done

stamp="$FLOW/$name.md5"
fingerprint=$( (md5sum $inputs; echo "$*") | md5sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$fingerprint" ]; then
  echo "stage $name: up to date"
  exit 0
fi

mkdir -p "$FLOW/logs"
rm -f "$stamp"
log="$FLOW/logs/$name.log"
echo "stage $name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "stage $name: failed, see $log" >&2
  exit 1
fi
echo "$fingerprint" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
