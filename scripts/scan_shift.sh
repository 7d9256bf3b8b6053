#!/bin/bash
# Scan shift simulation of both levels
#
# Writes each level's netlist from its newest stitched stage database (scripts/scan_shift.tcl), builds
# tests/scan/scan_shift_tb.sv around it in Icarus Verilog with the kit's functional cell models, and shifts a
# known stream through every chain with scan_en and test_mode high: each chain must be as long as its
# scan_chains.txt lists and pass the stream intact. The top is simulated flat, over the partition's netlist. A
# missing tool or file, an unknown message, a crash or a time-out fails.
#
# Usage: scan_shift.sh [partition] [top]        both levels when none is named
# Settings (environment):
#   SCAN_OUT                        output folder, build/scan
#   SCAN_PARTITION_DB, SCAN_TOP_DB  take these databases in place of the newest stages
#   SCAN_EDIT                       an openroad script run on each database before its netlist is written
set -u
cd "$(dirname "$0")/.." || exit 1
out=${SCAN_OUT:-build/scan}
edit=${SCAN_EDIT:-}
compile_limit=1200
run_limit=1800
testbench=tests/scan/scan_shift_tb.sv
sram_model=tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
partition_chains=build/mpx_macropixel/scan_chains.txt
top_chains=build/mocoa_mpx/scan_chains.txt
start=$(date +%s)
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(partition top)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

say() {
  echo "scan_shift: [$(( $(date +%s) - start )) s] $*"
}

# Check the tools and inputs
for tool in iverilog vvp openroad timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$testbench" "$sram_model" scripts/scan_shift.tcl \
  $partition_chains ${edit:+"$edit"}; do
  [ -f "$file" ] || fail "missing file $file"
done
for level in "${levels[@]}"; do
  case $level in
    partition) ;;
    top) [ -f "$top_chains" ] || fail "missing file $top_chains" ;;
    *) fail "unknown level $level" ;;
  esac
done
mkdir -p "$out" || fail "cannot make $out"
say "$(iverilog -V 2>&1 | head -1)"

# Newest stage database of a level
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

# Write a level's netlist from its database, once for each database unless an edit is given
export_netlist() {
  local level=$1 database=$2 netlist=$3 log status
  [ -f "$database" ] || fail "$level: missing database $database"
  if [ -z "$edit" ] && [ "$netlist" -nt "$database" ]; then
    say "$level: $netlist is newer than $database, kept"
    return
  fi
  rm -f "$netlist"
  log=$out/export_$level.log
  say "$level: writing $netlist from $database${edit:+ after $edit}"
  timeout "$compile_limit" env SCAN_DB="$database" SCAN_NETLIST="$netlist" SCAN_EDIT="$edit" \
    openroad -no_init -no_splash -threads 2 -exit scripts/scan_shift.tcl > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || { tail -20 "$log"; fail "$level: export exited with $status, see $log"; }
  [ -s "$netlist" ] || fail "$level: no netlist written, see $log"
  grep -q "^scan_shift: wrote $netlist" "$log" || fail "$level: no end marker in $log"
}

