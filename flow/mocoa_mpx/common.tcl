# mocoa_mpx stage helpers

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc read_timing_views {} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_LIB)
  if {$::env(MPX_LIB) ne ""} {
    read_liberty $::env(MPX_LIB)
  } else {
    puts "WARNING: no Liberty view of mpx_macropixel, paths through the partitions are untimed"
  }
}

# Legalize, letting the port buffers that repair has grown move off their neighbours
proc legalize {} {
  set port_buffers [fixed_port_buffers]
  foreach inst $port_buffers {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

# Slow and fast corners, the SRAM's typical view in both
proc read_corner_views {} {
  define_corners ss ff
  read_liberty -corner ss $::env(SLOW_LIB)
  read_liberty -corner ff $::env(FAST_LIB)
  read_liberty -corner ss $::env(SRAM_LIB)
  read_liberty -corner ff $::env(SRAM_LIB)
  if {$::env(MPX_LIB) eq "" || $::env(MPX_FAST_LIB) eq ""} {
    fail "the partition needs a slow and a fast timing view"
  }
  read_liberty -corner ss $::env(MPX_LIB)
  read_liberty -corner ff $::env(MPX_FAST_LIB)
}

# Constraints once the clock tree is built, which the SDC's port budgets count from
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc report_corners {stage} {
  foreach corner {ss ff} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $corner $setup $hold]
  }
  report_tns -max
  report_tns -min
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  set names [list [$a getName] [$b getName]]
  if {[lindex $names 0] eq [lindex $names 1]} {
    return 0
  }
  return [expr {[lsort -dictionary $names] eq $names ? -1 : 1}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL" && $site ne ""} {
      return $site
    }
  }
  fail "site $name not found"
}

# Layer and placed box of an instance pin
proc pin_box {iterm} {
  set mpins [[$iterm getMTerm] getMPins]
  set layer [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName]
  set box [$iterm getBBox]
  return [list $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Face of the instance outline nearest to the pin
proc pin_face {iterm} {
  set inst [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set distances [list \
    N [expr {[$inst yMax] - [$pin yMax]}] S [expr {[$pin yMin] - [$inst yMin]}] \
    W [expr {[$pin xMin] - [$inst xMin]}] E [expr {[$inst xMax] - [$pin xMax]}]]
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

proc ports {pattern {direction any}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    if {$direction ne "any" && [string tolower [$bterm getIoType]] ne $direction} continue
    lappend found $bterm
  }
  return [lsort -command compare_names $found]
}

proc bterm_placed {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      return 1
    }
  }
  return 0
}

proc bterm_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc compare_pin_x {a b} {
  return [expr {[lindex [bterm_center $a] 0] - [lindex [bterm_center $b] 0]}]
}

# Nearest track of a layer to a coordinate across the edge
proc track_near {layer value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  set tracks [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set target [dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [um $best]
}

# Spread pins along one edge, centred on a coordinate
proc place_edge_pins {side layer center pitch bterms} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $bterms]
  set first [expr {$center - $pitch * ($count - 1) / 2.0}]
  set index 0
  foreach bterm $bterms {
    set along [track_near $layer [expr {$first + $index * $pitch}]]
    switch $side {
      W {set location [list [expr {[um [$die xMin]] + 0.5}] $along]; set size {1.0 0.3}}
      E {set location [list [expr {[um [$die xMax]] - 0.5}] $along]; set size {1.0 0.3}}
      S {set location [list $along [expr {[um [$die yMin]] + 0.5}]]; set size {0.28 1.0}}
      N {set location [list $along [expr {[um [$die yMax]] - 0.5}]]; set size {0.28 1.0}}
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge, %s, centred at %.2f um" $count $side $layer $center]
}

# Port buffers that the floorplan fixed at their pins
proc fixed_port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] eq "NULL" || ![port_buffered $bterm]} continue
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc is_clock_port {bterm} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq [$bterm getName]} {
        return 1
      }
    }
  }
  return 0
}

# A port is buffered when its net reaches exactly one buffer
proc port_buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [regexp {__(clk)?buf_} [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

# Occupied intervals of fixed cells, by the y of their row
proc row_occupancy {} {
  set occupied [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $occupied
}

# Rows within a distance of y, nearest first
proc rows_near {y distance} {
  set near {}
  foreach row [[ord::get_db_block] getRows] {
    set offset [expr {abs([um [[$row getBBox] yMin]] + [um [[$row getBBox] dy]] / 2.0 - $y)}]
    if {$offset <= $distance} {
      lappend near [list $offset $row]
    }
  }
  return [lmap entry [lsort -real -index 0 $near] {lindex $entry 1}]
}

# Fix a cell at a free site nearest to x, trying the rows from a start index
proc place_in_rows {inst x rows start occupied} {
  set width [[$inst getMaster] getWidth]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set count [llength $rows]
  for {set shift 0} {$shift < 200} {incr shift} {
    foreach direction {1 -1} {
      for {set i 0} {$i < $count} {incr i} {
        set row [lindex $rows [expr {($start + $i) % $count}]]
        set row_box [$row getBBox]
        set left [expr {[$row_box xMin] + $site_width * round(([dbu $x] - $width / 2.0 - [$row_box xMin]) / double($site_width)) + $direction * $shift * $site_width}]
        set right [expr {$left + $width}]
        if {$left < [$row_box xMin] || $right > [$row_box xMax]} continue
        set free 1
        set row_y [$row_box yMin]
        if {![dict exists $occupied $row_y]} {
          dict set occupied $row_y {}
        }
        foreach interval [dict get $occupied $row_y] {
          if {$left < [lindex $interval 1] && $right > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus FIRM
        dict lappend occupied $row_y [list $left $right]
        return $occupied
      }
    }
  }
  fail "no free site for [$inst getName] near x = $x um"
}
