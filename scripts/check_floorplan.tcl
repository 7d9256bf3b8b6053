# Floorplan and scan targets of both levels

set passed 0
set failed 0
set unchecked 0

proc pass {item message} {
  global passed
  incr passed
  puts "PASS $item: $message"
}

proc fail {item message} {
  global failed
  incr failed
  puts "FAIL $item: $message"
}

proc judge {item ok message} {
  if {$ok} {
    pass $item $message
  } else {
    fail $item $message
  }
}

proc not_checked {item message} {
  global unchecked
  incr unchecked
  puts "NOT CHECKED $item: $message"
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc f2 {value} {
  return [format %.2f $value]
}

# Read a database of its own, so that both levels stay open
proc open_block {item path} {
  if {$path eq "" || ![file readable $path]} {
    fail $item "database '$path' not found"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail $item "database '$path' unreadable: $message"
    return ""
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail $item "database '$path' holds no block"
    return ""
  }
  puts "check_floorplan: read $path"
  return [$chip getBlock]
}

# Read one make variable from settings files, the last assignment winning
proc setting {item files name} {
  set value ""
  set found 0
  foreach path $files {
    if {![file readable $path]} {
      fail $item "settings file '$path' not found"
      return ""
    }
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[regexp "^\\s*(?:export\\s+)?$name\\s*(?:\\?|:)?=\\s*(.*?)\\s*$" $line -> assigned]} {
        set value $assigned
        set found 1
      }
    }
    close $handle
  }
  if {!$found} {
    fail $item "$name is not set in [join $files {, }]"
    return ""
  }
  return $value
}

proc master_area {block inst} {
  set master [$inst getMaster]
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Side of the die that a port's pin lies on
proc pin_side {block bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return "none"
  }
  set box [[lindex $bpins 0] getBBox]
  set die [$block getDieArea]
  set distances [list \
    N [expr {[$die yMax] - [$box yMax]}] S [expr {[$box yMin] - [$die yMin]}] \
    W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}]]
  set side none
  set nearest inf
  foreach {face distance} $distances {
    if {$distance < $nearest} {
      set side $face
      set nearest $distance
    }
  }
  if {$nearest > 0} {
    return "inside"
  }
  return $side
}

proc compare_names {a b} {
  set names [list [$a getName] [$b getName]]
  if {[lindex $names 0] eq [lindex $names 1]} {
    return 0
  }
  return [expr {[lsort -dictionary $names] eq $names ? -1 : 1}]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins whose names match a pattern and that lie off the expected sides
proc check_sides {block item rules} {
  set counts [dict create]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $block $bterm]
    set planned 0
    foreach {pattern sides} $rules {
      if {[string match $pattern $name]} {
        dict incr counts "$pattern:$side"
        if {$side ni $sides} {
          lappend wrong "$name on $side"
        }
        set planned 1
        break
      }
    }
    if {!$planned} {
      lappend wrong "$name has no planned side"
    }
  }
  set details [lmap key [lsort [dict keys $counts]] {format "%s %d" $key [dict get $counts $key]}]
  judge $item [expr {[llength $wrong] == 0}] "[join $details {, }][expr {[llength $wrong] ? "; off side: [join [lrange $wrong 0 9] {, }]" : ""}]"
}

# Sequential cells of the kit by kind
proc flop_kind {master} {
  set name [$master getName]
  if {[regexp {__s(e)?df} $name]} {
    return scan
  }
  if {[regexp {__(e)?df} $name]} {
    return plain
  }
  return ""
}

# Follow a net back through buffers to what drives it
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[flop_kind [$inst getMaster]] ne ""} {
      return [list flop [$inst getName]]
    }
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)} $master]} {
      return [list cell $master]
    }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set net [$input getNet]
  }
  return [list none ""]
}

