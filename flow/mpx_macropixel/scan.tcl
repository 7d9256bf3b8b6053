# Scan flop replacement

set stage_input $::env(MACROPIXEL_BUILD)/floorplan.odb
source flow/mpx_macropixel/open.tcl

# Swap every flop for its scan twin of the same name and drive
# scan_replace is not used: it takes sdfrbp_1 (35.0 um2) for every
# dfrtp_1 whatever set_dont_use says, where sdfrtp_1 (31.3 um2) serves,
# and odb cannot swap masters whose pin counts differ.
# Until the chains are stitched, each scan input takes the flop's own
# output and each scan enable hangs on scan_en, so that no input floats
# and the D paths keep their own timing. With scan_en low the function
# is that of the synthesized netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {__(e?df)} $master_name {__s\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend missing $master_name
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped $twin_name
}
dict for {twin_name count} $swapped {
  puts "scan: $count flops now $twin_name"
}
if {[llength $missing] > 0} {
  error "scan: no scan twin for [lsort -unique $missing]"
}

write_db $build/scan.odb
puts "scan: wrote $build/scan.odb"
