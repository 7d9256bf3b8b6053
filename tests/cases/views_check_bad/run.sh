#!/bin/bash
# View check on bad inputs
#
# Each case compares a bad copy of the partition's ss view with the routed netlist's figures and must fail for its
# stated reason:
#   moved_setup    the rising setup of cfg_req 0.3 ns later
#   renamed_port   pin shot_gate renamed shot_gate_n
#   unparsed_line  one pin statement without its parentheses
#   missing_view   a view that does not exist
# The same comparison on the unmodified view must find the moved arc within tolerance and shot_gate in place.
# The netlist figures of an earlier 'make views-check' are reused when they are newer than the netlist and SPEF,
# and measured afresh otherwise.
set -u
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/views_check_bad
out=build/views_check/bad
view=build/handoff/mpx_macropixel/mpx_macropixel_ss.lib
figures=build/views_check/figures/mpx_macropixel_ss.tsv
mkdir -p "$out/figures" || exit 1
[ -s "$view" ] || { echo "views_check_bad: FAIL missing $view"; exit 1; }

# Take or measure the netlist figures
reuse=1
for source in build/handoff/mpx_macropixel/mpx_macropixel.v build/handoff/mpx_macropixel/mpx_macropixel_ss.spef \
    scripts/views_check.tcl; do
  [ -s "$figures" ] && [ "$figures" -nt "$source" ] || reuse=0
done
if [ $reuse = 1 ]; then
  echo "views_check_bad: reusing $figures"
  cp "$figures" "$out/figures/mpx_macropixel_ss.tsv" || exit 1
else
  echo "views_check_bad: measuring the partition's netlist at ss"
  VIEWS_CHECK_OUT=$out VIEWS_CHECK_LEVELS=mpx_macropixel VIEWS_CHECK_CORNERS=ss scripts/views_check.sh \
    > "$out/measure.log" 2>&1
  [ -s "$out/figures/mpx_macropixel_ss.tsv" ] || { echo "views_check_bad: FAIL no figures, see $out/measure.log"; exit 1; }
fi

# Make the bad views
for name in moved_setup renamed_port unparsed_line; do
  python3 $cases/bad_view.py $name "$view" "$out/$name.lib" || { echo "views_check_bad: FAIL cannot make $name"; exit 1; }
done
moved=$(python3 $cases/bad_view.py moved_setup "$view" /dev/null | grep -o 'to [-0-9.]*' | cut -d' ' -f2)

caught=0
missed=0
run_case() {
  local name=$1 lib=$2 status
  shift 2
  echo "views_check_bad: case $name"
  env VIEWS_CHECK_OUT="$out/$name" VIEWS_CHECK_LEVELS=mpx_macropixel VIEWS_CHECK_CORNERS=ss VIEWS_CHECK_REUSE=1 \
    VIEWS_CHECK_LIB_mpx_macropixel_ss="$lib" bash -c "mkdir -p $out/$name/figures && \
    cp $out/figures/mpx_macropixel_ss.tsv $out/$name/figures/ && scripts/views_check.sh" > "$out/$name.log" 2>&1
  status=$?
  local expected
  for expected in "$@"; do
    if [ $status -eq 0 ] || ! grep -q -F -- "$expected" "$out/$name.log" "$out/$name/report.txt" 2> /dev/null; then
      echo "views_check_bad: case $name MISSED \"$expected\" (exit $status), see $out/$name.log"
      missed=$((missed + 1))
      return
    fi
    echo "views_check_bad: case $name named: $(grep -h -m1 -F -- "$expected" "$out/$name/report.txt" "$out/$name.log" \
      2> /dev/null | head -n 1 | sed 's/^ *//')"
  done
  caught=$((caught + 1))
}

# Compare the unmodified view first, where the arc to be moved must agree and shot_gate must match
echo "views_check_bad: baseline on the unmodified view"
mkdir -p "$out/baseline/figures" && cp "$out/figures/mpx_macropixel_ss.tsv" "$out/baseline/figures/" || exit 1
VIEWS_CHECK_OUT="$out/baseline" VIEWS_CHECK_LEVELS=mpx_macropixel VIEWS_CHECK_CORNERS=ss VIEWS_CHECK_REUSE=1 \
  scripts/views_check.sh > "$out/baseline.log" 2>&1
baseline=$(awk -F'\t' '$3 == "setup" && $4 == "cfg_req" && $6 == "rise" {print $7, $8, $11}' \
  "$out/baseline/mpx_macropixel_ss.tsv" 2> /dev/null)
case "$baseline" in
  *" ok") echo "views_check_bad: baseline setup cfg_req rise agrees (view, netlist, verdict: $baseline)" ;;
  *) echo "views_check_bad: FAIL the baseline setup cfg_req rise does not agree ($baseline), see $out/baseline.log"
     exit 1 ;;
esac
if grep -q "port shot_gate" "$out/baseline/report.txt"; then
  echo "views_check_bad: FAIL the baseline already names port shot_gate"
  exit 1
fi

run_case moved_setup "$out/moved_setup.lib" "setup cfg_req clk_core rise: view $(printf '%.3f' "$moved") ns"
run_case renamed_port "$out/renamed_port.lib" "port shot_gate: LEF input, Liberty missing" \
  "port shot_gate_n: LEF missing, Liberty input"
run_case unparsed_line "$out/unparsed_line.lib" "cannot read statement 'pin'"
run_case missing_view "$out/missing.lib" "FAIL missing $out/missing.lib"
echo "views_check_bad: $caught cases failed as expected, $missed missed"
[ $missed -eq 0 ]