# Every flop a scan flop, and the chains once stitched
proc check_scan {block level expected_chains} {
  set plain {}
  set scan {}
  foreach inst [$block getInsts] {
    switch [flop_kind [$inst getMaster]] {
      plain {lappend plain [$inst getName]}
      scan {lappend scan $inst}
    }
  }
  judge "$level scan flops" [expr {[llength $plain] == 0 && [llength $scan] > 0}] \
    "[llength $scan] scan flops, [llength $plain] plain flops[expr {[llength $plain] ? " ([join [lrange $plain 0 4] {, }])" : ""}]"

  # Map each flop to the flops whose scan input it drives
  set heads {}
  set next [dict create]
  foreach inst $scan {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    lassign [source_of $scan_in] kind name

    # A scan input tied to its own flop's output holds the flop while shifting, not a chain link
    if {$kind eq "flop" && $name eq [$inst getName]} continue
    if {$kind eq "port" && [string match scan_in* $name]} {
      lappend heads $inst
    } elseif {$kind eq "flop"} {
      dict lappend next $name $inst
    }
  }

  if {[llength $heads] == 0 && [dict size $next] == 0} {
    not_checked "$level scan chains" "not stitched: no scan input is driven by a scan port or a flop, so the chain count ($expected_chains expected) is judged only on a stitched database"
    return
  }

  # Walk every chain from its scan port
  set on_chain [dict create]
  set forks 0
  foreach head $heads {
    set inst $head
    while {$inst ne "" && ![dict exists $on_chain [$inst getName]]} {
      dict set on_chain [$inst getName] 1
      set followers [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : {}}]
      if {[llength $followers] > 1} {
        incr forks
      }
      set inst [lindex $followers 0]
    }
  }
  set linked [dict size $on_chain]
  set loose [expr {[llength $scan] - $linked}]
  judge "$level scan chains" [expr {[llength $heads] == $expected_chains && $loose == 0 && $forks == 0}] \
    "[llength $heads] chains of $expected_chains, $linked flops on them, $loose flops off every chain, $forks forks"
}

# Shapes of a routed net as layer, routing level and box
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [odb::dbWirePathShape_layer_get $shape]
      set box [odb::dbWirePathShape_shape_get $shape]
      lappend shapes [list [$layer getName] [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Routing layer setting of a level
proc check_setting_layers {level files limit} {
  set value [setting "$level routing layers" $files MAX_ROUTING_LAYER]
  if {$value ne ""} {
    judge "$level routing layers" [expr {$value eq $limit}] "MAX_ROUTING_LAYER = $value, limit $limit"
  }
}

# Highest signal layer in the database
proc check_wire_layers {block level limit} {
  set tech [[$block getDataBase] getTech]
  set limit_level [[$tech findLayer $limit] getRoutingLevel]
  set highest 0
  set highest_name ""
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 1] > $highest} {
        set highest [lindex $shape 1]
        set highest_name [lindex $shape 0]
      }
    }
  }
  if {$highest == 0} {
    pass "$level signal wires" "no signal routing yet"
  } else {
    judge "$level signal wires" [expr {$highest <= $limit_level}] "highest signal layer $highest_name, limit $limit"
  }
}

# ----------------------------------------------------------------------
# Partition

proc check_partition {block} {
  puts "check_floorplan: partition [$block getName]"
  set die [$block getDieArea]
  set width [um $block [$die dx]]
  set height [um $block [$die dy]]
  set aspect [expr {$height / $width}]
  judge "partition aspect" [expr {abs($aspect - 1.5) <= 0.05}] "[f2 $width] x [f2 $height] um, height/width [format %.3f $aspect], target 1.5 +/- 0.05"

  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  set cell_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    # Count logic only: taps, fill, decap and diodes are not part of the planned utilization
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
    if {[string match *decap* [[$inst getMaster] getName]] || [string match *fill* [[$inst getMaster] getName]]} continue
    set cell_area [expr {$cell_area + [master_area $block $inst]}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge "partition utilization" [expr {abs($utilization - 50.0) <= 5.0 && $unplaced == 0}] \
    "[format %.1f $utilization]% of [format %.0f $core_area] um2 without taps, fill and diodes, target 50% +/- 5, $unplaced unplaced"

  check_sides $block "partition pin sides" {bin_in* N fine_in* N * S}
  set clock [$block findBTerm clk_core]
  if {$clock eq "NULL"} {
    fail "partition clock pin" "no clk_core port"
  } else {
    set offset [um $block [expr {[lindex [pin_center $clock] 0] - ([$die xMin] + [$die xMax]) / 2}]]
    judge "partition clock pin" [expr {[pin_side $block $clock] eq "S" && abs($offset) <= 0.1 * $width}] \
      "clk_core on [pin_side $block $clock], [f2 $offset] um from the middle of the edge"
  }

  check_wire_layers $block partition met4
  check_scan $block partition 4
}

# ----------------------------------------------------------------------
# Top

proc box_text {block box} {
  return [rect_text $block [rect $box]]
}

proc rect_text {block rect} {
  lassign $rect x0 y0 x1 y1
  return "([f2 [um $block $x0]], [f2 [um $block $y0]])-([f2 [um $block $x1]], [f2 [um $block $y1]])"
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}]
}

