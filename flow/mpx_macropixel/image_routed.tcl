# Routed partition picture

read_db $::env(MACROPIXEL_BUILD)/final.odb

# Show the signal routing and pins, without fill and the supply grid
gui::set_display_controls "*" visible false
foreach layer {met1 met2 met3 met4} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die at 400 pixels across
# The GUI runs offscreen, so the session ends here.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 400 $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
exit
