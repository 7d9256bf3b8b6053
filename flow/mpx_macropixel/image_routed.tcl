# Routed partition picture

read_db $::env(MACROPIXEL_BUILD)/final.odb

# Show the signal routing and pins, without the supply grid and li1
# Hiding all controls first also hides the routing shapes.
foreach control {Nets/Power Nets/Ground Layers/li1 Layers/met5} {
  gui::set_display_controls $control visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die at 300 pixels across
# The GUI runs offscreen, so the session ends here.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 300 $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
exit
