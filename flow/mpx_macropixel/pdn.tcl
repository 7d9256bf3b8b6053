# Partition power grid

set stage_input $::env(MACROPIXEL_BUILD)/taps.odb
source flow/mpx_macropixel/open.tcl

# Join the cells' supply pins
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay met1 rails and met4 straps, the straps being the partition's pins
# Each VDD and VSS pair runs in the gap between the pin blocks of two
# groups, at every second column boundary, so that its via stacks keep
# clear of the met2 tracks that bin nets take down from their pins. The
# middle boundary, where the fine codes enter, has none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {[[$block getCoreArea] dx] / double($dbu) / 16}]
set strap_width 1.6
set strap_spacing 1.6
set pair_pitch [expr {round(200 * $column_width) / 100.0}]
set first_strap [expr {round(100 * ($column_width - ($strap_width + $strap_spacing) / 2)) / 100.0}]
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
  -pitch $pair_pitch -offset $first_strap -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen
puts [format "pdn: met4 pairs every %.2f um from %.2f um" $pair_pitch $first_strap]

check_supplies {VDD VSS} 0
write_db $build/pdn.odb
puts "pdn: wrote $build/pdn.odb"
