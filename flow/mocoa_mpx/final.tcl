# mocoa_mpx fill

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/route_eco.odb

# Rename each instance that shares its name with a net, which a Verilog netlist rejects; the tree's pin buffers
# were once named after their nets
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    set name [$inst getName]
    $inst rename ${name}_buf
    puts "final: instance $name renamed ${name}_buf"
  }
}

# Fill the empty sites
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
