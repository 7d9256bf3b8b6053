# Flow checks

# Read an SDC and fail on any warning, such as a name that matches nothing
proc read_sdc_strict {path} {
  if {![file readable $path]} {
    error "SDC $path cannot be read"
  }
  utl::teeStringBegin
  set code [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$code} {
    error "SDC $path failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $warnings] > 0} {
    error "SDC $path gave [llength $warnings] warnings, such as: [lindex $warnings 0]"
  }
  puts "check: SDC $path read with no warning"
}

# Fail on unconstrained endpoints, unclocked registers or missing port delays
proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained logic"
  }
  puts "check: constraints cover every endpoint"
}

# Fail on a macro outside the core, off the grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other == $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults illegal macro placements"
  }
  puts "check: [llength $macros] macros placed legally"
}

# Fail on a supply pin off its net or a supply net that the grid does not join
# Before legalization the cells stand off the rails, so only the grid
# itself is checked then, with placed set to 0.
proc check_supplies {nets {placed 1}} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        if {$faults < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are unconnected"
  }
  set grid_options [expr {$placed ? {} : {-floorplanning}}]
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      error "supply net $net failed check_power_grid: $message"
    }
  }
  puts "check: every supply pin is on [join $nets { or }] and the grid joins it"
}
