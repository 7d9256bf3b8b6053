#!/bin/bash
# Collect one level's hand-off views into build/handoff/LEVEL, with a manifest of their sources and checksums
#
# Usage: handoff.sh mpx_macropixel|mocoa_mpx
# GDS, abstract LEF, Liberty at ss, tt and ff, the final netlist, the SPEF that sign-off extracted at each corner,
# and the SDC (one file; SIGNOFF_MODE selects func or shift). Every view must exist: a missing one fails.
set -u
cd "$(dirname "$0")/.." || exit 1
level=${1:-}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

case $level in
  mpx_macropixel)
    build=build/mpx_macropixel
    signoff=build/signoff/mpx_macropixel
    views=("$build/final.gds:$level.gds" "$build/mpx_macropixel.lef:$level.lef"
      "$build/mpx_macropixel_ss.lib:${level}_ss.lib" "$build/mpx_macropixel_tt.lib:${level}_tt.lib"
      "$build/mpx_macropixel_ff.lib:${level}_ff.lib" "$build/final.v:$level.v"
      "constraints/mpx_macropixel.sdc:$level.sdc")
    ;;
  mocoa_mpx)
    build=build/mocoa_mpx
    signoff=build/mocoa_mpx/signoff
    views=("$build/final.gds:$level.gds" "$build/views/handoff/mocoa_mpx.lef:$level.lef"
      "$build/views/handoff/mocoa_mpx_ss.lib:${level}_ss.lib" "$build/views/handoff/mocoa_mpx_tt.lib:${level}_tt.lib"
      "$build/views/handoff/mocoa_mpx_ff.lib:${level}_ff.lib" "$signoff/layout/final.v:$level.v"
      "constraints/mocoa_mpx.sdc:$level.sdc")
    ;;
  *)
    fail "usage: handoff.sh mpx_macropixel|mocoa_mpx"
    ;;
esac
[ -f "$signoff/report.json" ] || fail "no whole sign-off run in $signoff"
for corner in $corners; do
  views+=("$signoff/parasitics/$corner.spef:${level}_${corner%%_*}.spef")
done

out=build/handoff/$level
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
manifest=$out/MANIFEST.txt
{
  echo "# $level hand-off views, collected by scripts/handoff.sh at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
  echo "# view, source, sha256"
} > "$manifest"
for entry in "${views[@]}"; do
  source=${entry%%:*}
  name=${entry##*:}
  [ -s "$source" ] || fail "missing $source"
  cp "$source" "$out/$name" || fail "cannot copy $source"
  echo "$name $source $(sha256sum "$out/$name" | cut -d' ' -f1)" >> "$manifest"
done
echo "handoff: $level: ${#views[@]} views in $out"
