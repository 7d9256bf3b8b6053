#!/bin/bash
# Flat timing of mocoa_mpx over its four partitions
#
# For each level, takes the netlist and parasitics of a sign-off run when one is at least as new as the level's
# newest stage database; else writes the netlist from that database and, on a routed one, extracts its wires with
# OpenRCX's nominal rules, or estimates them from global routes or placement. Then times the linked design in sta,
# one session for each corner and mode, with scripts/flat_timing.tcl, and judges what those sessions wrote: every
# slack must be positive, and every section of every report present. A missing tool or file, an unknown message,
# a crash or a time-out fails.
#
# Usage: flat_timing.sh
# Settings (environment):
#   FLAT_OUT                    output folder, build/flat
#   FLAT_CORNERS, FLAT_MODES    ss ff, func shift
#   FLAT_SHIFTS                 partition clock moves in ns, 0 -0.3 0.3
#   FLAT_TOP_NETLIST, FLAT_TOP_SPEF_SS, FLAT_TOP_SPEF_FF                  take the top's files as given
#   FLAT_PARTITION_NETLIST, FLAT_PARTITION_SPEF_SS, FLAT_PARTITION_SPEF_FF  the same for the partition
#   FLAT_PREPARE_ONLY           stop once the inputs are chosen and listed in FLAT_OUT/inputs.env
set -u
cd "$(dirname "$0")/.." || exit 1
out=${FLAT_OUT:-build/flat}
corners=${FLAT_CORNERS:-ss ff}
modes=${FLAT_MODES:-func shift}
shifts=${FLAT_SHIFTS:-0 -0.3 0.3}
session_limit=${FLAT_TIME_LIMIT:-3600}
sdc=constraints/mocoa_mpx.sdc
sram_lib=build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
start=$(date +%s)

fail() {
  echo "flat_timing: FAIL $*"
  exit 1
}

say() {
  echo "flat_timing: [$(( $(date +%s) - start )) s] $*"
}

# Check the tools and inputs
for tool in sta openroad timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
declare -A lib=([ss]=$lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib [ff]=$lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib)
rules=$FLOW_HOME/platforms/sky130hd/rcx_patterns.rules
for file in "${lib[ss]}" "${lib[ff]}" "$sdc" "$sram_lib" "$rules" scripts/flat_timing.tcl; do
  [ -f "$file" ] || fail "missing file $file"
done
for corner in $corners; do
  [ -n "${lib[$corner]:-}" ] || fail "unknown corner $corner"
done
mkdir -p "$out" || fail "cannot make $out"

# Newest stage database of a level, the stages that follow one another
newest_stage() {
  local level=$1 stages=$2 stage newest=""
  for stage in $stages; do
    [ -f "build/$level/$stage.odb" ] || continue
    if [ -z "$newest" ] || [ "build/$level/$stage.odb" -nt "$newest" ]; then
      newest=build/$level/$stage.odb
    fi
  done
  echo "$newest"
}

# Sign-off run of a level with a netlist and both corners' parasitics, newer than the database
signoff_run() {
  local level=$1 database=$2 dir
  for dir in build/signoff/$level build/$level/signoff*; do
    [ -f "$dir/layout/final.v" ] || continue
    ls "$dir"/parasitics/ss*.spef > /dev/null 2>&1 || continue
    ls "$dir"/parasitics/ff*.spef > /dev/null 2>&1 || continue
    if [ -n "$database" ] && [ "$database" -nt "$dir/layout/final.v" ]; then
      echo "flat_timing: $dir is older than $database, not used" >&2
      continue
    fi
    echo "$dir"
    return
  done
}

