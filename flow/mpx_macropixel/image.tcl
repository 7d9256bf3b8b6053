# Placement picture

read_db $::env(MACROPIXEL_BUILD)/place.odb

# Show the highlighted cells and the partition's pins alone
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/met2" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Colour the group columns alternately and each shared unit apart
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^gen_group\\?\[([0-9]+)\\?\]} $name -> group]} {
    set colour [expr {$group % 2}]
  } elseif {[regexp {^u_(frame|coincidence|capture|stats|regs)/} $name -> unit]} {
    set colour [expr {2 + [lsearch {frame coincidence capture stats regs} $unit]}]
  } else {
    continue
  }
  gui::highlight_inst $name $colour
  dict incr counts $colour
}
puts "image: highlighted [join [dict values $counts] +] cells"

# Save the die at 400 pixels across
# The GUI runs offscreen, so the session ends here.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 400 $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
exit
