# Well taps

set stage_input $::env(MACROPIXEL_BUILD)/scan.odb
source flow/mpx_macropixel/open.tcl

# Tap every row at 14 um in a checkerboard
# The kit allows 15 um from any point of a well to its tap.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

write_db $build/taps.odb
puts "taps: wrote $build/taps.odb"
