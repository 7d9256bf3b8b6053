# mocoa_mpx hand-off views: the abstract, or one corner's timing view in a session of its own
#
# VIEW_KIND=lef writes OUT's abstract to VIEW_FILE. VIEW_KIND=lib reads one corner's cells (VIEW_LIB), the SRAM's
# typical view and the partition's view of that corner (VIEW_MPX_LIB), extracts the routed wires and writes the
# timing model to VIEW_FILE. With several corners loaded, every view would get the slow corner's delays. With
# VIEW_PROBE it writes the input slews under the constraints' drivers to that file instead, and VIEW_SLEWS reads
# such a file back.

source [file join [file dirname [info script]] common.tcl]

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

switch -- $::env(VIEW_KIND) {
  lef {
    read_db $::env(OUT)/final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    puts "views: wrote $::env(VIEW_FILE)"
  }
  lib {
    read_liberty $::env(VIEW_LIB)
    read_liberty $::env(SRAM_LIB)
    read_liberty $::env(VIEW_MPX_LIB)
    read_db $::env(OUT)/final.odb

    # Keep the drivers in the first session, which only measures their slews
    if {![info exists ::env(VIEW_PROBE)]} {
      set ::env(MPX_TIMING_VIEW) 1
    }
    read_built_constraints

    # Read sign-off's extraction of this corner, so that the view times the wires as sign-off does
    read_spef $::env(VIEW_SPEF)

    # Record the slew that each input's driver gives, then stop
    if {[info exists ::env(VIEW_PROBE)]} {
      sta::worst_slack_cmd max
      set handle [open $::env(VIEW_PROBE) w]
      puts $handle "# Input slews under the drivers of $::env(SDC), from views.tcl at $::env(VIEW_LIB)"
      foreach port [get_ports -filter "direction==input" *] {
        foreach rf {rise fall} {
          foreach side {min max} {
            puts $handle [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $rf $side \
              [get_property $port slew_${side}_$rf] [get_full_name $port]]
          }
        }
      }
      close $handle
      puts "views: wrote the input slews to $::env(VIEW_PROBE)"
      exit
    }

    # Give the inputs their drivers' slews without the drivers' delays, which write_timing_model would count
    # into every arc
    if {[info exists ::env(VIEW_SLEWS)]} {
      source $::env(VIEW_SLEWS)
    }
    set library [file rootname [file tail $::env(VIEW_FILE)]]
    write_timing_model -library_name $library -cell_name mocoa_mpx $::env(VIEW_FILE)
    write_supply_pins $::env(VIEW_FILE)
    source [file join [file dirname [info script]] .. view_checks.tcl]

    # Measure each input's checks under the constraints
    set derated [input_checks]

    # Drop the checks that the constraints declare false
    # write_timing_model times each input from an unclocked arrival, to which no exception between clk_core and
    # clk_fabric applies, so it keeps the hold checks across the clocks. A parent must bound those paths with the
    # constraints' max delays instead.
    lassign [edit_view_checks $::env(VIEW_FILE) $derated {}] dropped
    foreach key $dropped {
      lassign $key port edge clock kind
      puts "views: dropped the $kind of $port ($edge) to $clock, false in the constraints"
    }

    # Add the derates' share to every check
    # write_timing_model sets the derates aside, and a parent derates the view's delay arcs but never its checks,
    # so each check moves by the difference between its figures with the constraints' derates and with none.
    clear_derates
    set shares [derate_shares $derated [input_checks]]
    lassign [edit_view_checks $::env(VIEW_FILE) all $shares] -> shifted unchanged
    report_shares $shares
    puts "views: moved $shifted checks by their derates' share, [llength $unchanged] without a timed path kept"

    # Write the clock insertion over every sink
    # write_timing_model picks the earliest and the latest sink with a partition's own clock tree path added, but
    # writes only the arrival at that sink's pin, so the latest can fall below the earliest. Each clock pin takes
    # instead the earliest and the latest arrival, without derates, at any register, SRAM or partition clock pin,
    # the partition's own path included.
    clear_derates
    set trees [dict merge [liberty_clock_trees $::env(SRAM_LIB)] [liberty_clock_trees $::env(VIEW_MPX_LIB)]]
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        write_clock_insertion $::env(VIEW_FILE) [get_full_name $source] [clock_insertion [get_name $clock] $trees]
      }
    }
    puts "views: wrote $::env(VIEW_FILE) at $::env(VIEW_LIB)"
  }
  default {
    fail "unknown VIEW_KIND $::env(VIEW_KIND)"
  }
}
