#!/bin/bash
# Scan shift on a broken chain
#
# Runs scripts/scan_shift.sh on the partition with skip_flop.tcl applied to its database, and requires the
# simulation to fail on chain 2, one flop short of its listed 547.
set -u
cd "$(dirname "$0")/../../.." || exit 1
out=build/scan/bad
expected="scan_shift_tb: ERROR chain 2 listed 547 flops, walking one out after 546"
mkdir -p "$out" || exit 1

echo "scan_shift_bad: expecting a failure with \"$expected\""
env SCAN_OUT=$out SCAN_EDIT=tests/cases/scan_shift_bad/skip_flop.tcl scripts/scan_shift.sh partition 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q -F "$expected" "$out/run.log" && grep -q "^scan_shift: FAIL partition$" "$out/run.log"; then
  echo "scan_shift_bad: the broken chain failed as expected"
  exit 0
fi
echo "scan_shift_bad: MISSED (exit $status), see $out/run.log"
exit 1