# Chain lengths of a chain file: one line "chain length" each, a partition's chains expanded from its own file
chain_lengths() {
  local file=$1
  awk -v partition="$partition_chains" '
    BEGIN {
      while ((getline line < partition) > 0) {
        if (line ~ /^#/ || line ~ /^chain/) continue
        split(line, field, " ")
        inner[field[1]]++
      }
    }
    /^#/ || /^chain/ { next }
    NF != 3 { printf "unparsed line %d: %s\n", NR, $0; bad = 1; exit }
    $3 ~ /\/scan_in\[[0-9]+\]\.\.scan_out\[[0-9]+\]$/ {
      match($3, /scan_in\[[0-9]+\]/)
      bit = substr($3, RSTART + 8, RLENGTH - 9)
      if (!(bit in inner)) { printf "no partition chain %s\n", bit; bad = 1; exit }
      length_of[$1] += inner[bit]
      next
    }
    { length_of[$1]++ }
    END {
      if (bad) exit 1
      for (chain in length_of) print chain, length_of[chain]
    }' "$file" | sort -n
}

# Build and run the bench on one level
simulate() {
  local level=$1 chain_file=$2 log line status name
  shift 2
  local sources=("$@")
  local work=$out/$level
  local arguments=() defines=()
  mkdir -p "$work" || fail "cannot make $work"
  [ "$level" = top ] && defines+=(-DSCAN_TOP)

  # Read the chain lengths
  local lengths
  lengths=$(chain_lengths "$chain_file") || fail "$level: $chain_file: $lengths"
  local count
  count=$(echo "$lengths" | grep -c .)
  while read -r chain length; do
    arguments+=("+length$chain=$length")
  done <<< "$lengths"
  say "$level: $count chains in $chain_file, lengths $(echo "$lengths" | awk '{printf "%s%s", sep, $2; sep=" "}')"

  # Compile
  log=$work/build.log
  say "$level: compiling ${sources[*]}"
  timeout "$compile_limit" iverilog -g2012 -DFUNCTIONAL "-DUNIT_DELAY=#1" "${defines[@]}" -s scan_shift_tb \
    -o "$work/scan_shift.vvp" "$testbench" "${sources[@]}" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" > "$log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "$level: compile timed out after $compile_limit s"
  [ $status -eq 0 ] || { head -20 "$log"; fail "$level: compile exited with $status, see $log"; }
  line=$(grep -v -E ': warning: Some design elements have no explicit time unit and/or$|:        : This causes them to use the default time unit and precision$|:        : precision of ' "$log" | grep -m1 .)
  [ -z "$line" ] || fail "$level: unexpected compiler message: $line"

  # Simulate
  log=$work/run.log
  say "$level: shifting"
  timeout "$run_limit" vvp -n "$work/scan_shift.vvp" "${arguments[@]}" > "$log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "$level: simulation timed out after $run_limit s"
  [ $status -eq 0 ] || { tail -20 "$log"; fail "$level: simulation exited with $status"; }
  grep -E '^scan_shift_tb: (chain|ERROR)' "$log"
  line=$(grep -v -E '^scan_shift_tb: |scan_shift_tb\.sv:[0-9]+: \$finish called at [0-9]+ \(1ps\)$' "$log" | grep -m1 .)
  [ -z "$line" ] || fail "$level: unexpected line in the simulation: $line"
  grep -q '^scan_shift_tb: ERROR' "$log" && { echo "scan_shift: FAIL $level"; return 1; }
  grep -q -x 'scan_shift_tb: end, PASS' "$log" || fail "$level: no end marker in $log"
  [ "$(grep -c '^scan_shift_tb: chain .* intact$' "$log")" -eq "$count" ] || fail "$level: not every chain reported"
  say "$level: shifted through every chain in $(( $(date +%s) - start )) s"
  echo "scan_shift: PASS $level"
}

# Run each level
failures=0
partition_db=${SCAN_PARTITION_DB:-$(newest_stage mpx_macropixel "stitch cts grt route final")}
[ -n "$partition_db" ] || fail "partition: no stitched stage database"
partition_netlist=$out/mpx_macropixel.v
export_netlist partition "$partition_db" "$partition_netlist"
for level in "${levels[@]}"; do
  case $level in
    partition)
      say "partition: $partition_db"
      simulate partition "$partition_chains" "$partition_netlist" || failures=$((failures + 1))
      ;;
    top)
      top_db=${SCAN_TOP_DB:-$(newest_stage mocoa_mpx "place cts grt route final")}
      [ -n "$top_db" ] || fail "top: no stitched stage database"
      say "top: $top_db over partition $partition_db"
      export_netlist top "$top_db" "$out/mocoa_mpx.v"
      simulate top "$top_chains" "$out/mocoa_mpx.v" "$partition_netlist" "$sram_model" || failures=$((failures + 1))
      ;;
  esac
done
if [ $failures -gt 0 ]; then
  echo "scan_shift: FAIL, $failures of ${#levels[@]} levels in $(( $(date +%s) - start )) s"
  exit 1
fi
echo "scan_shift: PASS, ${levels[*]} in $(( $(date +%s) - start )) s"
