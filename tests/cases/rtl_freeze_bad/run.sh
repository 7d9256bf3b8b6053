#!/bin/bash
# Show that the freeze check fails on a changed file, a file left out of the manifest, and a missing manifest
set -u
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/rtl_freeze_bad
status=0
for entry in "changed.sha256:changed since the freeze" "extra.sha256:files not in the frozen RTL" \
    "absent.sha256:missing $cases/absent.sha256"; do
  file=${entry%%:*}
  pattern=${entry#*:}
  if output=$(scripts/rtl_freeze.sh $cases/$file 2>&1); then
    echo "rtl_freeze_bad: $file passed, but must fail"
    status=1
  elif ! grep -q "$pattern" <<< "$output"; then
    echo "rtl_freeze_bad: $file failed without '$pattern': $output"
    status=1
  else
    echo "rtl_freeze_bad: $file fails as it must"
  fi
done
exit $status