proc covers {outer inner} {
  return [expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1] && [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free width in front of a macro pin, up to the next macro or the die edge
proc free_width {block pin face obstacles} {
  lassign $pin x0 y0 x1 y1
  set die [rect [$block getDieArea]]
  switch $face {
    N {set free [expr {[lindex $die 3] - $y1}]}
    S {set free [expr {$y0 - [lindex $die 1]}]}
    E {set free [expr {[lindex $die 2] - $x1}]}
    W {set free [expr {$x0 - [lindex $die 0]}]}
  }
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    switch $face {
      N {if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1} {set free [expr {min($free, $oy0 - $y1)}]}}
      S {if {$ox0 < $x1 && $ox1 > $x0 && $oy1 <= $y0} {set free [expr {min($free, $y0 - $oy1)}]}}
      E {if {$oy0 < $y1 && $oy1 > $y0 && $ox0 >= $x1} {set free [expr {min($free, $ox0 - $x1)}]}}
      W {if {$oy0 < $y1 && $oy1 > $y0 && $ox1 <= $x0} {set free [expr {min($free, $x0 - $ox1)}]}}
    }
  }
  return $free
}

proc iterm_face {iterm} {
  set inst [rect [[$iterm getInst] getBBox]]
  set pin [rect [$iterm getBBox]]
  set distances [list \
    N [expr {[lindex $inst 3] - [lindex $pin 3]}] S [expr {[lindex $pin 1] - [lindex $inst 1]}] \
    W [expr {[lindex $pin 0] - [lindex $inst 0]}] E [expr {[lindex $inst 2] - [lindex $pin 2]}]]
  set face N
  set nearest inf
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set face $side
      set nearest $distance
    }
  }
  return $face
}

