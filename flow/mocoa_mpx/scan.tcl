# mocoa_mpx scan chains

# Chains by clock domain, first scan port of each
set core_chains {16 17 18}
set fabric_chain 19

proc db_inst {sta_inst} {
  return [sta::sta_to_db_inst $sta_inst]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc flops_of {clock} {
  set flops {}
  foreach sta_inst [all_registers -clock $clock -edge_triggered -cells] {
    set inst [db_inst $sta_inst]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![is_scan_flop $inst]} {
      fail "register [$inst getName] on $clock is no scan flop"
    }
    lappend flops $inst
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flop whose D pin alone loads a net, else NULL
proc sole_d_load {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set loads [input_pins $net]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  return [expr {[is_scan_flop $inst] ? $inst : "NULL"}]
}

# Flop that drives a net through Q, else NULL
proc q_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [is_scan_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Group each synchronizer with the stages before and after it, in data order, so that no stage but the last
# feeds anything beyond the next flop and no chain ends on a first stage.
proc synchronizer_groups {flops} {
  set members [dict create]
  foreach inst $flops {
    dict set members [$inst getName] 1
  }
  set groups {}
  set grouped [dict create]
  foreach inst $flops {
    if {![string match *_sync.meta* [$inst getName]] || [dict exists $grouped [$inst getName]]} continue
    set group [list $inst]
    set next [sole_d_load [[$inst findITerm Q] getNet]]
    if {$next eq "NULL" || ![dict exists $members [$next getName]]} {
      fail "synchronizer stage [$inst getName] feeds no single second stage in its domain"
    }
    lappend group $next
    set before [q_driver [[$inst findITerm D] getNet]]
    while {$before ne "NULL" && [dict exists $members [$before getName]] &&
           [sole_d_load [[$before findITerm Q] getNet]] eq [lindex $group 0]} {
      set group [linsert $group 0 $before]
      set before [q_driver [[$before findITerm D] getNet]]
    }
    foreach member $group {
      dict set grouped [$member getName] 1
    }
    lappend groups $group
  }
  foreach inst $flops {
    if {![dict exists $grouped [$inst getName]]} {
      lappend groups [list $inst]
    }
  }
  return $groups
}

# Order groups by nearest neighbour from a start point
proc order_groups {groups start} {
  set left $groups
  set ordered {}
  lassign $start x y
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach group $left {
      lassign [inst_center [lindex $group 0]] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set group [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $group
    lassign [inst_center [lindex $group end]] x y
  }
  return $ordered
}

proc group_size {groups} {
  return [tcl::mathop::+ 0 {*}[lmap group $groups {llength $group}]]
}

# Input buffer at a scan-in pin, whose output net feeds the chain
proc scan_in_net {bit} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  set port_net [$bterm getNet]
  if {[llength [$port_net getITerms]] == 1} {
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    return [[$buffer findITerm X] getNet]
  }
  if {[llength [$port_net getITerms]] != 0} {
    fail "scan_in\[$bit\] already has loads"
  }
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master port_buffer_scan_in_$bit]
  set net [odb::dbNet_create $block port_net_scan_in_$bit]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  lassign [bterm_center $bterm] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + [dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Input pin of the buffer that drives a scan-out port
proc scan_out_pin {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$bit\]"] getNet]
  set driver [q_or_buffer_driver $net]
  if {$driver eq "NULL"} {
    fail "scan_out\[$bit\] has no buffer"
  }
  return [$driver findITerm A]
}

proc q_or_buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL" &&
        [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Move a pin to a net, removing a tie cell that is then unused
proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL" || [$old getName] eq [$net getName]} return
  set rest [$old getITerms]
  if {[llength $rest] == 1 && [[[[lindex $rest 0] getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set tie [[lindex $rest 0] getInst]
    set used [lmap pin [$tie getITerms] {expr {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" ? 1 : 0}}]
    if {[tcl::mathop::+ {*}$used] == 1} {
      odb::dbInst_destroy $tie
      set rest {}
    }
  }
  if {[llength $rest] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

proc stitch_chain {bit flops} {
  set net [scan_in_net $bit]
  foreach inst $flops {
    reconnect [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName] has no Q net"
    }
  }
  reconnect [scan_out_pin $bit] $net
}

set block [ord::get_db_block]

# Connect every scan enable to the scan_en port buffer
set scan_en_net [[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm X]
set scan_en_net [$scan_en_net getNet]
set core_flops [flops_of clk_core]
set fabric_flops [flops_of clk_fabric]
foreach inst [concat $core_flops $fabric_flops] {
  reconnect [$inst findITerm SCE] $scan_en_net
}
puts "scan: [llength $core_flops] core and [llength $fabric_flops] fabric scan flops enabled by [$scan_en_net getName]"

# Split the core groups west to east into balanced chains
set core_groups [synchronizer_groups $core_flops]
set fabric_groups [synchronizer_groups $fabric_flops]
set core_groups [lsort -integer -command {apply {{a b} {
  expr {[lindex [inst_center [lindex $a 0]] 0] - [lindex [inst_center [lindex $b 0]] 0]}
}}} $core_groups]
set chain_count [llength $core_chains]
set total [llength $core_flops]
set slices {}
set slice {}
set count 0
foreach group $core_groups {
  lappend slice $group
  incr count [llength $group]
  if {[llength $slices] < $chain_count - 1 && $count >= round(([llength $slices] + 1) * $total / double($chain_count))} {
    lappend slices $slice
    set slice {}
  }
}
lappend slices $slice

# Order each chain from its scan-in pin and stitch it
set chains [dict create]
foreach bit $core_chains groups $slices {
  dict set chains $bit [concat {*}[order_groups $groups [bterm_center [$block findBTerm "scan_in\[$bit\]"]]]]
}
dict set chains $fabric_chain [concat {*}[order_groups $fabric_groups [bterm_center [$block findBTerm "scan_in\[$fabric_chain\]"]]]]
dict for {bit flops} $chains {
  stitch_chain $bit $flops
  puts "scan: chain $bit, [llength $flops] flops, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
}
foreach group [concat $core_groups $fabric_groups] {
  if {[llength $group] > 1} {
    puts "scan: kept in data order: [lmap inst $group {$inst getName}]"
  }
}

# Check the stitched chains
set sizes [lmap bit $core_chains {llength [dict get $chains $bit]}]
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 4} {
  fail "core chains unbalanced: $sizes"
}
dict for {bit flops} $chains {
  set last [lindex $flops end]
  if {[string match *_sync.meta* [$last getName]]} {
    fail "chain $bit ends on synchronizer first stage [$last getName]"
  }
  foreach inst $flops {
    if {[[[$inst findITerm SCE] getNet] getName] ne [$scan_en_net getName]} {
      fail "[$inst getName] is not enabled by scan_en"
    }
  }
}
foreach inst [concat $core_flops $fabric_flops] {
  if {![string match *_sync.meta* [$inst getName]]} continue
  set loads [lmap iterm [input_pins [[$inst findITerm Q] getNet]] {[$iterm getInst] getName}]
  if {[llength [lsort -unique $loads]] != 1} {
    fail "synchronizer first stage [$inst getName] feeds [lsort -unique $loads]"
  }
}

# Follow a net through buffers to its port, towards the driver or the single load
proc port_through_buffers {net direction} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    if {$direction eq "in"} {
      set buffer [q_or_buffer_driver $net]
      if {$buffer eq "NULL"} break
      set net [[$buffer findITerm A] getNet]
    } else {
      set loads [input_pins $net]
      if {[llength $loads] != 1 || ![regexp {__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
  }
  return ""
}

# Check that each partition chain passes from its port to its port through buffers alone
for {set m 0} {$m < 4} {incr m} {
  set partition [$block findInst u_mpx$m]
  for {set c 0} {$c < 4} {incr c} {
    set bit [expr {4 * $m + $c}]
    if {[port_through_buffers [[$partition findITerm "scan_in\[$c\]"] getNet] in] ne "scan_in\[$bit\]"} {
      fail "scan_in\[$bit\] does not reach u_mpx$m/scan_in\[$c\]"
    }
    if {[port_through_buffers [[$partition findITerm "scan_out\[$c\]"] getNet] out] ne "scan_out\[$bit\]"} {
      fail "u_mpx$m/scan_out\[$c\] does not reach scan_out\[$bit\]"
    }
    dict set chains $bit [list $partition]
  }
}
puts "scan: 16 partition chains pass from scan_in\[15:0\] to scan_out\[15:0\]"

# Write the chain order
set out [open $::env(OUT)/scan_chains.txt w]
puts $out "chain position instance"
foreach bit [lsort -integer [dict keys $chains]] {
  set position 0
  foreach inst [dict get $chains $bit] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      set name "$name/scan_in\[[expr {$bit % 4}]\]..scan_out\[[expr {$bit % 4}]\]"
    }
    puts $out "$bit $position $name"
    incr position
  }
}
close $out
puts "scan: chain order in $::env(OUT)/scan_chains.txt"
