#!/bin/bash
# Show that the IR drop sum fails on a top over its share and a sum over 3%, and on a run without the figure
set -u
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/ir_sum_bad
status=0
expect_fail() {
  local label=$1 pattern=$2
  shift 2
  local output
  if output=$(python3 scripts/ir_sum.py "$@" 2>&1); then
    echo "ir_sum_bad: $label passed, but must fail"
    status=1
  elif ! grep -q "$pattern" <<< "$output"; then
    echo "ir_sum_bad: $label failed without '$pattern':"
    echo "$output"
    status=1
  else
    echo "ir_sum_bad: $label fails as it must: $(tail -1 <<< "$output")"
  fi
}
expect_fail "sum of 3.1%" "sum 3.1000% over 3.0%" $cases/partition.json $cases/top.json
expect_fail "no figure" "no ir_drop_pct figure" $cases/partition.json $cases/missing.json
expect_fail "no report" "missing sign-off report" $cases/partition.json $cases/absent.json
exit $status
