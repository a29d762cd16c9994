# Global routing, with repair against the routed estimate

set start_db $::env(FLOW_OUT)/5_cts.odb
source flow/setup.tcl

# Route signals on M2 to M7 and the trees on M5 to M7
# M8 and M9 carry only the grid. The plan builds the clock trees on M5 and above, where a wire has about a third of the
# resistance of M2 or M3; the tree's leaf pins are reached by via stacks.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer

# Leave global routing 85% of each layer's tracks
# With a quarter of the tracks held back, the closure RTL stayed 5,656 gcells over capacity after five passes, against 705 at
# 15% and 10 at 5%. At 15% the demand is 31% of the raw tracks, against 26% on the clean run, which routed in detail.
set_global_routing_layer_adjustment M2-$top_signal_layer 0.15
set_macro_extension 2

# Take the non-default rules off the clock nets
# With the closure RTL's wires, global routing met congestion it could not clear, and each time it then took the double
# spacing off one clock net and started its passes again (GRT-0273): at 50 passes a time it had not finished after 55
# minutes. The clock nets therefore route with the default rule from the start.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route, then report the overflow
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/5_1_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Read the constraints on the routed estimate
# The port budgets take as reference the register nearest the mean clock arrival when they are read, so they are read on
# loaded clock wires, as sign-off reads them.
set ::clock_tree_built 1
read_constraints constraints/pwe_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair slew and capacitance on the routed wires, then setup and hold, in two rounds
# The repairs see their new and moved nets at a placement estimate. The cells they moved are legalized and rerouted in one
# incremental pass, which gets few congestion iterations, because each one walks the whole die and the few cells left over
# after the first routing never clear. In the first full run that pass undid the repair: setup went from +0.1 ps at the
# repair's estimate to -267 ps once the changed nets were routed round the crowded short arm, and hold from +5 to -8 ps on
# the ring inputs. A second round here won back little in the clean run (-213 ps after it), and the repair on the routed
# and extracted design (flow/eco.tcl) now takes its place, so one round is run.
for {set round 1} {$round <= 1} {incr round} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $out/5_1_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  puts [format "After repair round %d: worst setup slack %.1f ps, worst hold slack %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
check_placement -verbose
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

global_connect
write_db $out/5_1_grt.odb
