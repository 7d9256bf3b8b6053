#!/bin/bash
# Clock network power of one level
#
# Usage: power_split.sh <sign-off run folder> <out tsv>
set -u
cd "$(dirname "$0")/.." || exit 1

fail() {
  echo "power_split: FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: power_split.sh <sign-off run folder> <out tsv>"
run=$1
out=$2
command -v openroad > /dev/null || fail "missing tool openroad"
[ -d "$run/power" ] || fail "no power step in $run"
mkdir -p "$(dirname "$out")" || fail "cannot make the folder of $out"
log=${out%.tsv}.log

# Split the power of the run
echo "power_split: splitting $run, log in $log"
rm -f "$out"
env POWER_RUN="$(realpath "$run")" POWER_OUT="$(realpath -m "$out")" \
  timeout 900 openroad -no_init -no_splash -threads 4 -exit scripts/power_split.tcl > "$log" 2>&1
status=$?
grep '^power_split:' "$log"
[ $status -eq 0 ] || fail "openroad exited with $status, see $log"
grep -q '^power_split: wrote' "$log" || fail "no split written, see $log"
[ -s "$out" ] || fail "empty or missing $out"
cat "$out"
