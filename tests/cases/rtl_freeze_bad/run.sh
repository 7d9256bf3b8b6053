#!/bin/bash
# Show that the freeze check fails on a changed file, a file left out of the manifest, and a missing manifest
set -u
cd "$(dirname "$0")/../../.." || exit 1
manifest=runs/rtl-freeze.sha256
[ -s "$manifest" ] || { echo "rtl_freeze_bad: missing $manifest"; exit 1; }
cases=$(mktemp -d)
trap 'rm -rf "$cases"' EXIT

# Derive the bad manifests from the frozen one: one checksum changed, one file left out
awk '!/^#/ && !done {c = substr($1, 1, 1); $1 = (c == "0" ? "1" : "0") substr($1, 2); $0 = $1 "  " $2; done = 1} {print}' \
  "$manifest" > "$cases/changed.sha256"
awk '!/^#/ && !done {done = 1; next} {print}' "$manifest" > "$cases/extra.sha256"
if cmp -s "$manifest" "$cases/changed.sha256" || cmp -s "$manifest" "$cases/extra.sha256"; then
  echo "rtl_freeze_bad: could not derive the bad manifests from $manifest"
  exit 1
fi

status=0
for entry in "changed.sha256:changed since the freeze" "extra.sha256:files not in the frozen RTL" \
    "absent.sha256:missing $cases/absent.sha256"; do
  file=${entry%%:*}
  pattern=${entry#*:}
  if output=$(scripts/rtl_freeze.sh "$cases/$file" 2>&1); then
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
