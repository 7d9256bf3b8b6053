# mocoa_mpx fill

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/route.odb

# Fill the empty sites
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
