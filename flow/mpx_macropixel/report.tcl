# Stage report

# Report timing, size and utilization of a stage, and keep its worst paths
proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set taps 0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *tapvpwrvgnd* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $inst_area}]
    } else {
      incr cells
      set area [expr {$area + $inst_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  set clocks [expr {[info exists ::clock_tree_built] ? "propagated clocks" : "ideal clocks"}]
  puts [format "%s: setup slack %.3f ns (WNS %.3f, TNS %.3f), hold slack %.3f ns (TNS %.3f), %s" \
    $stage [expr {$setup * 1e9}] [expr {min($setup, 0) * 1e9}] [expr {$tns * 1e9}] \
    [expr {$hold * 1e9}] [expr {$hold_tns * 1e9}] $clocks]
  puts [format "%s: %d cells, %.0f um2, utilization %.1f%% (%.1f%% with %d taps)" \
    $stage $cells $area [expr {100 * $area / $core_area}] \
    [expr {100 * ($area + $tap_area) / $core_area}] $taps]

  file mkdir $build/reports
  set report $build/reports/$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format end
  puts "$stage: worst paths in $report"
}
