#!/bin/sh
# Content hash of a stage's inputs
set -e

# Take OUTPUT "SETTINGS" FILE...
output=$1
settings=$2
shift 2
mkdir -p "$(dirname "$output")"
{
  printf '%s\n' "$settings"
  sha256sum "$@"
} > "$output.new"
# Rewrite only on a change, so that make reruns a stage on new content
# and not on a new date alone
if cmp -s "$output.new" "$output"; then
  rm -f "$output.new"
else
  mv "$output.new" "$output"
  echo "inputs changed: $output"
fi
