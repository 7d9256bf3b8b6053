# Scan netlist export
#
# Writes a level's netlist from its stage database for the shift simulation, without taps, fill and other cells
# that have no signal pin. Run in openroad with SCAN_DB and SCAN_NETLIST set, and SCAN_EDIT to change the
# database first.

foreach name {SCAN_DB SCAN_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_shift: FAIL environment variable $name is not set"
    exit 1
  }
}
if {![file readable $::env(SCAN_DB)]} {
  puts "scan_shift: FAIL cannot read $::env(SCAN_DB)"
  exit 1
}

# Read the database
puts "scan_shift: reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)

# Run the given edit, which a bad case uses to break a chain
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "scan_shift: running $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# List the masters without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan_shift: wrote $::env(SCAN_NETLIST) without [llength $physical] physical-only masters"
