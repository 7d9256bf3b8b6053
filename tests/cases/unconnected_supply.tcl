# Case: a cell added without global_connect

source flow/checks.tcl
read_db $::env(MACROPIXEL_BUILD)/pdn.odb

# Add a buffer and leave its supply pins open
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffer [odb::dbInst_create $block $master case_buffer]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED

check_supplies {VDD VSS}
