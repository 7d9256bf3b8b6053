#!/bin/bash
# Flow checks against bad inputs
set -u
build=${MACROPIXEL_BUILD:?}
scratch=$build/cases
mkdir -p "$scratch"
cp "$build/synth.v" "$scratch/synth.v"
passed=0
failed=0

# Expect a command to fail with its own message, not another
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$scratch/$name.log
  echo "case $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "case $name: FAILED, the flow accepted it"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "$log"; then
    echo "case $name: stopped as expected: $(grep -m1 -E "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "case $name: FAILED, stopped for another reason:"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

openroad_run="openroad -no_init -no_splash -threads 4 -exit"

expect_failure unmatched_object "SDC .* gave [0-9]+ warnings.*not found" \
  env MACROPIXEL_BUILD="$scratch" SDC_FILE=tests/cases/unmatched_object.sdc \
  $openroad_run flow/mpx_macropixel/floorplan.tcl

expect_failure unconstrained_endpoint "check_setup found unconstrained logic" \
  env MACROPIXEL_BUILD="$scratch" SDC_FILE=tests/cases/unconstrained_endpoint.sdc \
  $openroad_run flow/mpx_macropixel/floorplan.tcl

expect_failure macro_outside_core "illegal macro placements" \
  $openroad_run tests/cases/macro_outside_core.tcl

expect_failure unconnected_supply "supply pins are unconnected" \
  $openroad_run tests/cases/unconnected_supply.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
