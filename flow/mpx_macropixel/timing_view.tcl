# Partition timing view

source flow/checks.tcl

# Write the supply ports as supply pins
# write_timing_model lists the block's supply ports as plain inputs, which a reader takes for unconnected signal
# pins, so each becomes a pg_pin on a voltage of the library's nominal supply.
proc write_supply_pins {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "no nominal voltage in $path"
  }
  set maps ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pin "pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    if {[string first $pin $text] < 0} {
      error "supply port $name is not a plain input in $path"
    }
    set level [expr {$type eq "POWER" ? $voltage : "0.00"}]
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append maps "  voltage_map ($name, $level);\n"
    set text [string map [list $pin \
      "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $role;\n    \}"] $text]
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Load one corner only
# With several corners loaded, every view gets the slow corner's clock
# to output, which hides hold misses at the top.
read_liberty $::env(VIEW_LIB)
read_db $::env(VIEW_SOURCE)

# Time a routed partition on its built tree and extracted wires
if {[info exists ::env(VIEW_ROUTED)]} {
  set ::clock_tree_built 1
}

# Keep the drivers in the first session, which only measures their slews
if {[info exists ::env(VIEW_PROBE)]} {
  unset -nocomplain ::env(MPX_TIMING_VIEW)
}
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  # Read sign-off's extraction of this corner, so that the view times the wires as sign-off does
  read_spef $::env(VIEW_SPEF)
} elseif {[info exists ::env(VIEW_ROUTED)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(VIEW_FILE)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Record the slew that each input's driver gives, then stop
if {[info exists ::env(VIEW_PROBE)]} {
  sta::worst_slack_cmd max
  set handle [open $::env(VIEW_PROBE) w]
  puts $handle "# Input slews under the drivers of $::env(SDC_FILE), from timing_view.tcl at $::env(VIEW_LIB)"
  foreach port [get_ports -filter "direction==input" *] {
    foreach rf {rise fall} {
      foreach side {min max} {
        puts $handle [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $rf $side \
          [get_property $port slew_${side}_$rf] [get_full_name $port]]
      }
    }
  }
  close $handle
  puts "timing_view: wrote the input slews to $::env(VIEW_PROBE)"
  exit
}

# Give the inputs their drivers' slews without the drivers' delays
# write_timing_model would count a driving cell's delay into every arc, so the view's SDC sets none, but the
# clock port's slew still shapes the first stage of the tree: about 0.36 ns at ss on its 0.08 pF.
if {[info exists ::env(VIEW_SLEWS)]} {
  source $::env(VIEW_SLEWS)
}

set library [file rootname [file tail $::env(VIEW_FILE)]]
write_timing_model -library_name $library -cell_name mpx_macropixel $::env(VIEW_FILE)
write_supply_pins $::env(VIEW_FILE)

# Add the derates' share to every check
# write_timing_model sets the derates aside, and a parent derates the view's delay arcs but never its checks, so
# each check moves by the difference between its figures with the constraints' derates and with none.
source flow/view_checks.tcl
set derated [input_checks]
clear_derates
set shares [derate_shares $derated [input_checks]]
lassign [edit_view_checks $::env(VIEW_FILE) all $shares] dropped shifted unchanged
report_shares $shares
puts "timing_view: moved $shifted checks by their derates' share, [llength $unchanged] without a timed path kept"
puts "timing_view: wrote $::env(VIEW_FILE) from $::env(VIEW_SOURCE) at $::env(VIEW_LIB)"