# Pick one level's netlist and parasitics: sets netlist, spef_ss, spef_ff, note, stage
prepare_level() {
  local level=$1 stages=$2 prefix=$3
  local given_netlist given_ss given_ff database run log status source
  eval "given_netlist=\${FLAT_${prefix}_NETLIST:-}; given_ss=\${FLAT_${prefix}_SPEF_SS:-}; given_ff=\${FLAT_${prefix}_SPEF_FF:-}"

  # Take files as given
  if [ -n "$given_netlist" ]; then
    netlist=$given_netlist spef_ss=$given_ss spef_ff=$given_ff
    note="as given: ${given_ss:-no SPEF}"
    stage="given"
    [ -n "$given_ss" ] && [ -n "$given_ff" ] || fail "$level: a given netlist needs FLAT_${prefix}_SPEF_SS and _FF"
    return
  fi

  database=$(newest_stage "$level" "$stages")
  run=$(signoff_run "$level" "$database")
  if [ -n "$run" ]; then
    netlist=$run/layout/final.v
    spef_ss=$(ls "$run"/parasitics/ss*.spef | head -1)
    spef_ff=$(ls "$run"/parasitics/ff*.spef | head -1)
    note="extracted by sign-off ($run), max RC at ss and min RC at ff"
    stage="sign-off $run"
    return
  fi
  [ -n "$database" ] || fail "$level: no stage database among $stages and no sign-off run"
  stage=$(basename "$database" .odb)
  netlist=$out/$level.v
  spef_ss=$out/$level.spef
  spef_ff=$out/$level.spef

  # Write the netlist and parasitics once for each database
  if [ "$netlist" -nt "$database" ] && [ "$spef_ss" -nt "$database" ] && [ -f "$spef_ss.source" ]; then
    say "$level: $netlist and $spef_ss are newer than $database, kept"
  else
    rm -f "$netlist" "$spef_ss" "$spef_ss.source"
    log=$out/export_$level.log
    say "$level: writing the netlist and parasitics of $database"
    timeout "$session_limit" env FLAT_STEP=export FLAT_DB="$database" FLAT_NETLIST="$netlist" FLAT_SPEF="$spef_ss" \
FLAT_LIB="${lib[ss]}" FLAT_EXTRA_LIBS="$sram_lib" FLAT_RULES="$rules" \
      openroad -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || { tail -20 "$log"; fail "$level: export of $database exited with $status, see $log"; }
    grep -q "^flat_timing: wrote $spef_ss" "$log" || fail "$level: export wrote no parasitics, see $log"
  fi
  source=$(cat "$spef_ss.source")
  case $source in
    extracted*) note="$source from $stage.odb, the same wires at ss and ff" ;;
    *) note="estimate: $source of $stage.odb, the same wires at ss and ff" ;;
  esac
}

prepare_level mpx_macropixel "stitch cts grt route final" PARTITION
partition_netlist=$netlist partition_ss=$spef_ss partition_ff=$spef_ff partition_note=$note partition_stage=$stage
say "partition: $partition_stage, $partition_netlist, parasitics $partition_note"
prepare_level mocoa_mpx "place cts grt route final" TOP
top_netlist=$netlist top_ss=$spef_ss top_ff=$spef_ff top_note=$note top_stage=$stage
say "top: $top_stage, $top_netlist, parasitics $top_note"

# Record the chosen inputs, which the bad cases start from
cat > "$out/inputs.env" << EOF
FLAT_TOP_NETLIST=$top_netlist
FLAT_TOP_SPEF_SS=$top_ss
FLAT_TOP_SPEF_FF=$top_ff
FLAT_PARTITION_NETLIST=$partition_netlist
FLAT_PARTITION_SPEF_SS=$partition_ss
FLAT_PARTITION_SPEF_FF=$partition_ff
EOF
if [ -n "${FLAT_PREPARE_ONLY:-}" ]; then
  say "inputs listed in $out/inputs.env"
  exit 0