proc check_top {block} {
  puts "check_floorplan: top [$block getName]"
  set die [$block getDieArea]
  set width [um $block [$die dx]]
  set height [um $block [$die dy]]
  set aspect [expr {$width / $height}]
  judge "top aspect" [expr {abs($aspect - 1.25) <= 0.05}] "[f2 $width] x [f2 $height] um, width/height [format %.3f $aspect], target 1.25 +/- 0.05"

  # Macros by master
  set partitions {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mpx_macropixel"} {
      lappend partitions $inst
    } elseif {[$master isBlock]} {
      lappend srams $inst
    }
  }
  set partitions [lsort -command compare_names $partitions]
  judge "top macros" [expr {[llength $partitions] == 4 && [llength $srams] == 4}] "[llength $partitions] partitions, [llength $srams] SRAMs"

  # Partitions west to east below the north strip
  set previous ""
  set orients {}
  set strip_ok 1
  set strips {}
  foreach inst $partitions {
    lappend orients "[$inst getName] [$inst getOrient]"
    set box [$inst getBBox]
    lappend strips [f2 [um $block [expr {[$die yMax] - [$box yMax]}]]]
    if {abs([um $block [expr {[$die yMax] - [$box yMax]}]] - 30.0) > 0.5} {
      set strip_ok 0
    }
    if {$previous ne ""} {
      set gap [um $block [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      judge "top channel [$previous getName]-[$inst getName]" [expr {$gap > 0 && $gap < 30.0}] "[f2 $gap] um, limit 30"
    }
    set previous $inst
  }
  judge "top north strip height" $strip_ok "partitions [join $strips {, }] um below the north edge, target 30"
  judge "top partition orientation" [expr {[llength [lsearch -all -not -glob $orients "* R0"]] == 0}] [join $orients ", "]

  # SRAM block: upper pair mirrored about x, lower pair at R0
  set expected {0 {MX upper left} 1 {MX upper right} 2 {R0 lower left} 3 {R0 lower right}}
  set sram_boxes {}
  foreach inst $srams {
    lappend sram_boxes [rect [$inst getBBox]]
  }
  set centers_x [lmap b $sram_boxes {expr {([lindex $b 0] + [lindex $b 2]) / 2}}]
  set centers_y [lmap b $sram_boxes {expr {([lindex $b 1] + [lindex $b 3]) / 2}}]
  set middle_x [expr {([tcl::mathfunc::min {*}$centers_x] + [tcl::mathfunc::max {*}$centers_x]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$centers_y] + [tcl::mathfunc::max {*}$centers_y]) / 2}]
  foreach inst $srams {
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set slot [list [$inst getOrient] [expr {$center_y > $middle_y ? "upper" : "lower"}] [expr {$center_x < $middle_x ? "left" : "right"}]]
    if {![regexp {u_fifo(\d+)} [$inst getName] -> fifo] || ![dict exists $expected $fifo]} {
      fail "top SRAM [$inst getName]" "belongs to no FIFO"
      continue
    }
    judge "top SRAM u_fifo$fifo" [expr {$slot eq [dict get $expected $fifo]}] \
      "[join $slot { }] at [box_text $block $box], expected [dict get $expected $fifo]"
  }

  # SRAM pin faces and the free width in front of each
  set obstacles [concat $sram_boxes [lmap inst $partitions {rect [$inst getBBox]}]]
  set narrow {}
  set wrong_faces {}
  foreach inst [lsort -command compare_names $srams] {
    set others [lsearch -all -inline -not -exact $obstacles [rect [$inst getBBox]]]
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set face [iterm_face $iterm]
      set free [um $block [free_width $block [rect [$iterm getBBox]] $face $others]]
      regexp {^([^\[]+)} $name -> bus
      dict lappend groups "$bus $face" $free
      if {$free < 40.0} {
        lappend narrow "[$inst getName]/$name $face [f2 $free]"
      }
    }

    # The plan's upper pair is u_fifo0 and u_fifo1
    set upper [regexp {u_fifo[01]\M} [$inst getName]]
    set write_face [expr {$upper ? "N" : "S"}]
    set read_face [expr {$upper ? "S" : "N"}]
    foreach key [lsort [dict keys $groups]] {
      lassign $key bus face
      set widths [dict get $groups $key]
      puts [format "check_floorplan: %s %-7s %2d pins face %s, free width %.2f um or more" [$inst getName] $bus [llength $widths] $face [tcl::mathfunc::min {*}$widths]]
      set expected_faces [dict create din0 $write_face wmask0 $write_face dout1 $read_face csb0 W web0 W clk0 W csb1 E]
      if {[dict exists $expected_faces $bus] && $face ne [dict get $expected_faces $bus]} {
        set expected_face [dict get $expected_faces $bus]
        lappend wrong_faces "[$inst getName] $bus on $face, expected $expected_face"
      }
    }
  }
  judge "top SRAM pin faces" [expr {[llength $wrong_faces] == 0}] \
    "write data toward the partitions or the south strip, read data toward the middle channel, write control west, read select east[expr {[llength $wrong_faces] ? ": [join $wrong_faces {, }]" : ""}]"
  judge "top SRAM pin channels" [expr {[llength $narrow] == 0}] "[llength $narrow] pins with less than 40 um free in front[expr {[llength $narrow] ? ": [join [lrange $narrow 0 9] {, }]" : ""}]"

  # South-east keep-out
  set dbu [$block getDbUnitsPerMicron]
  set keepout [list [expr {[$die xMax] - 200 * $dbu}] [$die yMin] [$die xMax] [expr {[$die yMin] + 200 * $dbu}]]
  set hard 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [rect [$blockage getBBox]] $keepout]} {
      set hard 1
    }
  }
  judge "top keep-out placement blockage" $hard "hard blockage over [rect_text $block $keepout]"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {[covers [rect [$obstruction getBBox]] $keepout]} {
      lappend blocked $layer
    }
  }
  set missing [lmap layer {met1 met2 met3 met4} {expr {$layer in $blocked ? [continue] : $layer}}]
  judge "top keep-out routing blockages" [expr {[llength $missing] == 0}] "obstructions on [join [lsort -unique $blocked] { }][expr {[llength $missing] ? ", missing [join $missing { }]" : ""}]"
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [rect [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  judge "top keep-out cells" [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]"
  set shapes [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![overlaps [rect $wire] $keepout]} continue
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
        } else {
          set layers [list [[$wire getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer ne "met5"} {
            dict incr shapes $layer
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] ne "met5" && [overlaps [lrange $shape 2 5] $keepout]} {
          dict incr shapes [lindex $shape 0]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps [rect $box] $keepout] && [[$box getTechLayer] getName] ne "met5"} {
          dict incr shapes "[[$box getTechLayer] getName] pin"
        }
      }
    }
  }
  judge "top keep-out shapes" [expr {[dict size $shapes] == 0}] "[expr {[dict size $shapes] ? "shapes below met5: $shapes" : "nothing below met5"}]"

  # Pin sides
  check_sides $block "top pin sides" {fe_* N ro_* W clk_core {W E} rst_core_n {W E} ahb_* E clk_fabric E laser_fire S scan_* S test_mode S}
  set low {}
  foreach bterm [$block getBTerms] {
    if {[string match ahb_* [$bterm getName]] || [$bterm getName] eq "clk_fabric"} {
      set y [lindex [pin_center $bterm] 1]
      if {$y < [lindex $keepout 3]} {
        lappend low [$bterm getName]
      }
    }
  }
  set band_bottom [tcl::mathfunc::max {*}[lmap b $sram_boxes {lindex $b 3}]]
  set band_top [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
  foreach name {clk_core rst_core_n} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail "top $name pin" "no placed pin"
      continue
    }
    set y [lindex [pin_center $bterm] 1]
    judge "top $name pin" [expr {$y >= $band_bottom && $y <= $band_top}] \
      "[pin_side $block $bterm] edge at y = [f2 [um $block $y]] um, band beside the partitions' clock pins [f2 [um $block $band_bottom]] to [f2 [um $block $band_top]] um"
  }
  judge "top bus pins above the keep-out" [expr {[llength $low] == 0}] "[llength $low] AHB or fabric clock pins beside the keep-out"

  # Front-end pins straight above the partition pins, one port buffer each in the north strip
  set strip_bottom [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMax}]] end]
  set misaligned {}
  set unbuffered {}
  set aligned 0
  foreach bterm [$block getBTerms] {
    if {![string match fe_* [$bterm getName]]} continue
    lassign [pin_center $bterm] pin_x pin_y
    set loads [[$bterm getNet] getITerms]
    set buffer ""
    if {[llength $loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
    }
    if {$buffer eq "" || [[$buffer getBBox] yMin] < $strip_bottom} {
      lappend unbuffered [$bterm getName]
      continue
    }
    set target ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "mpx_macropixel"} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      lappend misaligned "[$bterm getName] reaches no partition"
      continue
    }
    set target_x [expr {([[$target getBBox] xMin] + [[$target getBBox] xMax]) / 2}]
    set buffer_x [expr {([[$buffer getBBox] xMin] + [[$buffer getBBox] xMax]) / 2}]
    regexp {fe_(bin|fine)(\d)} [$bterm getName] -> kind index
    if {$target_x != $pin_x || [[$target getInst] getName] ne "u_mpx$index" || [iterm_face $target] ne "N"} {
      lappend misaligned "[$bterm getName] [f2 [um $block [expr {$pin_x - $target_x}]]] um beside [[$target getInst] getName]/[[$target getMTerm] getName] on [iterm_face $target]"
    } elseif {abs($buffer_x - $pin_x) > 10 * $dbu} {
      lappend misaligned "[$bterm getName] buffer [f2 [um $block [expr {$buffer_x - $pin_x}]]] um aside"
    } else {
      incr aligned
    }
  }
  judge "top front-end pins" [expr {[llength $misaligned] == 0 && [llength $unbuffered] == 0 && $aligned > 0}] \
    "$aligned straight above their partition pin with a strip buffer below, [llength $misaligned] off[expr {[llength $misaligned] ? " ([join [lrange $misaligned 0 4] {, }])" : ""}], [llength $unbuffered] without a strip buffer"

  # North strip utilization
  set strip_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_bottom} {
      set strip_area [expr {$strip_area + [um $block [$box dx]] * [um $block [$box dy]]}]
    }
  }
  set strip_cells 0.0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getBBox] yMin] >= $strip_bottom} {
      set strip_cells [expr {$strip_cells + [master_area $block $inst]}]
    }
  }
  if {$strip_area == 0} {
    fail "top north strip utilization" "no rows in the north strip"
  } else {
    set utilization [expr {100.0 * $strip_cells / $strip_area}]
    judge "top north strip utilization" [expr {$utilization <= 60.0}] "[format %.1f $utilization]% of [format %.0f $strip_area] um2, limit 60%"
  }

  check_wire_layers $block top met5
  set tech [[$block getDataBase] getTech]
  set met4 [[$tech findLayer met4] getRoutingLevel]
  set above {}
  foreach inst $partitions {
    foreach box [[$inst getMaster] getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $met4} {
        lappend above "OBS [$layer getName]"
      }
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getRoutingLevel] > $met4} {
            lappend above "[$mterm getName] [[$box getTechLayer] getName]"
          }
        }
      }
    }
    break
  }
  judge "top partition abstract layers" [expr {[llength $above] == 0}] "[expr {[llength $above] ? "shapes above met4: [lrange [lsort -unique $above] 0 4]" : "nothing above met4"}]"
  check_scan $block top 4
}

# ----------------------------------------------------------------------

foreach name {PARTITION_DB PARTITION_SETTINGS TOP_DB TOP_SETTINGS} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
check_setting_layers partition $::env(PARTITION_SETTINGS) met4
set partition [open_block "partition database" $::env(PARTITION_DB)]
if {$partition ne ""} {
  check_partition $partition
}
check_setting_layers top $::env(TOP_SETTINGS) met5
set top [open_block "top database" $::env(TOP_DB)]
if {$top ne ""} {
  check_top $top
}

puts "check_floorplan: $unchecked not checked"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
