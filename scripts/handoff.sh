#!/bin/bash
# Hand-off set
#
# Usage: handoff.sh
# Collects both levels' views from their whole sign-off runs into build/handoff, writes each level's constraints by
# mode, the partition's budget tables by mode and the top's clock insertion at ss and ff, copies the flat timing
# reports, and lists every file with its checksum, source, run and verdict in build/handoff/MANIFEST.tsv.
# Any missing view, report or verdict fails.
set -u
cd "$(dirname "$0")/.." || exit 1
out=build/handoff
lib_dir=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib
declare -A cells=([ss]=$lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib [tt]=$lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
  [ff]=$lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib)
declare -A extracted=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)
sram_lib=build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
partition=build/mpx_macropixel
partition_run=build/signoff/mpx_macropixel
top=build/mocoa_mpx
top_run=build/mocoa_mpx/signoff
flat=build/flat

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

say() {
  echo "handoff: $*"
}

# Check the tools and the runs
for tool in openroad sta python3 sha256sum git; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
verdict_of() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1/report.json" 2> /dev/null
}
partition_verdict=$(verdict_of $partition_run) || fail "no whole sign-off report in $partition_run"
top_verdict=$(verdict_of $top_run) || fail "no whole sign-off report in $top_run"
flat_verdict=$(grep -o '^flat_timing: [A-Z]*' $flat/summary.txt 2> /dev/null | tail -n 1 | cut -d' ' -f2)
[ -n "$flat_verdict" ] || fail "no flat timing verdict in $flat/summary.txt"
say "partition sign-off $partition_verdict, top sign-off $top_verdict, flat timing $flat_verdict"

rm -rf "$out"
mkdir -p $out/mpx_macropixel $out/mocoa_mpx $out/budgets $out/flat_timing $out/logs || fail "cannot make $out"
manifest=$out/MANIFEST.tsv
commit=$(git rev-parse HEAD 2> /dev/null) || fail "not a git checkout"
[ -z "$(git status --porcelain --untracked-files=no 2> /dev/null)" ] || commit="$commit with uncommitted changes"
built=$(cat build/signoff_commit.txt 2> /dev/null) || built="unknown, since build/signoff_commit.txt is missing"
{
  echo "# mocoa_mpx hand-off set, written by scripts/handoff.sh (make handoff) at commit $commit"
  echo "# databases built by make signoff at commit $built"
  echo "# partition sign-off: $partition_run, SIGNOFF $partition_verdict"
  echo "# top sign-off: $top_run, SIGNOFF $top_verdict"
  echo "# flat timing: $flat, $flat_verdict"
  echo "# file	sha256	source	run	verdict"
} > $manifest

# List one file in the manifest
add() {
  local file=$1 source=$2 run=$3 verdict=$4
  [ -s "$out/$file" ] || fail "empty or missing $out/$file"
  printf '%s\t%s\t%s\t%s\t%s\n' "$file" "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$source" "$run" "$verdict" \
    >> $manifest
}

# Copy one view
take() {
  local source=$1 file=$2 run=$3 verdict=$4
  [ -s "$source" ] || fail "missing $source"
  cp "$source" "$out/$file" || fail "cannot copy $source"
  add "$file" "$source" "$run" "$verdict"
}

# Partition views
say "collecting the partition's views"
take $partition/final.gds mpx_macropixel/mpx_macropixel.gds $partition_run "$partition_verdict"
take $partition/mpx_macropixel.lef mpx_macropixel/mpx_macropixel.lef $partition_run "$partition_verdict"
for corner in ss tt ff; do
  take $partition/mpx_macropixel_$corner.lib mpx_macropixel/mpx_macropixel_$corner.lib $partition_run \
    "$partition_verdict"
  take $partition_run/parasitics/${extracted[$corner]}.spef mpx_macropixel/mpx_macropixel_$corner.spef \
    $partition_run "$partition_verdict"
done
take $partition_run/layout/final.v mpx_macropixel/mpx_macropixel.v $partition_run "$partition_verdict"

# Top views
say "collecting the top's views"
take $top/final.gds mocoa_mpx/mocoa_mpx.gds $top_run "$top_verdict"
take $top/views/handoff/mocoa_mpx.lef mocoa_mpx/mocoa_mpx.lef $top_run "$top_verdict"
for corner in ss tt ff; do
  take $top/views/handoff/mocoa_mpx_$corner.lib mocoa_mpx/mocoa_mpx_$corner.lib $top_run "$top_verdict"
  take $top_run/parasitics/${extracted[$corner]}.spef mocoa_mpx/mocoa_mpx_$corner.spef $top_run "$top_verdict"
done
take $top_run/layout/final.v mocoa_mpx/mocoa_mpx.v $top_run "$top_verdict"

