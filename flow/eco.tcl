# Repair on the routed design

set start_db $::env(FLOW_OUT)/5_2_route.odb
source flow/setup.tcl
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer
set block [ord::get_db_block]

# Time the routed wires
# The routed nets were extracted as sign-off extracts them (flow/eco_extract.tcl), so the repairs see the detours that
# global routing's estimate missed. Nets that the repairs create or change are estimated until they are routed. The
# constraints are read after the parasitics: their port budgets take as reference the register nearest the mean clock
# arrival at that moment, and read before the SPEF, on unloaded clock wires, they chose a register that sign-off does not
# choose, and the release run's FF hold read +2.8 ps here against -4.1 ps in sign-off.
read_spef -corner slow $out/5_3_eco_start.spef
read_spef -corner fast $out/5_3_eco_start.spef
set ::clock_tree_built 1
read_constraints constraints/pwe_flow.sdc
set_propagated_clock [all_clocks]
proc report_state {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "%s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew $cap]
  return [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $slew > 0 || $cap > 0}]
}
set needed [report_state Routed]
report_check_types -max_slew -max_capacitance -violators > $out/5_3_eco_electrical_start.rpt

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
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Repair slew and capacitance, then setup and hold
# Only new and resized cells may move: the others are locked while the placement is legalized, so that the few nets that
# change are the only ones to reroute. A 30 ps setup margin was tried and gained nothing: it changed 4,321 nets, and the
# reroute still read -58.3 ps, which the threshold swap after it (flow/eco_route.tcl) then had to mend. A hold margin of
# 12 ps, set while this session still chose its port reference on unloaded clock wires, doubled the hold buffers; with
# the reference chosen on the extracted wires, this estimate and sign-off's FF hold differ by under 1 ps, and 6 ps stays.
if {$needed} {
  set before [net_pins]
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 6 -allow_setup_violations
  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Reroute every net whose pins changed or moved, and every net that the first route left a marker on
  set marked {}
  if {[file exists $out/5_2_route_drc.rpt]} {
    set text [read [open $out/5_2_route_drc.rpt]]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      dict set marked $name 1
    }
  }
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && ![dict exists $marked $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "Rerouting $changed changed nets"
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
} else {
  set changed 0
  puts "Nothing to repair"
}

# Hand the design to the router
# Detailed routing runs in a session of its own (flow/eco_route.tcl), without the timing data and parasitics loaded here.
# No extraction ran in this session, so the kept wires still have the router's patches.
set record [open $out/5_3_eco_changed.txt w]
puts $record $changed
close $record
check_placement -verbose
write_db $out/5_3_eco_repair.odb
