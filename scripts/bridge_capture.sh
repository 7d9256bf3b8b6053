#!/bin/bash
# Bridge reset-capture check
set -u
cd "$(dirname "$0")/.." || exit 1
build=build/bridge_capture
cases=tests/cases/bridge_capture_bad
testbench=tests/bridge_capture/bridge_capture_tb.sv
sram_model=tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
synth_netlist=build/mocoa_mpx/synth.v
final_netlist=${BRIDGE_CAPTURE_FINAL:-build/mocoa_mpx/signoff/layout/final.v}
final_database=build/mocoa_mpx/final.odb
run_limit=60
end_pattern='^bridge_capture_tb: end of run, [0-9]+ cases, [0-9]+ failed, [0-9]+ hung transfers$'
pass_marker='bridge_capture_tb: end of run, 5 cases, 0 failed, 0 hung transfers'
vcd=0
mode=levels
case_name=""
levels=()

fail() {
  echo "bridge_capture: FAIL $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) levels+=(rtl); shift ;;
    --synth) levels+=(synth); shift ;;
    --final) levels+=(final); shift ;;
    --bad) mode=bad; case_name=${2:-}; shift 2 || shift ;;
    --cases) mode=cases; shift ;;
    --vcd) vcd=1; shift ;;
    *) fail "unknown option $1 (take --rtl, --synth, --final, --bad NAME, --cases, --vcd)" ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(rtl synth final)