# Write each level's constraints by mode, resolved on its routed database at ss
write_sdc() {
  local level=$1 mode=$2 odb=$3 spef=$4 libs=$5 run=$6 verdict=$7
  local file=$level/${level}_$mode.sdc log=$out/logs/${level}_$mode.sdc.log
  say "writing $file"
  env HANDOFF_LIBS="$libs" HANDOFF_ODB=$odb HANDOFF_SPEF=$spef HANDOFF_SDC=constraints/$level.sdc \
    HANDOFF_MODE=$mode HANDOFF_OUT=$out/$file.body \
    timeout 900 openroad -no_init -no_splash -threads 4 -exit scripts/handoff_sdc.tcl > $log 2>&1 ||
    fail "writing $file, see $log"
  grep -q "^handoff_sdc: wrote" $log || fail "writing $file, see $log"
  {
    echo "# $level constraints in mode $mode, written by scripts/handoff_sdc.tcl from constraints/$level.sdc"
    echo "# on the routed database at ss; each port budget counts from the register clock pin that was nearest"
    echo "# the mean clock arrival, named by -reference_pin"
    cat $out/$file.body
  } > $out/$file
  rm -f $out/$file.body
  add "$file" "constraints/$level.sdc" "$run" "$verdict"
}
for mode in func shift; do
  write_sdc mpx_macropixel $mode $partition/final.odb $partition_run/parasitics/ss_100C_1v60.spef "${cells[ss]}" \
    $partition_run "$partition_verdict"
  write_sdc mocoa_mpx $mode $top/final.odb $top_run/parasitics/ss_100C_1v60.spef \
    "${cells[ss]} $sram_lib $partition/mpx_macropixel_ss.lib" $top_run "$top_verdict"
done

# Flat timing reports of all four contexts
say "collecting the flat timing reports"
found=0
for file in $flat/summary.txt $flat/*.rpt $flat/*.tsv; do
  [ -f "$file" ] || continue
  take "$file" flat_timing/$(basename "$file") $flat "$flat_verdict"
  found=$((found + 1))
done
for corner in ss ff; do
  for mode in func shift; do
    for shift in "" _-0.3 _+0.3; do
      [ -s $flat/${corner}_$mode$shift.rpt ] || fail "missing flat timing report ${corner}_$mode$shift.rpt"
    done
  done
done

# Budget tables by mode, against the clean run's flat timing at ss and its minimum figures at ff
# A group that does not cover its figure, a pass-through group under its rule, or a minimum that the top does not
# honour fails the hand-off once the rest of the set is written, so that the tables show every group.
budget_failures=""
for mode in func shift; do
  file=budgets/mpx_macropixel_budgets_$mode.tsv
  python3 scripts/handoff_budgets.py $mode constraints/mpx_macropixel_budgets.tsv \
    $out/mpx_macropixel/mpx_macropixel_$mode.sdc $out/mocoa_mpx/mocoa_mpx_$mode.sdc $flat/ss_${mode}_budgets.tsv \
    $flat/ff_${mode}_minimum.tsv $out/$file || budget_failures="$budget_failures $mode"
  [ -s "$out/$file" ] || fail "budget table $mode was not written"
  add "$file" "constraints/mpx_macropixel_budgets.tsv $flat/ss_${mode}_budgets.tsv $flat/ff_${mode}_minimum.tsv" $flat \
    "$flat_verdict"
done

# Clock insertion at the top's clock ports
for corner in ss ff; do
  file=mocoa_mpx/mocoa_mpx_clocks_$corner.tsv log=$out/logs/clocks_$corner.log
  slews=mocoa_mpx/mocoa_mpx_clock_slews_$corner.tsv
  say "measuring the clock insertion and transitions at $corner"
  env CLOCK_LIB=${cells[$corner]} CLOCK_SRAM_LIB=$sram_lib CLOCK_TOP_NETLIST=$top_run/layout/final.v \
    CLOCK_PARTITION_NETLIST=$partition_run/layout/final.v \
    CLOCK_TOP_SPEF=$top_run/parasitics/${extracted[$corner]}.spef \
    CLOCK_PARTITION_SPEF=$partition_run/parasitics/${extracted[$corner]}.spef CLOCK_SDC=constraints/mocoa_mpx.sdc \
    CLOCK_CORNER=$corner CLOCK_OUT=$out/$file CLOCK_SLEW_OUT=$out/$slews \
    timeout 900 sta -no_init -exit scripts/clock_insertion.tcl > $log 2>&1 ||
    fail "clock insertion at $corner, see $log"
  grep -q "^clock_insertion: wrote $out/$file" $log || fail "clock insertion at $corner, see $log"
  grep -q "^clock_insertion: wrote $out/$slews" $log || fail "clock transitions at $corner, see $log"
  add "$file" "$top_run $partition_run" $top_run "$top_verdict"
  add "$slews" "$top_run $partition_run" $top_run "$top_verdict"
done

rows=$(grep -vc '^#' $manifest)
say "$rows files in $out, listed in $manifest"
[ -z "$budget_failures" ] || fail "budget table of mode$budget_failures: a group is not covered, is under its rule or has a minimum that the top does not honour"
