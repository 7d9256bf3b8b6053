# Top with planted floorplan faults

set good build/mocoa_mpx/place.odb
set bad build/mocoa_mpx/check_bad.odb
read_db $good
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Turn the upper-left SRAM to R0
set sram [$block findInst u_fifo0.u_ram.u_sram]
$sram setPlacementStatus PLACED
$sram setOrient R0
puts "make_bad_top: u_fifo0 SRAM at R0"

# Widen the channel between u_mpx2 and u_mpx3 to 60 um
set partition [$block findInst u_mpx3]
$partition setPlacementStatus PLACED
lassign [$partition getLocation] x y
$partition setLocation [expr {$x + 40 * $dbu}] $y
puts "make_bad_top: u_mpx3 moved 40 um east"

# Put a cell into the keep-out and a met2 supply wire across it
set keepout_x [expr {[$die xMax] - 150 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    $inst setLocation $keepout_x [expr {50 * $dbu}]
    puts "make_bad_top: [$inst getName] moved into the keep-out"
    break
  }
}
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer met2] $keepout_x 0 [expr {$keepout_x + 2 * $dbu}] [expr {100 * $dbu}] STRIPE
puts "make_bad_top: met2 strap in the keep-out"

# Drop the met3 routing blockage of the keep-out
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "met3"} {
    odb::dbObstruction_destroy $obstruction
    puts "make_bad_top: met3 obstruction removed"
  }
}

# Move one front-end buffer away from its pin
set net [[$block findBTerm {fe_bin0[0]}] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
$buffer setPlacementStatus PLACED
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 25 * $dbu}] $y
puts "make_bad_top: [$buffer getName] moved 25 um east of its pin"

# Add a plain flop
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] bad_plain_flop]
puts "make_bad_top: plain flop [$flop getName] added"

# Stitch one short chain from scan_in[16], leaving the other flops off every chain
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {__sdf} [[$inst getMaster] getName]] && [llength $flops] < 2} {
    lappend flops $inst
  }
}
set head [lindex $flops 0]
set port [$block findBTerm {scan_in[16]}]
set port_net [$port getNet]
if {$port_net eq "NULL"} {
  set port_net [odb::dbNet_create $block bad_scan_head]
  $port connect $port_net
}
[$head findITerm SCD] connect $port_net
[[lindex $flops 1] findITerm SCD] connect [[$head findITerm Q] getNet]
puts "make_bad_top: chain of two flops from scan_in\[16\]"

write_db $bad
