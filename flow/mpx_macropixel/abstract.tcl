# Partition abstract

read_db $::env(ABSTRACT_SOURCE)

# Block the routing layers over the whole partition and keep its pins
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "abstract: wrote $::env(ABSTRACT_LEF) from $::env(ABSTRACT_SOURCE)"

# Read the cells' antenna areas
proc cell_antenna_areas {path} {
  set areas [dict create]
  set lef [open $path]
  set macro ""
  set pin ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.eE+-]+)} $line -> kind value] && $pin ne ""} {
      dict set areas $macro/$pin $kind $value
    }
  }
  close $lef
  return $areas
}

# Sum the gate and diffusion areas on each pin's net
# The abstract has no antenna values of its own, so the top's antenna
# check would take each pin as bare metal.
set areas [cell_antenna_areas $::env(CELL_LEF)]
set pin_areas [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getMaster]
    set key [$key getName]/[[$iterm getMTerm] getName]
    if {[dict exists $areas $key ANTENNAGATEAREA] && [$iterm isInputSignal]} {
      set gate [expr {$gate + [dict get $areas $key ANTENNAGATEAREA]}]
    }
    if {[dict exists $areas $key ANTENNADIFFAREA]} {
      set diff [expr {$diff + [dict get $areas $key ANTENNADIFFAREA]}]
    }
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

# Write the areas under each pin's direction
set lef [open $::env(ABSTRACT_LEF)]
set lines [split [read $lef] "\n"]
close $lef
set out {}
set pin ""
set written 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*DIRECTION} $line] && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] gate diff
    if {$gate > 0} {
      lappend out [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0 || $diff > 0} {
      incr written
    }
  }
}
set lef [open $::env(ABSTRACT_LEF) w]
puts -nonewline $lef [join $out "\n"]
close $lef
puts "abstract: antenna areas on $written of [dict size $pin_areas] pins"
