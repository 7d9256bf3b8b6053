#!/bin/bash
# Clock figures on bad inputs
#
# Runs scripts/clock_insertion.tcl at ss on the real runs with one input spoiled. Each run must fail, and for its
# stated reason:
#   missing_spef   a top SPEF that does not exist
#   no_clock       an SDC that creates no clock
# MPX_BUILD names another build folder of the same layout (default build), and CLOCK_BAD_OUT the output folder.
set -u
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/clock_figures_bad
build=${MPX_BUILD:-build}
out=${CLOCK_BAD_OUT:-build/clock_figures_bad}
mkdir -p "$out" || exit 1
[ -n "${PDK_ROOT:-}" ] || { echo "clock_figures_bad: FAIL PDK_ROOT is not set"; exit 1; }
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
top_run=$build/mocoa_mpx/signoff
partition_run=$build/signoff/mpx_macropixel
for file in $lib $build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $top_run/layout/final.v \
    $partition_run/layout/final.v $top_run/parasitics/ss_100C_1v60.spef $partition_run/parasitics/ss_100C_1v60.spef; do
  [ -s "$file" ] || { echo "clock_figures_bad: FAIL missing real input $file"; exit 1; }
done

caught=0
missed=0
run_case() {
  local name=$1 expected=$2 top_spef=$3 sdc=$4 status
  echo "clock_figures_bad: case $name, expecting a failure with \"$expected\""
  rm -f "$out/$name.tsv" "$out/${name}_slews.tsv"
  env CLOCK_LIB=$lib CLOCK_SRAM_LIB=$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    CLOCK_TOP_NETLIST=$top_run/layout/final.v CLOCK_PARTITION_NETLIST=$partition_run/layout/final.v \
    CLOCK_TOP_SPEF=$top_spef CLOCK_PARTITION_SPEF=$partition_run/parasitics/ss_100C_1v60.spef CLOCK_SDC=$sdc \
    CLOCK_CORNER=ss CLOCK_OUT=$out/$name.tsv CLOCK_SLEW_OUT=$out/${name}_slews.tsv \
    timeout 900 sta -no_init -threads 4 -exit scripts/clock_insertion.tcl > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -F "$expected" "$out/$name.log" && ! grep -q "wrote $out/${name}_slews" "$out/$name.log"; then
    echo "clock_figures_bad: case $name failed as expected (exit $status): $(grep -m1 -F "$expected" "$out/$name.log")"
    caught=$((caught + 1))
  else
    echo "clock_figures_bad: case $name MISSED (exit $status), see $out/$name.log"
    missed=$((missed + 1))
  fi
}

run_case missing_spef "$out/missing.spef" "$out/missing.spef" constraints/mocoa_mpx.sdc
run_case no_clock "clock_insertion: FAIL" $top_run/parasitics/ss_100C_1v60.spef $cases/no_clock.sdc
echo "clock_figures_bad: $caught cases failed as expected, $missed missed"
[ $missed -eq 0 ]
