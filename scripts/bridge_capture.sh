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
case_count=6

# Read the listed misses
misses=tests/bridge_capture/misses.txt
[ -f "$misses" ] || { echo "bridge_capture: FAIL missing $misses"; exit 1; }
if grep -v '^#' "$misses" | grep -q -v -P '^[a-z_]+\t\^bridge_capture_tb: FAIL '; then
  echo "bridge_capture: FAIL unparsed line in $misses"
  exit 1
fi
listed=$(grep -v '^#' "$misses" | cut -f1 | LC_ALL=C sort | tr '\n' ' ')
listed=${listed% }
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

# Name the module of the core reset synchronizer and its port on rst_core_n, as "module port"
sync_instance() {
  sed 's://.*$::' "$1" | tr '\n' ' ' | awk '
    {
      if (!match($0, /[ \t]u_core_reset_sync[ \t]*\(/)) exit
      count = split(substr($0, 1, RSTART), statements, ";")
      statement = statements[count]
      sub(/^[ \t]+/, "", statement)
      split(statement, words, /[ \t#(]+/)
      rest = substr($0, RSTART + RLENGTH)
      rest = substr(rest, 1, index(rest, ");"))
      port = ""
      while (match(rest, /\.[A-Za-z_0-9]+[ \t]*\([ \t]*rst_core_n[ \t]*\)/)) {
        port = substr(rest, RSTART + 1, RLENGTH - 1)
        sub(/[ \t]*\(.*/, "", port)
        rest = substr(rest, RSTART + RLENGTH)
      }
      print words[1], port
    }'
}

# List a module's registers in source order, each with "reset" where its always_ff block has negedge PORT
module_registers() {
  local file=$1 module=$2 port=$3
  awk -v module="$module" -v port="$port" '
    $1 == "module" { name = $2; sub(/[#(].*/, "", name); inside = (name == module); next }
    inside && $1 == "endmodule" { inside = 0 }
    inside && /always_ff/ { sensitivity = $0 }
    inside && $2 == "<=" {
      register = $1
      sub(/\[.*/, "", register)
      if (!(register in seen)) {
        seen[register] = 1
        taken = (sensitivity ~ ("negedge[ \t]+" port "([^A-Za-z_0-9]|$)")) ? "reset" : "clocked"
        print register, taken
      }
    }' "$file"
}

# Write a stage macro as nested conditions on the stage index
stage_select() {
  local macro=$1 text=$2 index
  shift 2
  for ((index = $# - 1; index >= 0; index--)); do
    text="(i) == $index ? ${*:index+1:1} : $text"
  done
  echo "\`define $macro(i) ($text)"
}

# Write a stage macro as a case statement on the stage index
stage_case() {
  local macro=$1 text="" index=0 item
  shift
  for item in "$@"; do
    text+="$index: begin $item end "
    index=$((index + 1))
  done
  echo "\`define $macro(i) case (i) ${text}default: ; endcase"
}

# Write the forces for an RTL folder
write_rtl_forces() {
  local rtl=$1 file=$2
  local module port source register taken stretch_reset
  local all_names="" reached_names="" take="" free="" stage_names=() stage_takes=() stage_frees=() stage_values=()

  # Core reset synchronizer and the stages that rst_core_n sets
  read -r module port < <(sync_instance "$rtl/mocoa_mpx.sv")
  [ -n "${module:-}" ] || fail "$rtl/mocoa_mpx.sv has no instance u_core_reset_sync"
  [ -n "${port:-}" ] || fail "$rtl/mocoa_mpx.sv: u_core_reset_sync has no port on rst_core_n"
  source=$(grep -l -E "^module $module([ #(]|$)" "$rtl"/*.sv | head -1)
  [ -n "$source" ] || fail "$rtl has no module $module for u_core_reset_sync"
  while read -r register taken; do
    all_names+="${all_names:+ and }u_core_reset_sync.$register"
    take+="force dut.u_core_reset_sync.$register = 1'b1; "
    free+="release dut.u_core_reset_sync.$register; "
    [ "$taken" = reset ] || continue
    reached_names+=" u_core_reset_sync.$register"
    stage_names+=("stage_text = \"u_core_reset_sync.$register\";")
    stage_takes+=("force dut.u_core_reset_sync.$register = 1'b1;")
    stage_frees+=("release dut.u_core_reset_sync.$register;")
    stage_values+=("dut.u_core_reset_sync.$register")
  done < <(module_registers "$source" "$module" "$port")
  [ -n "$all_names" ] || fail "$source: $module has no registers"
  [ ${#stage_names[@]} -gt 0 ] || fail "$source: no register of $module is reset by $port, the port on rst_core_n"
  echo "bridge_capture: RTL synchronizer $module in $source, all stages: $all_names"
  echo "bridge_capture: RTL stages set by rst_core_n through $port:${reached_names}"

  # Fabric half's stretcher, which the bench holds out of short pulses
  grep -q -E '^ *logic \[1:0\] core_stretch;' "$rtl/mpx_bridge_fabric.sv" \
    || fail "$rtl/mpx_bridge_fabric.sv has no two-bit core_stretch"
  grep -q -F "core_stretch <= {core_stretch[0], 1'b1};" "$rtl/mpx_bridge_fabric.sv" \
    || fail "$rtl/mpx_bridge_fabric.sv: core_stretch does not shift in ones, as the bench's hold assumes"
  stretch_reset=$(awk '/always_ff/ { sensitivity = $0 } $1 == "core_stretch" && $2 == "<=" { print sensitivity; exit }' \
    "$rtl/mpx_bridge_fabric.sv" | sed -n 's/.*negedge[[:space:]]*\([A-Za-z_0-9]*\).*/\1/p')
  [ -n "$stretch_reset" ] || fail "$rtl/mpx_bridge_fabric.sv: core_stretch has no asynchronous reset"

  {
    echo "\`define CAPTURE_LEVEL \"RTL of $rtl\""
    echo "\`define CORE_CAPTURE_NAME \"$all_names\""
    echo "\`define CORE_CAPTURE_TAKE $take"
    echo "\`define CORE_CAPTURE_FREE $free"
    echo "\`define CORE_STAGES ${#stage_names[@]}"
    stage_case CORE_STAGE_NAME "${stage_names[@]}"
    stage_select CORE_STAGE_VALUE "1'bx" "${stage_values[@]}"
    stage_case CORE_STAGE_TAKE "${stage_takes[@]}"
    stage_case CORE_STAGE_FREE "${stage_frees[@]}"

    # The RTL has no net of the stretcher's own reset, so the bench holds the register itself
    echo '`define STRETCH_NAME "u_bridge.u_fabric.core_stretch (register held, reset '"$stretch_reset"')"'
    echo "\`define STRETCH_RESET_N dut.u_bridge.u_fabric.$stretch_reset"
    echo '`define STRETCH_VALUE dut.u_bridge.u_fabric.core_stretch'
    echo '`define STRETCH_ATTACH'
    echo '`define STRETCH_HOLD stretch_held = dut.u_bridge.u_fabric.core_stretch; force dut.u_bridge.u_fabric.core_stretch = stretch_held;'
    echo '`define STRETCH_CLOCK stretch_held <= {stretch_held[0], 1'"'"'b1};'
    echo '`define STRETCH_TAKE force dut.u_bridge.u_fabric.core_stretch = 2'"'"'b00;'
    echo '`define STRETCH_FREE release dut.u_bridge.u_fabric.core_stretch;'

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
  echo "bridge_capture: RTL stretcher u_bridge.u_fabric.core_stretch on $stretch_reset, bus capture in the core domain: $bus_capture"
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

# List the flops of a netlist whose names begin with an instance path, as "cell name" lines
netlist_flops_in() {
  local netlist=$1 prefix=$2
  awk -v prefix="$prefix" '
    $1 ~ /^sky130_fd_sc_hd__(s|e|se)?df/ && NF >= 2 {
      name = $2
      sub(/^\\/, "", name)
      sub(/\($/, "", name)
      if (index(name, prefix) == 1) print $1, $2
    }' "$netlist"
}

# Write every cell of a netlist as one tab-separated line: cell, name, then PIN=net.
# An assign is written as a buffer, so that it is followed like one.
netlist_cells() {
  awk '
    function emit(statement,   cell, name, rest, pin, net, closing, line) {
      sub(/^[ \t]+/, "", statement)
      cell = statement
      sub(/[ \t].*/, "", cell)
      rest = substr(statement, length(cell) + 1)
      sub(/^[ \t]+/, "", rest)
      name = rest
      if (substr(name, 1, 1) == "\\") sub(/[ \t].*/, "", name)
      else sub(/[ \t(].*/, "", name)
      rest = substr(rest, length(name) + 1)
      line = cell "\t" name
      while (match(rest, /\.[A-Za-z_0-9]+[ \t]*\(/)) {
        pin = substr(rest, RSTART + 1, RLENGTH - 1)
        sub(/[ \t]*\($/, "", pin)
        rest = substr(rest, RSTART + RLENGTH)
        closing = index(rest, ")")
        net = substr(rest, 1, closing - 1)
        gsub(/^[ \t]+|[ \t]+$/, "", net)
        rest = substr(rest, closing + 1)
        line = line "\t" pin "=" net
      }
      print line
    }
    /^[ \t]*assign[ \t]/ {
      statement = $0
      sub(/^[ \t]*assign[ \t]+/, "", statement)
      sub(/;.*/, "", statement)
      split(statement, sides, "=")
      gsub(/^[ \t]+|[ \t]+$/, "", sides[1])
      gsub(/^[ \t]+|[ \t]+$/, "", sides[2])
      print "assign\t-\tX=" sides[1] "\tA=" sides[2]
      next
    }
    !collecting && $1 ~ /^sky130_/ { collecting = 1; statement = "" }
    collecting {
      statement = statement " " $0
      if ($0 ~ /\);[ \t]*$/) {
        emit(statement)
        collecting = 0
      }
    }' "$1"
}

# Follow the asynchronous pin of each named flop back through buffers and inverters.
# Prints "name reached CELLS INVERTERS" where the path ends on the port, else "name not NET".
netlist_trace() {
  local cells=$1 port=$2
  shift 2
  printf '%s\n' "$@" | awk -F '\t' -v port="$port" '
    function pin_net(line, pin,   count, fields, i) {
      count = split(line, fields, "\t")
      for (i = 3; i <= count; i++) if (index(fields[i], pin "=") == 1) return substr(fields[i], length(pin) + 2)
      return ""
    }
    FNR == NR {
      cell = $1
      if (cell == "assign" || cell ~ /^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|probe_p|probec_p)_[0-9]+$/) {
        source[pin_net($0, "X")] = pin_net($0, "A")
        inverting[pin_net($0, "X")] = 0
      } else if (cell ~ /^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$/) {
        source[pin_net($0, "Y")] = pin_net($0, "A")
        inverting[pin_net($0, "Y")] = 1
      }
      line_of[$2] = $0
      next
    }
    {
      flop = $0
      if (!(flop in line_of)) { print flop, "not", "missing"; next }
      net = pin_net(line_of[flop], "SET_B")
      if (net == "") net = pin_net(line_of[flop], "RESET_B")
      inversions = 0
      for (step = 0; step < 100 && net != port && (net in source); step++) {
        inversions += inverting[net]
        net = source[net]
      }
      if (net == port) print flop, "reached", step, inversions
      else print flop, "not", net
    }' "$cells" -
}

# Write the forces for a netlist, from its flops' names and cells
write_netlist_forces() {
  local netlist=$1 level=$2 rtl=$3 file=$4
  local module port source register taken stages=0 count cell name net path take="" free="" hold="" release=""
  local core_names="" bus_names="" stretch_names="" stretch_reset_n="" stretch_value="" attach="" cells state detail
  local path_cells inverters
  local stage_names=() stage_takes=() stage_frees=() stage_values=() flops=() cell_of=()

  # Stages of the synchronizer in the RTL that the netlist was made from
  read -r module port < <(sync_instance "$rtl/mocoa_mpx.sv")
  [ -n "${module:-}" ] && [ -n "${port:-}" ] || fail "$rtl/mocoa_mpx.sv has no u_core_reset_sync on rst_core_n"
  source=$(grep -l -E "^module $module([ #(]|$)" "$rtl"/*.sv | head -1)
  [ -n "$source" ] || fail "$rtl has no module $module for u_core_reset_sync"
  while read -r register taken; do
    stages=$((stages + 1))
  done < <(module_registers "$source" "$module" "$port")
  [ "$stages" -gt 0 ] || fail "$source: $module has no registers"

  # Core reset synchronizer: every flop, set through its own asynchronous control
  count=$(netlist_flops_in "$netlist" u_core_reset_sync. | wc -l)
  [ "$count" -eq "$stages" ] || fail "$level netlist: expected $stages flops in u_core_reset_sync as $module has, found $count"
  while read -r cell name; do
    net=$(control_net "$cell")
    [ -n "$net" ] || fail "$level netlist: $name is a $cell, a cell without a single asynchronous set or reset"
    path="dut.${name} .$net"
    take+="force $path = 1'b1; "
    free+="release $path; "
    core_names+="${core_names:+ and }${name#\\} ($cell, $net)"
    flops+=("$name")
    cell_of+=("$cell")
    echo "bridge_capture: $level: core synchronizer flop ${name#\\}, $cell, forcing $net"
  done < <(netlist_flops_in "$netlist" u_core_reset_sync.)

  # Stages that rst_core_n reaches through buffers and inverters only
  cells=$build/$level/cells.tsv
  netlist_cells "$netlist" > "$cells" || fail "$level netlist: cannot list its cells"
  [ -s "$cells" ] || fail "$level netlist: no cells read from $netlist"
  while read -r name state detail; do
    [ -n "$name" ] || continue
    if [ "$state" != reached ]; then
      echo "bridge_capture: $level: ${name#\\} is not set by rst_core_n directly, its control net is $detail"
      continue
    fi
    for ((count = 0; count < ${#flops[@]}; count++)); do
      [ "${flops[count]}" = "$name" ] && cell=${cell_of[count]}
    done
    net=$(control_net "$cell")
    path="dut.${name} .$net"
    stage_names+=("stage_text = \"${name#\\}\";")
    stage_takes+=("force $path = 1'b1;")
    stage_frees+=("release $path;")
    stage_values+=("dut.${name} .Q")
    read -r path_cells inverters <<< "$detail"
    if [ "$path_cells" -eq 0 ]; then
      echo "bridge_capture: $level: ${name#\\} is set by rst_core_n directly"
    else
      echo "bridge_capture: $level: ${name#\\} is set by rst_core_n through $path_cells buffers and inverters, $inverters of them inverting"
    fi
  done < <(netlist_trace "$cells" rst_core_n "${flops[@]}")
  [ ${#stage_names[@]} -gt 0 ] || fail "$level netlist: no flop of u_core_reset_sync is set by rst_core_n through buffers and inverters"

  # Fabric half's stretcher: its reset net follows the bench's model for the whole run
  count=$(netlist_flops "$netlist" u_bridge.u_fabric.core_stretch | wc -l)
  [ "$count" -eq 2 ] || fail "$level netlist: expected two flops named u_bridge.u_fabric.core_stretch, found $count"
  while read -r cell name; do
    net=$(control_net "$cell")
    [ "$net" = RESET ] || fail "$level netlist: stretcher flop $name is a $cell, not a flop with a single asynchronous reset"
    attach+="force dut.${name} .RESET = stretch_active; "
    stretch_reset_n+="${stretch_reset_n:+ & }dut.${name} .RESET_B"
    stretch_value="dut.${name} .Q${stretch_value:+, }$stretch_value"
    stretch_names+="${stretch_names:+ and }${name#\\} ($cell, RESET)"
    echo "bridge_capture: $level: stretcher flop ${name#\\}, $cell, RESET follows the model"
  done < <(netlist_flops "$netlist" u_bridge.u_fabric.core_stretch | sort -k 2)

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
    echo "\`define CORE_STAGES ${#stage_names[@]}"
    stage_case CORE_STAGE_NAME "${stage_names[@]//\\/}"
    stage_select CORE_STAGE_VALUE "1'bx" "${stage_values[@]}"
    stage_case CORE_STAGE_TAKE "${stage_takes[@]}"
    stage_case CORE_STAGE_FREE "${stage_frees[@]}"
    echo "\`define STRETCH_NAME \"${stretch_names//\\/}\""
    echo "\`define STRETCH_RESET_N ($stretch_reset_n)"
    echo "\`define STRETCH_VALUE {$stretch_value}"
    echo "\`define STRETCH_ATTACH $attach"
    echo '`define STRETCH_HOLD'
    echo '`define STRETCH_CLOCK'
    echo '`define STRETCH_TAKE'
    echo '`define STRETCH_FREE'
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
  failed=$(sed -n 's/^bridge_capture_tb: case \([a-z_]*\): FAIL.*/\1/p' "$log" | LC_ALL=C sort | tr '\n' ' ')
  failed=${failed% }
  if [ "$failed" != "$listed" ]; then
    fail "$level run: cases failed: ${failed:-none}; listed misses: ${listed:-none}"
  fi
  local count=0 name pattern
  while IFS=$'\t' read -r name pattern; do
    grep -q -E "$pattern" "$log" || fail "$level run: listed miss $name failed without its stated line"
    echo "bridge_capture: $level listed miss $name: $(grep -m1 -E "$pattern" "$log" | sed 's/^bridge_capture_tb: //')"
    count=$((count + 1))
  done < <(grep -v '^#' "$misses")
  grep -q -x "bridge_capture_tb: end of run, $case_count cases, $count failed, $count hung transfers" "$log" \
    || fail "$level run: end marker does not match $count listed misses"
  echo "bridge_capture: $level PASS with $count listed misses"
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
      echo "bridge_capture: case $name, expecting ${#expected[@]} lines"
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
