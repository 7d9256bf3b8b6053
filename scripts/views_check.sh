#!/bin/bash
# Hand-off view check
set -u
cd "$(dirname "$0")/.." || exit 1
handoff=build/handoff
out=${VIEWS_CHECK_OUT:-build/views_check}
levels=${VIEWS_CHECK_LEVELS:-mpx_macropixel mocoa_mpx}
corners=${VIEWS_CHECK_CORNERS:-ss tt ff}
lib_dir=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib
declare -A cells=([ss]=$lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib [tt]=$lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
  [ff]=$lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib)
sram_lib=build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
timeout_s=1800
start=$(date +%s)

fail() {
  echo "views_check: FAIL $*"
  echo "views_check: FAIL $*" > "$out/verdict.txt" 2> /dev/null
  exit 1
}

# Check the tools and inputs
mkdir -p "$out/figures" "$out/logs" || { echo "views_check: FAIL cannot make $out"; exit 1; }
rm -f "$out/verdict.txt"
for tool in sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
# Name a level's Liberty view at a corner, another one by VIEWS_CHECK_LIB_<level>_<corner>
# The partition's view also times the top's netlist.
view_lib() {
  local name=VIEWS_CHECK_LIB_$1_$2
  echo "${!name:-$handoff/$1/$1_$2.lib}"
}
for level in $levels; do
  for corner in $corners; do
    [ -n "${cells[$corner]:-}" ] || fail "unknown corner $corner"
    for file in "${cells[$corner]}" "$handoff/$level/$level.lef" "$(view_lib "$level" "$corner")" \
        "$handoff/$level/$level.v" "$handoff/$level/${level}_$corner.spef" "constraints/$level.sdc"; do
      [ -s "$file" ] || fail "missing $file"
    done
  done
done
[ -s $sram_lib ] || fail "missing $sram_lib"
echo "views_check: mode ${VIEWS_CHECK_MODE:-flow}, levels $levels, corners $corners, results in $out"

# Time one netlist at one corner
# VIEWS_CHECK_MODE names the sign-off mode; unset, the SDC takes the flow's mode, in which the views are written.
measure() {
  local level=$1 corner=$2 libs=${cells[$2]} log=$out/logs/${1}_$2.log
  if [ "$level" = mocoa_mpx ]; then
    libs="$libs $sram_lib $(view_lib mpx_macropixel "$corner")"
  fi
  env ${VIEWS_CHECK_MODE:+SIGNOFF_MODE=$VIEWS_CHECK_MODE} VIEWS_LEVEL=$level VIEWS_CORNER=$corner VIEWS_LIBS="$libs" \
    VIEWS_NETLIST=$handoff/$level/$level.v VIEWS_SPEF=$handoff/$level/${level}_$corner.spef \
    VIEWS_SDC=constraints/$level.sdc VIEWS_OUT=$out/figures/${level}_$corner.tsv \
    timeout $timeout_s sta -no_init -threads 4 -exit scripts/views_check.tcl > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "views_check: FAIL $level $corner timed out after $timeout_s s" | tee -a "$log"
  elif [ $status -ne 0 ] || ! grep -q "^views_check: $level $corner wrote" "$log"; then
    echo "views_check: FAIL $level $corner netlist timing stopped (exit $status), see $log" | tee -a "$log"
    status=1
  else
    echo "views_check: $level $corner netlist timed in $(( $(date +%s) - start )) s"
  fi
  return $status
}

# Time the netlists, three corners at once
# VIEWS_CHECK_REUSE=1 compares again on the figures of an earlier run.
failed=""
if [ "${VIEWS_CHECK_REUSE:-0}" != 1 ]; then
  for level in $levels; do
    pids=()
    names=()
    for corner in $corners; do
      rm -f "$out/figures/${level}_$corner.tsv"
      measure "$level" "$corner" &
      pids+=($!)
      names+=("$level $corner")
      while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n
      done
    done
    for index in "${!pids[@]}"; do
      wait "${pids[$index]}" || failed="$failed, ${names[$index]} timing"
    done
  done
fi

# Compare the views with the figures
cat > "$out/report.txt" << EOF
Hand-off views against their routed netlists, mode ${VIEWS_CHECK_MODE:-flow}, from scripts/views_check.sh

Each level's routed netlist is timed by OpenSTA on sign-off's SPEF of the corner. The constraints are
constraints/<level>.sdc read as before the clock tree, so that each port budget counts from its clock rather than
from a register clock pin, which a Liberty view does not have. Every figure is a difference of arrivals, so the
budgets drop out. The boundary is the SDC's: buf_4 on every input and 0.020 pF on every output. Each driver's own
delay is taken off, since a view counts from its pins, and its slew is kept.

Setup and hold are the data delay from the pin to a register, less the capture clock's latency from the clock
pin, plus the register's check, worst over the registers, with the SDC's derates and without the clock
uncertainty, which the parent sets itself. The view's clock to output is read at 0.020 pF. Its delay arcs and
clock insertion are scaled by the parent's 5% cell derate (late for the maximum, early for the minimum), which
the parent does not apply to the view's checks. At the top, a partition's insertion is its clock pin's arrival
plus the insertion that its view gives.

An arc agrees within 20 ps plus 2% of the netlist's figure. The views are written on sign-off's SPEF, but a
view's arcs are tables over slew and load that are read here by interpolation, and its clock tree is reduced to
one insertion per edge. Every port and arc on one side only is a disagreement.

EOF
table=$out/views_check.tsv
rm -f "$table"
for level in $levels; do
  for corner in $corners; do
    figures=$out/figures/${level}_$corner.tsv
    if [ ! -s "$figures" ]; then
      echo "views_check: FAIL $level $corner has no netlist figures" | tee -a "$out/report.txt"
      failed="$failed, $level $corner figures"
      continue
    fi
    macros=()
    if [ "$level" = mocoa_mpx ]; then
      macros=(--macro-lib "$(view_lib mpx_macropixel "$corner")")
    fi
    python3 scripts/views_check.py --level "$level" --corner "$corner" --lef "$handoff/$level/$level.lef" \
      --lib "$(view_lib "$level" "$corner")" --netlist "$handoff/$level/$level.v" --figures "$figures" "${macros[@]}" \
      --tsv "$out/${level}_$corner.tsv" --report "$out/${level}_$corner.rpt"
    status=$?
    if [ $status -gt 1 ] || [ ! -s "$out/${level}_$corner.rpt" ]; then
      failed="$failed, $level $corner comparison crashed"
    elif [ $status -ne 0 ]; then
      failed="$failed, $level $corner"
    fi
    cat "$out/${level}_$corner.rpt" >> "$out/report.txt" 2> /dev/null
    if [ -s "$out/${level}_$corner.tsv" ]; then
      if [ -s "$table" ]; then
        tail -n +2 "$out/${level}_$corner.tsv" >> "$table"
      else
        cp "$out/${level}_$corner.tsv" "$table"
      fi
    fi
  done
done

# Give the verdict
elapsed=$(( $(date +%s) - start ))
if [ -n "$failed" ]; then
  verdict="views_check: FAIL in ${failed#, } ($elapsed s); see $out/report.txt"
else
  verdict="views_check: PASS, every view agrees with its netlist at $corners ($elapsed s)"
fi
echo "$verdict" | tee "$out/verdict.txt"
echo "$verdict" >> "$out/report.txt"
[ -z "$failed" ]
