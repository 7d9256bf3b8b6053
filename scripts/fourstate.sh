#!/bin/bash
# Four-state reset simulation
#
# Builds tests/fourstate/fourstate_tb.sv around mocoa_mpx in Icarus Verilog,
# with the SRAM model of tb/ and the kit's functional cell models, and runs
# it twice: resets asserted after a power-up with both high, and resets low
# from time zero. Every register starts unknown. Fails on an unknown control
# output or read data, a wrong register value, a compiler or run message it
# does not know, a crash, a time-out or a missing end marker.
#
# Usage: fourstate.sh              check the RTL in rtl/
#        fourstate.sh --bad NAME   check rtl/ with tests/cases/fourstate_bad/NAME.patch applied
#        fourstate.sh --cases      check that every bad case fails for its stated reason
#        fourstate.sh --vcd ...    also write a VCD of each run
set -u
cd "$(dirname "$0")/.." || exit 1
build=build/fourstate
cases=tests/cases/fourstate_bad
testbench=tests/fourstate/fourstate_tb.sv
sram_model=tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
run_limit=60
vcd=0
mode=real
case_name=""

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --bad) mode=bad; case_name=${2:-}; shift 2 || shift ;;
    --cases) mode=cases; shift ;;
    --vcd) vcd=1; shift ;;
    *) echo "fourstate: FAIL unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

# Check the tools and inputs
check_inputs() {
  local tool file
  for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
  done
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$testbench" "$sram_model"; do
    [ -f "$file" ] || fail "missing file $file"
  done
  ls rtl/*.sv > /dev/null 2>&1 || fail "no RTL in rtl/"
  echo "fourstate: $(iverilog -V 2>&1 | head -1)"
}

# Build and run the check on one RTL folder
run_check() {
  local name=$1 rtl=$2
  local work=$build/$name
  local log line status reason run
  mkdir -p "$work" || fail "cannot make $work"

  # Compile
  echo "fourstate: building $name from $rtl"
  log=$work/build.log
  iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#0 -s fourstate_tb \
    -o "$work/fourstate.vvp" "$testbench" "$rtl"/*.sv "$sram_model" \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    cat "$log"
    fail "build of $name exited with $status: $(grep -m1 -i 'error' "$log")"
  fi

  # Allow only the known sensitivity notes, in their wording of Icarus 12 and 13
  line=$(grep -v -E ': sorry: constant selects in always_\* processes are not (fully supported \(the process will be sensitive to all bits in |currently supported \(all bits will be included\)\.$)' "$log" | grep -m1 .)
  [ -z "$line" ] || fail "unexpected compiler message: $line"
  echo "fourstate: built $name, $(wc -l < "$log") sensitivity notes"

  for run in released_reset reset_at_zero; do
    local arguments=()
    [ "$run" = reset_at_zero ] && arguments+=(+reset_at_zero)
    [ $vcd -eq 1 ] && arguments+=("+vcd=$work/$run.vcd")

    # Simulate
    echo "fourstate: running $name, $run"
    log=$work/$run.log
    timeout "$run_limit" vvp -n "$work/fourstate.vvp" "${arguments[@]}" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    [ $status -ne 124 ] || fail "$run run of $name timed out after $run_limit s"
    [ $status -eq 0 ] || fail "$run run of $name exited with $status"

    # Read every line of the log
    line=$(grep -v -E '^fourstate_tb: |^VCD info: |fourstate_tb\.sv:[0-9]+: \$finish called at [0-9]+ \(1ps\)$' "$log" | grep -m1 .)
    [ -z "$line" ] || fail "unexpected line in the $run run: $line"
    reason=$(grep -m1 '^fourstate_tb: ERROR' "$log")
    [ -z "$reason" ] || fail "$run run: ${reason#fourstate_tb: ERROR }"
    line=$(grep -m1 '^fourstate_tb: stopped' "$log")
    [ -z "$line" ] || fail "$run run: ${line#fourstate_tb: }"
    grep -q -x 'fourstate_tb: end of sequence, 0 unknown values, 0 other errors' "$log" \
      || fail "$run run did not reach its end marker"
  done
  echo "fourstate: PASS"
}

# Copy the RTL and apply one bad case
prepare_case() {
  local name=$1
  local patch_file=$cases/$name.patch
  local work=$build/bad_$name
  [ -f "$patch_file" ] || fail "no bad case $patch_file"
  command -v patch > /dev/null || fail "missing tool patch"
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl" || fail "cannot make $work/rtl"
  cp rtl/*.sv "$work/rtl/"
  echo "fourstate: applying $patch_file"
  patch -p1 --quiet --no-backup-if-mismatch -d "$work" < "$patch_file" \
    || fail "bad case $name does not apply to rtl/"
}

check_inputs
case $mode in
  real)
    run_check real rtl
    ;;
  bad)
    [ -n "$case_name" ] || fail "--bad needs a case name from $cases"
    prepare_case "$case_name"
    run_check "bad_$case_name" "$build/bad_$case_name/rtl"
    ;;
  cases)
    caught=0
    missed=0
    shopt -s nullglob
    patches=("$cases"/*.patch)
    [ ${#patches[@]} -gt 0 ] || fail "no bad cases in $cases"
    for patch_file in "${patches[@]}"; do
      name=$(basename "$patch_file" .patch)
      expected=$(sed -n 's/^expect: //p' "$patch_file" | head -1)
      [ -n "$expected" ] || fail "bad case $name states no expected reason"
      echo "fourstate: case $name, expecting a failure with \"$expected\""
      (prepare_case "$name" && run_check "bad_$name" "$build/bad_$name/rtl") 2>&1 | tee "$build/case_$name.log"
      result=$(tail -1 "$build/case_$name.log")
      if [[ $result == "fourstate: FAIL "* && $result == *"$expected"* ]]; then
        echo "fourstate: case $name failed as expected: ${result#fourstate: }"
        caught=$((caught + 1))
      else
        echo "fourstate: case $name MISSED: $result"
        missed=$((missed + 1))
      fi
    done
    echo "fourstate: cases $caught failed as expected, $missed missed"
    [ $missed -eq 0 ]
    ;;
esac