fi
rm -f "$out"/*.rpt "$out"/*.tsv "$out"/summary.txt

# Time each corner and mode in its own session, four at a time
declare -A pids
for corner in $corners; do
  for mode in $modes; do
    name=${corner}_$mode
    if [ "$corner" = ss ]; then
      top_spef=$top_ss partition_spef=$partition_ss
    else
      top_spef=$top_ff partition_spef=$partition_ff
    fi
    say "$name: starting sta"
    timeout "$session_limit" env FLAT_STEP=time FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_OUT="$out" \
      FLAT_SHIFTS="$shifts" FLAT_TOP_NETLIST="$top_netlist" FLAT_PARTITION_NETLIST="$partition_netlist" \
      FLAT_TOP_SPEF="$top_spef" FLAT_PARTITION_SPEF="$partition_spef" FLAT_LIB="${lib[$corner]}" \
      FLAT_SRAM_LIB="$sram_lib" FLAT_SDC="$sdc" \
      FLAT_PARASITICS_NOTE="top: $top_note; partition: $partition_note" \
      FLAT_STAGES="top $top_stage, partition $partition_stage" \
      sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1 &
    pids[$name]=$!
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      sleep 5
    done
  done
done

# Wait for every session and read its log
failures=0
for name in "${!pids[@]}"; do
  wait "${pids[$name]}"
  status=$?
  log=$out/$name.log
  if [ $status -ne 0 ]; then
    grep "FAIL\|Error" "$log" | head -5
    echo "flat_timing: FAIL $name: sta exited with $status, see $log"
    failures=$((failures + 1))
    continue
  fi
  grep -q "^flat_timing: $name: done" "$log" || { echo "flat_timing: FAIL $name: no end marker in $log"; failures=$((failures + 1)); }
  line=$(grep -m1 -E "^(Error|Warning)|FAIL" "$log")
  if [ -n "$line" ]; then
    echo "flat_timing: FAIL $name: unexpected message: $line"
    failures=$((failures + 1))
  fi
  say "$name: finished"
done

# Require every result of every session, and judge it
summary=$out/summary.txt
{
  echo "Flat timing of mocoa_mpx, worst slack in ns (setup/hold); arrival: margin of the partition's register mean"
  echo "offset within 0.300 ns of the top registers' mean"
  echo "top: $top_stage; parasitics $top_note"
  echo "partition: $partition_stage; parasitics $partition_note"
  echo
  printf "%-6s %-6s %-6s %-7s %-15s %-15s %-15s %-15s %-8s\n" corner mode shift context into out inside event arrival
} > "$summary"
for corner in $corners; do
  for mode in $modes; do
    tsv=$out/${corner}_$mode.tsv
    [ -f "$tsv" ] || { echo "flat_timing: FAIL ${corner}_$mode wrote no results"; failures=$((failures + 1)); continue; }
    for shift in $shifts; do
      label=$(awk -v s="$shift" 'BEGIN { if (s == 0) print "0"; else printf "%+.1f", s }')
      for n in 0 1 2 3; do
        row=$(printf "%-6s %-6s %-6s %-7s" "$corner" "$mode" "$label" "u_mpx$n")
        for section in into out inside event; do
          cell=""
          for check in setup hold; do
            value=$(awk -F'\t' -v s="$label" -v c="u_mpx$n" -v x="$section" -v k="$check" \
              '$3 == s && $4 == c && $5 == x && $6 == k { print $7 }' "$tsv")
            [ -n "$value" ] || value=missing
            cell="$cell${cell:+/}$value"
          done
          row="$row $(printf "%-15s" "$cell")"
        done
        if [ "$label" = 0 ]; then
          value=$(awk -F'\t' -v c="u_mpx$n" '$3 == "0" && $4 == c && $5 == "arrival" { print $7 }' "$tsv")
          row="$row ${value:-missing}"
        else
          row="$row -"
        fi
        echo "$row" >> "$summary"
      done
    done
    # Count failed and missing results
    bad=$(awk -F'\t' '$8 != "pass"' "$tsv" | wc -l)
    if [ "$bad" -gt 0 ]; then
      awk -F'\t' '$8 != "pass" { printf "flat_timing: FAIL %s %s shift %s %s %s %s: %s %s\n", $1, $2, $3, $4, $5, $6, $7, $9 }' "$tsv" | head -40
      failures=$((failures + bad))
    fi
  done
done
grep -q missing "$summary" && failures=$((failures + $(grep -o missing "$summary" | wc -l)))
echo >> "$summary"
cat "$summary"
if [ "$failures" -gt 0 ]; then
  echo "flat_timing: FAIL, $failures failed or missing results in $(( $(date +%s) - start )) s" | tee -a "$summary"
  exit 1
fi
echo "flat_timing: PASS in $(( $(date +%s) - start )) s" | tee -a "$summary"
