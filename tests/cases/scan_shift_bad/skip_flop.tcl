# Broken chain link
#
# Sourced by scripts/scan_shift.tcl on the partition's database: the flop at position 300 of chain 2 takes its
# scan data from position 298, so chain 2 skips one flop and is one shorter than scan_chains.txt lists. The
# shift simulation must fail on chain 2.

set chain 2
set position 300

# Read the chain order
set file [open build/mpx_macropixel/scan_chains.txt]
set order {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> line_chain line_position name] && $line_chain == $chain} {
    dict set order $line_position $name
  }
}
close $file

# Skip the flop before the chosen one
set block [ord::get_db_block]
set target [$block findInst [dict get $order $position]]
set source [$block findInst [dict get $order [expr {$position - 2}]]]
if {$target eq "NULL" || $source eq "NULL"} {
  error "skip_flop: chain $chain positions [expr {$position - 2}] and $position are not in the database"
}
set scan_data [$target findITerm SCD]
$scan_data disconnect
$scan_data connect [[$source findITerm Q] getNet]
puts "skip_flop: [$target getName] now takes its scan data from [$source getName], skipping position [expr {$position - 1}] of chain $chain"
