#!/bin/bash
# Check that the RTL is the frozen RTL: every file under rtl/ and only those, with the checksums that
# runs/rtl-freeze.sha256 records. After a change that the freeze record allows (runs/rtl-freeze.rst), write
# the manifest again with --write.
#
# Usage: rtl_freeze.sh [--write] [MANIFEST]
set -u
cd "$(dirname "$0")/.." || exit 1
write=0
if [ "${1:-}" = "--write" ]; then
  write=1
  shift
fi
manifest=${1:-runs/rtl-freeze.sha256}

fail() {
  echo "rtl_freeze: FAIL $*"
  exit 1
}

command -v sha256sum > /dev/null || fail "missing tool sha256sum"
files=$(find rtl -type f | LC_ALL=C sort)
[ -n "$files" ] || fail "no RTL under rtl/"
if [ $write = 1 ]; then
  {
    echo "# Frozen RTL, written by scripts/rtl_freeze.sh --write"
    sha256sum $files
  } > "$manifest" || fail "cannot write $manifest"
  echo "rtl_freeze: wrote $manifest for $(wc -w <<< "$files") files"
  exit 0
fi
[ -f "$manifest" ] || fail "missing $manifest"
listed=$(grep -v '^#' "$manifest" | awk 'NF == 2 {print $2}' | LC_ALL=C sort)
[ "$(grep -v '^#' "$manifest" | grep -c .)" = "$(wc -l <<< "$listed")" ] || fail "unparsed line in $manifest"
extra=$(comm -13 <(echo "$listed") <(echo "$files"))
missing=$(comm -23 <(echo "$listed") <(echo "$files"))
[ -z "$extra" ] || fail "files not in the frozen RTL: $extra"
[ -z "$missing" ] || fail "frozen files missing: $missing"
changed=$(grep -v '^#' "$manifest" | sha256sum --quiet -c - 2>&1) || fail "changed since the freeze: $changed"
echo "rtl_freeze: the $(wc -l <<< "$listed") files under rtl/ are the frozen RTL"