# Check the tools and inputs
check_inputs() {
  local tool file
  for tool in iverilog vvp timeout jq; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
  done
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$testbench" "$sram_model" designs/mpx_macropixel.json; do
    [ -f "$file" ] || fail "missing file $file"
  done
  ls rtl/*.sv > /dev/null 2>&1 || fail "no RTL in rtl/"
  mapfile -t partition_rtl < <(jq -r '.files[]' designs/mpx_macropixel.json)
  [ ${#partition_rtl[@]} -gt 0 ] || fail "no partition RTL in designs/mpx_macropixel.json"
  for file in "${partition_rtl[@]}"; do
    [ -f "$file" ] || fail "missing partition file $file"
  done
  echo "bridge_capture: $(iverilog -V 2>&1 | head -1)"
}

# Write the forces for an RTL folder
write_rtl_forces() {
  local rtl=$1 file=$2
  grep -q 'u_core_reset_sync' "$rtl/mocoa_mpx.sv" || fail "$rtl has no u_core_reset_sync"
  grep -q 'meta' "$rtl/mpx_sync.sv" || fail "$rtl/mpx_sync.sv has no meta flop"
  {
    echo "\`define CAPTURE_LEVEL \"RTL of $rtl\""
    echo '`define CORE_CAPTURE_NAME "u_core_reset_sync.meta and .q"'
    echo '`define CORE_CAPTURE_TAKE force dut.u_core_reset_sync.meta = 1'"'"'b1; force dut.u_core_reset_sync.q = 1'"'"'b1;'
    echo '`define CORE_CAPTURE_FREE release dut.u_core_reset_sync.meta; release dut.u_core_reset_sync.q;'

    # Hold the core half's own capture of the bus reset, where there is one
    if grep -q 'fabric_stretch' "$rtl/mpx_bridge_core.sv"; then
      echo '`define BUS_CAPTURE_NAME "u_bridge.u_core.fabric_stretch"'
      echo '`define BUS_CAPTURE_HOLD force dut.u_bridge.u_core.fabric_stretch = 2'"'"'b11;'
      echo '`define BUS_CAPTURE_FREE release dut.u_bridge.u_core.fabric_stretch;'
      bus_capture=u_bridge.u_core.fabric_stretch
    else
      echo '`define BUS_CAPTURE_NAME "none, the core domain has no capture of ahb_hresetn"'
      echo '`define BUS_CAPTURE_HOLD'
      echo '`define BUS_CAPTURE_FREE'
      bus_capture=none
    fi
  } > "$file"

  # Refuse a core half that reads the bus reset in a way not known here
  if [ "$bus_capture" = none ] && grep -q 'ahb_hresetn' "$rtl/mpx_bridge_core.sv"; then
    fail "$rtl/mpx_bridge_core.sv reads ahb_hresetn without fabric_stretch, a capture this check cannot hold"
  fi
  echo "bridge_capture: RTL forces: u_core_reset_sync.meta and .q, bus capture in the core domain: $bus_capture"
}

# List the flops of a netlist whose names begin with a register's name, as "cell name" lines.
# Tie cells that the flow adds take the flop's name with a suffix, so only flop cells count.
netlist_flops() {
  local netlist=$1 register=$2
  awk -v register="$register" '
    $1 ~ /^sky130_fd_sc_hd__(s|e|se)?df/ && NF >= 2 {
      name = $2
      sub(/^\\/, "", name)
      sub(/\($/, "", name)
      if (index(name, register) == 1) {
        rest = substr(name, length(register) + 1)
        if (rest == "" || rest ~ /^[$[]/ || rest ~ /^_reg/) print $1, $2
      }
    }' "$netlist"
}

# Internal net behind the asynchronous pin of a kit flop
control_net() {
  case $1 in
    sky130_fd_sc_hd__dfstp_*|sky130_fd_sc_hd__dfsbp_*|sky130_fd_sc_hd__sdfstp_*|sky130_fd_sc_hd__sdfsbp_*) echo SET ;;
    sky130_fd_sc_hd__dfrtp_*|sky130_fd_sc_hd__dfrbp_*|sky130_fd_sc_hd__dfrtn_*|sky130_fd_sc_hd__sdfrtp_*|\
    sky130_fd_sc_hd__sdfrbp_*|sky130_fd_sc_hd__sdfrtn_*) echo RESET ;;
    *) echo "" ;;
  esac
}

# Write the forces for a netlist, from its flops' names and cells
write_netlist_forces() {
  local netlist=$1 level=$2 rtl=$3 file=$4
  local register count cell name net path take="" free="" hold="" release="" core_names="" bus_names=""
  local line

  # Core reset synchronizer: set each flop through its own asynchronous control
  for register in u_core_reset_sync.meta u_core_reset_sync.q; do
    count=$(netlist_flops "$netlist" "$register" | wc -l)
    [ "$count" -eq 1 ] || fail "$level netlist: expected one flop named $register, found $count"
    read -r cell name < <(netlist_flops "$netlist" "$register")
    net=$(control_net "$cell")
    [ -n "$net" ] || fail "$level netlist: $name is a $cell, a cell without a single asynchronous set or reset"
    path="dut.${name} .$net"
    take+="force $path = 1'b1; "
    free+="release $path; "
    core_names+="${core_names:+ and }${name#\\} ($cell, $net)"
    echo "bridge_capture: $level: core synchronizer flop ${name#\\}, $cell, forcing $net"
  done

  # Core half's own capture of the bus reset, held out of the pulse where the RTL has one
  count=$(netlist_flops "$netlist" u_bridge.u_core.fabric_stretch | wc -l)
  if grep -q 'fabric_stretch' "$rtl/mpx_bridge_core.sv"; then
    [ "$count" -eq 2 ] || fail "$level netlist: expected two flops named u_bridge.u_core.fabric_stretch, found $count"
    while read -r cell name; do
      net=$(control_net "$cell")
      [ -n "$net" ] || fail "$level netlist: $name is a $cell, a cell without a single asynchronous set or reset"
      path="dut.${name} .$net"
      hold+="force $path = 1'b0; "
      release+="release $path; "
      bus_names+="${bus_names:+ and }${name#\\} ($cell, $net)"
      echo "bridge_capture: $level: bus capture flop ${name#\\}, $cell, holding $net"
    done < <(netlist_flops "$netlist" u_bridge.u_core.fabric_stretch)
  else
    [ "$count" -eq 0 ] || fail "$level netlist: has $count fabric_stretch flops that $rtl does not have"
    bus_names="none, the core domain has no capture of ahb_hresetn"
    echo "bridge_capture: $level: no bus capture in the core domain"
  fi

  # Strings take the names without their escape
  {
    echo "\`define CAPTURE_LEVEL \"$level netlist $netlist\""
    echo "\`define CORE_CAPTURE_NAME \"${core_names//\\/}\""
    echo "\`define CORE_CAPTURE_TAKE $take"
    echo "\`define CORE_CAPTURE_FREE $free"
    echo "\`define BUS_CAPTURE_NAME \"${bus_names//\\/}\""
    echo "\`define BUS_CAPTURE_HOLD $hold"
    echo "\`define BUS_CAPTURE_FREE $release"
  } > "$file"
}

# Build and run the bench on one level
run_level() {
  local level=$1
  shift
  local work=$build/$level
  local log line status failed
  local arguments=()

  # Compile
  echo "bridge_capture: building $level"
  log=$work/build.log
  iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#0 -s bridge_capture_tb -I "$work" \
    -o "$work/bridge_capture.vvp" "$testbench" "$@" "$sram_model" \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    cat "$log"
    fail "build of $level exited with $status: $(grep -m1 -i 'error' "$log")"
  fi

  # Allow only the known sensitivity notes, in their wording of Icarus 12 and 13
  line=$(grep -v -E ': sorry: constant selects in always_\* processes are not (fully supported \(the process will be sensitive to all bits in |currently supported \(all bits will be included\)\.$)' "$log" | grep -m1 .)
  [ -z "$line" ] || fail "unexpected compiler message in $level: $line"
  echo "bridge_capture: built $level, $(wc -l < "$log") sensitivity notes"

  # Simulate
  echo "bridge_capture: running $level"
  [ $vcd -eq 1 ] && arguments+=("+vcd=$work/run.vcd")
  log=$work/run.log
  timeout "$run_limit" vvp -n "$work/bridge_capture.vvp" "${arguments[@]}" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  [ $status -ne 124 ] || fail "$level run timed out after $run_limit s"
  [ $status -eq 0 ] || fail "$level run exited with $status"

  # Read every line of the log
  line=$(grep -v -E '^bridge_capture_tb: |^VCD info: |bridge_capture_tb\.sv:[0-9]+: \$finish called at [0-9]+ \(1ps\)$' "$log" | grep -m1 .)
  [ -z "$line" ] || fail "unexpected line in the $level run: $line"
  line=$(grep -m1 '^bridge_capture_tb: stopped' "$log")
  [ -z "$line" ] || fail "$level run: ${line#bridge_capture_tb: }"
  [ "$(grep -c -E "$end_pattern" "$log")" -eq 1 ] || fail "$level run did not reach its end marker"
  if ! grep -q -x "$pass_marker" "$log"; then
    failed=$(sed -n 's/^bridge_capture_tb: case \([a-z_]*\): FAIL.*/\1/p' "$log" | tr '\n' ' ')
    fail "$level run: cases failed: ${failed% }"
  fi
  grep -q '^bridge_capture_tb: FAIL' "$log" && fail "$level run reports a failure under a passing end marker"
  echo "bridge_capture: $level PASS"
}

