# Case: a macro across the die edge

source flow/checks.tcl
read_db $::env(MACROPIXEL_BUILD)/pdn.odb
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Place an SRAM half outside the west edge
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram [odb::dbInst_create $block $master case_sram]
$sram setLocation [expr {-100 * [$block getDbUnitsPerMicron]}] 0
$sram setPlacementStatus FIRM

check_macros
