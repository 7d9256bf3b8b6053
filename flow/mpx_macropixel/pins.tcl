# Partition pins

# Both edges that hold pins run east-west, so the pins are on a vertical
# layer. met2 rather than met4: its 0.46 um pitch gives about 1,000
# tracks on the north edge for its 272 pins, against about 500 on met4,
# which also carries the supply straps that the top joins on met5.
set pin_layer met2
set track_pitch 0.46
set track_offset 0.23
set pin_size {0.14 0.8}

set block [ord::get_db_block]
set die [$block getDieArea]
set north [expr {[$die yMax] / double($dbu) - [lindex $pin_size 1] / 2}]
set south [expr {[lindex $pin_size 1] / 2}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set placed {}

# Place ports on successive tracks of one edge
proc place_on_tracks {names first_track step y} {
  global pin_layer track_pitch track_offset pin_size placed
  set track $first_track
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -pin_size $pin_size \
      -location [list [expr {$track_offset + $track * $track_pitch}] $y] \
      -force_to_die_boundary
    lappend placed $name
    incr track $step
  }
}

# Find the ports of a pattern, in index order
proc ports_of {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Place each group's 16 bin pins together above its column
# Group g holds SPADs 4g to 4g+3, and bit 64*b+s of bin_in is SPAD s in
# bin b. The four bins of one SPAD sit side by side, so that its
# dead-time counter, which walks the four bins in turn, sees them together.
set groups 16
set column_width [expr {$core_width / $groups}]
set group_step 2
for {set group 0} {$group < $groups} {incr group} {
  set names {}
  for {set spad [expr {4 * $group}]} {$spad < 4 * $group + 4} {incr spad} {
    for {set bin 0} {$bin < 4} {incr bin} {
      lappend names [get_full_name [get_ports "bin_in\[[expr {64 * $bin + $spad}]\]"]]
    }
  }
  set centre [expr {$core_left + ($group + 0.5) * $column_width}]
  set span [expr {([llength $names] - 1) * $group_step}]
  set first [expr {round(($centre - $track_offset) / $track_pitch) - $span / 2}]
  place_on_tracks $names $first $group_step $north
}
puts "pins: bin_in in $groups groups of 16 on $pin_layer, columns of [format %.2f $column_width] um"

# Place the fine codes between groups 7 and 8
# Only the capture stage at the south edge reads them, and it sits
# below the middle of the partition, so they enter at the middle of the
# north edge, one track apart in the gap between the two middle groups.
set names [ports_of {fine_in[*]}]
set centre [expr {$core_left + 8 * $column_width}]
set first [expr {round(($centre - $track_offset) / $track_pitch) - ([llength $names] - 1) / 2}]
place_on_tracks $names $first 1 $north
puts "pins: fine_in at the middle of the north edge"

# Place the south pins around the clock in the middle
# Events leave west of the clock and the config bus east of it, with the
# shot, reset and test controls next to the clock, four tracks apart.
set south_step 4
set middle [expr {round(([$die xMax] / double($dbu) / 2 - $track_offset) / $track_pitch)}]
place_on_tracks [ports_of clk_core] $middle 1 $south

set west [concat [ports_of {event_data[*]}] [ports_of event_valid] \
  [ports_of shot_start] [ports_of shot_gate] [ports_of rst_core_n]]
place_on_tracks $west [expr {$middle - $south_step * [llength $west]}] $south_step $south

set east [concat [ports_of test_mode] [ports_of scan_en] [ports_of {scan_in[*]}] \
  [ports_of {scan_out[*]}] [ports_of cfg_req] [ports_of cfg_write] \
  [ports_of {cfg_addr[*]}] [ports_of {cfg_wdata[*]}] [ports_of {cfg_rdata[*]}] \
  [ports_of cfg_ack]]
place_on_tracks $east [expr {$middle + $south_step}] $south_step $south
puts "pins: [llength $west] west and [llength $east] east of clk_core on the south edge"

# Fail on a port that was missed or placed twice
set ports [llength [$block getBTerms]]
if {[llength $placed] != $ports || [llength [lsort -unique $placed]] != $ports} {
  error "pins: placed [llength $placed] pins for $ports ports"
}
puts "pins: all $ports ports placed"