# Check by content that the top was synthesized from the RTL in rtl/
check_synth_record() {
  local record=build/mocoa_mpx/synth.sha256 file
  [ -f "$record" ] || fail "missing $record, the record of the RTL that $synth_netlist was made from"
  [ -f "$synth_netlist" ] || fail "missing synth netlist $synth_netlist"
  [ "$record" -nt "$synth_netlist" ] && fail "$synth_netlist is older than its input record $record"
  for file in rtl/*.sv; do
    grep -q -F -x "$(sha256sum "$file")" "$record" || fail "$synth_netlist was not made from the current $file"
  done
}

# Check one level of the design in rtl/
check_level() {
  local level=$1 netlist
  mkdir -p "$build/$level" || fail "cannot make $build/$level"
  case $level in
    rtl)
      write_rtl_forces rtl "$build/rtl/capture_force.svh"
      run_level rtl rtl/*.sv
      ;;
    synth|final)
      netlist=$synth_netlist
      [ "$level" = final ] && netlist=$final_netlist
      [ -f "$netlist" ] || fail "missing $level netlist $netlist"
      check_synth_record
      if [ "$level" = final ] && [ -f "$final_database" ] && [ "$final_database" -nt "$netlist" ]; then
        fail "final netlist $netlist is older than $final_database"
      fi
      echo "bridge_capture: $level netlist $netlist"
      write_netlist_forces "$netlist" "$level" rtl "$build/$level/capture_force.svh"
      run_level "$level" "$netlist" "${partition_rtl[@]}"
      ;;
  esac
}

# Copy the RTL and apply one bad case
prepare_case() {
  local name=$1
  local patch_file=$cases/$name.patch
  local work=$build/bad_$name
  [ -f "$patch_file" ] || fail "no bad case $patch_file"
  command -v patch > /dev/null || fail "missing tool patch"
  rm -rf "$work"
  mkdir -p "$work/rtl" || fail "cannot make $work/rtl"
  cp rtl/*.sv "$work/rtl/"
  echo "bridge_capture: applying $patch_file"
  patch -p1 --quiet --no-backup-if-mismatch -d "$work" < "$patch_file" \
    || fail "bad case $name does not apply to rtl/"
  write_rtl_forces "$work/rtl" "$work/capture_force.svh"
}

check_inputs
case $mode in
  levels)
    for level in "${levels[@]}"; do
      check_level "$level"
    done
    echo "bridge_capture: PASS ${levels[*]}"
    ;;
  bad)
    [ -n "$case_name" ] || fail "--bad needs a case name from $cases"
    prepare_case "$case_name"
    run_level "bad_$case_name" "$build/bad_$case_name"/rtl/*.sv
    ;;
  cases)
    caught=0
    missed=0
    shopt -s nullglob
    patches=("$cases"/*.patch)
    [ ${#patches[@]} -gt 0 ] || fail "no bad cases in $cases"
    for patch_file in "${patches[@]}"; do
      name=$(basename "$patch_file" .patch)
      mapfile -t expected < <(sed -n 's/^expect: //p' "$patch_file")
      [ ${#expected[@]} -gt 0 ] || fail "bad case $name states no expected failure"
      echo "bridge_capture: case $name, expecting ${#expected[@]} failures"
      mkdir -p "$build"
      (prepare_case "$name" && run_level "bad_$name" "$build/bad_$name"/rtl/*.sv) 2>&1 | tee "$build/case_$name.log"
      result=$(tail -1 "$build/case_$name.log")
      missing=""
      for pattern in "${expected[@]}"; do
        grep -q -E "^bridge_capture_tb: $pattern" "$build/case_$name.log" || missing+=" [$pattern]"
      done
      if [[ $result == "bridge_capture: FAIL bad_$name run: cases failed: "* && -z $missing ]]; then
        echo "bridge_capture: case $name failed as expected: ${result#bridge_capture: FAIL }"
        caught=$((caught + 1))
      else
        echo "bridge_capture: case $name MISSED: $result${missing:+, no line for$missing}"
        missed=$((missed + 1))
      fi
    done
    echo "bridge_capture: cases $caught failed as expected, $missed missed"
    [ $missed -eq 0 ]
    ;;
esac
