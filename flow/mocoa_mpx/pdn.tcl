# mocoa_mpx power grid

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/floorplan.odb
set block [ord::get_db_block]

# Connect the cells, the SRAMs and the partitions to one supply pair
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
set partition_master [[lindex [instances_of mpx_macropixel] 0] getMaster]
foreach mterm [$partition_master getMTerms] {
  switch [$mterm getSigType] {
    POWER {add_global_connection -net VDD -inst_pattern {.*} -pin_pattern "^[$mterm getName]\$" -power}
    GROUND {add_global_connection -net VSS -inst_pattern {.*} -pin_pattern "^[$mterm getName]\$" -ground}
  }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and met4 straps over the top's rows, met5 straps across the whole die
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

# Draw the met5 straps at twice the kit's width, because they are fed only at their west and east ends
add_pdn_stripe -grid top -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Join the partitions' and the SRAMs' met4 supply pins from the met5 straps
define_pdn_grid -name partitions -macro -cells mpx_macropixel -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells $::env(SRAM_MASTER) -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# List the feed points at both ends of every met5 strap
set sources [open $::env(OUT)/power_sources.txt w]
foreach net_name {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5" || [$wire getDX] < [$wire getDY]} continue
      set y [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      foreach x [list [um [$wire xMin]] [um [$wire xMax]]] {
        puts $sources [format "%s met5 %.2f %.2f" $net_name $x $y]
        incr count
      }
    }
  }
  puts "pdn: $net_name fed at $count met5 strap ends on the west and east edges"
}
close $sources

write_db $::env(OUT)/pdn.odb
