#!/bin/bash
# Show that the worst path summary fails on a truncated report and on a missing one
set -u
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/worst_paths_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Run the summary on one partition report tree and expect a failure naming the cause
expect_fail() {
  local label=$1 pattern=$2 partition=$3
  local output
  if output=$(python3 scripts/worst_paths.py --partition-timing "$partition" --top-timing "$work/top" \
      --handoff "$work/handoff" --scratch "$work/scratch" 2>&1); then
    echo "worst_paths_bad: $label passed, but must fail"
    status=1
  elif ! grep -q "$pattern" <<< "$output"; then
    echo "worst_paths_bad: $label failed without '$pattern':"
    echo "$output"
    status=1
  else
    echo "worst_paths_bad: $label fails as it must: $(tail -1 <<< "$output")"
  fi
}

# Cut the setup report after a whole line, then inside a line
mkdir -p "$work/cut_line/func/ss_100C_1v60" "$work/cut_inside/func/ss_100C_1v60" "$work/absent"
cp $cases/truncated_setup.rpt "$work/cut_line/func/ss_100C_1v60/setup.rpt"
head -c 2440 $cases/truncated_setup.rpt > "$work/cut_inside/func/ss_100C_1v60/setup.rpt"

expect_fail "report cut after a line" "is cut short, no arrival" "$work/cut_line"
expect_fail "report cut inside a line" "cannot parse line" "$work/cut_inside"
expect_fail "missing report" "missing report" "$work/absent"
exit $status
