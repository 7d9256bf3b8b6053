#!/bin/bash
# Flat timing on bad inputs
#
# Chooses the real inputs as scripts/flat_timing.sh does, makes each bad input from them, and runs the check at
# ss in func mode with the partitions' clocks unmoved. Each run must fail, and for its stated reason:
#   slow_event     the partition's SPEF with every event_data wire a million times more resistive
#   missing_spef   a partition SPEF that does not exist
set -u
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/flat_timing_bad
out=build/flat/bad
mkdir -p "$out" || exit 1

# Choose the real inputs
FLAT_PREPARE_ONLY=1 scripts/flat_timing.sh || { echo "flat_timing_bad: FAIL the real inputs could not be chosen"; exit 1; }
# shellcheck disable=SC1091
. build/flat/inputs.env || exit 1

# Make the bad SPEF
python3 $cases/slow_event_spef.py "$FLAT_PARTITION_SPEF_SS" "$out/slow_event.spef" \
  || { echo "flat_timing_bad: FAIL cannot make the slow_event SPEF"; exit 1; }

caught=0
missed=0
run_case() {
  local name=$1 expected=$2 partition_spef=$3 status
  echo "flat_timing_bad: case $name, expecting a failure with \"$expected\""
  env FLAT_OUT="$out/$name" FLAT_CORNERS=ss FLAT_MODES=func FLAT_SHIFTS=0 \
    FLAT_TOP_NETLIST="$FLAT_TOP_NETLIST" FLAT_TOP_SPEF_SS="$FLAT_TOP_SPEF_SS" FLAT_TOP_SPEF_FF="$FLAT_TOP_SPEF_FF" \
    FLAT_PARTITION_NETLIST="$FLAT_PARTITION_NETLIST" FLAT_PARTITION_SPEF_SS="$partition_spef" \
    FLAT_PARTITION_SPEF_FF="$partition_spef" scripts/flat_timing.sh > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -F "$expected" "$out/$name.log"; then
    echo "flat_timing_bad: case $name failed as expected: $(grep -m1 -F "$expected" "$out/$name.log")"
    caught=$((caught + 1))
  else
    echo "flat_timing_bad: case $name MISSED (exit $status), see $out/$name.log"
    missed=$((missed + 1))
  fi
}

run_case slow_event "FAIL ss func shift 0 u_mpx0 event setup" "$out/slow_event.spef"
run_case missing_spef "cannot read partition_spef" "$out/missing.spef"
echo "flat_timing_bad: $caught cases failed as expected, $missed missed"
[ $missed -eq 0 ]
