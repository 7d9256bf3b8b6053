#!/bin/sh
# Content hash of a stage's inputs
#
# Usage: update_hash.sh OUTPUT "SETTINGS" FILE...
# Writes OUTPUT only when the hash of the files and settings differs
# from what it holds, so that make reruns a stage on a change of content
# and not on a new date alone.
set -e
output=$1
settings=$2
shift 2
mkdir -p "$(dirname "$output")"
{
  printf '%s\n' "$settings"
  sha256sum "$@"
} > "$output.new"
if cmp -s "$output.new" "$output"; then
  rm -f "$output.new"
else
  mv "$output.new" "$output"
  echo "inputs changed: $output"
fi
