# Timing and slew repair on the routed design

set start_db $::env(FLOW_OUT)/5_3_fill.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/pwe_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer
set block [ord::get_db_block]

# Time the routed wires
# The routed nets are extracted as sign-off extracts them, so the repairs see the detours that global routing's estimate
# and the placed estimate miss. Nets that the repairs create or change are estimated from placement.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco_start.spef
read_spef -corner slow $out/5_4_eco_start.spef
read_spef -corner fast $out/5_4_eco_start.spef
puts [format "Routed: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -violators > $out/5_4_eco_electrical_start.rpt

# Record each net's pins and places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Repair slew and capacitance, then setup and hold
# Cells keep their places unless a repair resizes or adds them.
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement

# Reroute every net whose pins changed or moved
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "Rerouting $changed changed nets"
global_route -end_incremental -congestion_iterations 5 -allow_congestion
detailed_route -output_drc $out/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $out/5_4_eco.odb
