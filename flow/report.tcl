# Placement report

set start_db $::env(REPORT_DB)
set mode $::env(REPORT_MODE)
source flow/setup.tcl
read_constraints constraints/pwe_$mode.sdc
estimate_parasitics -placement

# Time the mode
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Count cells and flavours
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

puts [format "REPORT %s setup_wns_ps %.1f" $mode [expr {min(0, $setup)}]]
puts [format "REPORT %s setup_worst_slack_ps %.1f" $mode $setup]
puts [format "REPORT %s setup_tns_ps %.1f" $mode $tns]
puts [format "REPORT %s hold_worst_slack_ps %.1f" $mode $hold]
puts [format "REPORT %s cells %d" $mode $cells]
puts [format "REPORT %s cell_area_um2 %.1f" $mode $cell_area]
puts [format "REPORT %s utilization_pct %.1f" $mode [expr {100 * $cell_area / $free_area}]]
puts [format "REPORT %s slvt_pct %.1f" $mode [expr {100.0 * $slvt / $cells}]]
