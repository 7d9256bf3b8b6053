#!/bin/bash
# Budget table cases
set -u
cd "$(dirname "$0")" || exit 1
work=../../../build/handoff_budgets_bad
rm -rf "$work"
mkdir -p "$work" || exit 1
script=../../../scripts/handoff_budgets.py
failed=0

# Run one case and compare its outcome
case_run() {
  local name=$1 want=$2 says=$3
  shift 3
  if python3 $script func "$@" "$work/$name.tsv" > "$work/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" != "$want" ] || ! grep -q -- "$says" "$work/$name.log"; then
    echo "handoff_budgets case $name: expected $want with '$says', got $got:"
    sed 's/^/    /' "$work/$name.log"
    failed=$((failed + 1))
  else
    echo "handoff_budgets case $name: $got, as expected"
  fi
}

# Write the bad inputs
sed 's/^set_input_delay 7.0000\(.*bin_in\[1\]\)/set_input_delay 6.5000\1/' good.sdc > "$work/changed.sdc"
grep -v 'event_valid' flat.tsv > "$work/no_event.tsv"
sed 's/^set_output_delay 7.0000 -clock/set_output_delay 7.0000 -clock_fall -clock/; s/-max -add_delay/-max  -add_delay/' good.sdc | sed 's/\[get_ports {event_valid}\]$/[get_ports event_valid]/' > "$work/unparsed.sdc"
sed 's/^\(event\toutput\t\)4.937/\17.125/' flat.tsv > "$work/uncovered.tsv"
sed 's/^\(front_end\tinput\t5.895\tu_mpx3\/bin_in\[1\]\t\)0.363/\10.763/' flat.tsv > "$work/long_wire.tsv"
sed 's/^\(event\toutput\t4.937\tu_mpx2\/event_valid\t\)-\t-\t-/\10.400\tevent_out\tu_mpx2\/event_valid/' flat.tsv > "$work/unmarked.tsv"
sed 's/^\(front_end\tinput\t\)-0.019/\1-0.120/' minimum.tsv > "$work/early_front_end.tsv"
grep -v '^event' minimum.tsv > "$work/no_event_minimum.tsv"

case_run good pass "every group covers" table.tsv good.sdc top.sdc flat.tsv minimum.tsv
case_run changed_budget fail "bin_in\[1\] has input max delay 6.5" table.tsv "$work/changed.sdc" top.sdc flat.tsv minimum.tsv
case_run missing_figure fail "no figure for event output" table.tsv good.sdc top.sdc "$work/no_event.tsv" minimum.tsv
case_run unparsed_line fail "unparsed line" table.tsv "$work/unparsed.sdc" top.sdc flat.tsv minimum.tsv
case_run missing_sdc fail "cannot read" table.tsv "$work/none.sdc" top.sdc flat.tsv minimum.tsv
case_run missing_top_sdc fail "cannot read" table.tsv good.sdc "$work/none.sdc" flat.tsv minimum.tsv
case_run uncovered fail "flat timing 7.125 ns at u_mpx2/event_valid exceeds the budget 7.0 ns" table.tsv good.sdc top.sdc "$work/uncovered.tsv" minimum.tsv
case_run pass_through_rule fail "below the pass-through rule" table.tsv good.sdc top.sdc "$work/long_wire.tsv" minimum.tsv
case_run unhonoured_minimum fail "minimum -0.35 ns is not honoured" table.tsv good.sdc top.sdc flat.tsv \
  "$work/early_front_end.tsv"
case_run missing_minimum_figure fail "no figure for event output" table.tsv good.sdc top.sdc flat.tsv \
  "$work/no_event_minimum.tsv"
case_run unmarked_pass_through fail "not marked pass-through" table.tsv good.sdc top.sdc "$work/unmarked.tsv" minimum.tsv

if ((failed)); then
  echo "handoff_budgets cases: $failed failed"
  exit 1
fi
echo "handoff_budgets cases: all passed"
