# mocoa_mpx hand-off views: the abstract, or one corner's timing view in a session of its own
#
# VIEW_KIND=lef writes OUT's abstract to VIEW_FILE. VIEW_KIND=lib reads one corner's cells (VIEW_LIB), the SRAM's
# typical view and the partition's view of that corner (VIEW_MPX_LIB), extracts the routed wires and writes the
# timing model to VIEW_FILE. With several corners loaded, every view would get the slow corner's delays.

source [file join [file dirname [info script]] common.tcl]

switch -- $::env(VIEW_KIND) {
  lef {
    read_db $::env(OUT)/final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    puts "views: wrote $::env(VIEW_FILE)"
  }
  lib {
    read_liberty $::env(VIEW_LIB)
    read_liberty $::env(SRAM_LIB)
    read_liberty $::env(VIEW_MPX_LIB)
    read_db $::env(OUT)/final.odb
    set ::env(MPX_TIMING_VIEW) 1
    read_built_constraints
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(VIEW_FILE)].spef
    write_spef $spef
    read_spef $spef
    set library [file rootname [file tail $::env(VIEW_FILE)]]
    write_timing_model -library_name $library -cell_name mocoa_mpx $::env(VIEW_FILE)
    puts "views: wrote $::env(VIEW_FILE) at $::env(VIEW_LIB)"
  }
  default {
    fail "unknown VIEW_KIND $::env(VIEW_KIND)"
  }
}
