# Detailed routing after the repair

# Start from the repair, or from the first route when the repair changed nothing
# The repair's session read the extraction as a SPEF and never extracted, so its database keeps the router's patches.
set changed [string trim [read [open $::env(FLOW_OUT)/5_3_eco_changed.txt]]]
set start_db $::env(FLOW_OUT)/[expr {$changed > 0 ? "5_3_eco_repair.odb" : "5_2_route.odb"}]
source flow/setup.tcl
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer

# Route the changed nets beside the kept wires, on twelve threads
# The repair removed the wires of every net whose pins changed or moved; the router routes those from their updated
# guides and repairs around them, and the other wires stand. Earlier, the repair's database had been written after
# extraction, which drops the router's patches: on it the router counted 1.6 million markers against the kept wires and
# grew past 38 GB, and every signal wire was then removed and the whole design routed again, which cost about 60 ps of setup
# each time. When the repair changed nothing, the first route stands. The result depends on the thread count, which is
# fixed.
if {$changed > 0} {
  # Pins that an earlier attempt found without an access point
  # On kept nets the router can stop with DRT-1231 (a pin without an access point): the first test of this stage stopped
  # so after ten minutes on a scan input beside no changed cell. The make rule then lists the pin and runs this script
  # again, and the pin's net is routed anew with the changed ones. A pin_access of its own before the route computed the
  # same 3,659 pins as the router's and did not prevent the stop.
  set block [ord::get_db_block]
  if {[file exists $out/5_3_eco_access.txt]} {
    foreach name [split [string trim [read [open $out/5_3_eco_access.txt]]] "\n"] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        error "no pin $name"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "Routing [$net getName] anew: $name had no access point"
      }
    }
  }
  # The whole design from its guides, when the incremental route kept stopping
  # flow/eco_route.sh sets ECO_ROUTE_ALL after four stopped attempts: every signal wire is then removed, as this stage did
  # before it routed incrementally.
  if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Routing the whole design from its guides"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] > 1} {
      incr unrouted
    }
  }
  puts "Routing $unrouted nets without wires beside the kept ones, $changed changed"
  set_thread_count 12
  detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

  # Reroute every net that still carries a marker
  # A run of release 1.0 on another machine ended this route with one marker (an M2 via end 0.007 um from the notch strip),
  # and the flow went on to fill and GDS. Each round removes the wires of every net that a marker names and routes them
  # again; a marker left after three rounds, or one that names no net, stops the build.
  for {set round 1} {1} {incr round} {
    set text [read [open $out/5_3_eco_drc.rpt]]
    set markers [regexp -all {violation type:} $text]
    if {$markers == 0} {
      puts "No router marker left"
      break
    }
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]]
    if {$round > 3 || [llength $names] == 0} {
      error "$markers router markers left after [expr {$round - 1}] rounds of rerouting, on nets: $names"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Marker round $round: rerouting [llength $names] nets under $markers markers"
    file rename -force $out/5_3_eco_drc.rpt $out/5_3_eco_drc_round$round.rpt
    detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
} else {
  puts "No net changed"
}

# Keep the routed wires before extraction
# extract_parasitics drops the router's patches (the short M2 pads between stacked V1 and V2 among them), so the database is
# written first. Extracted after its patches were gone, the release run's database broke the deck's V1 enclosure and corner
# spacing rules on tens of thousands of vias. flow/eco_swap.tcl applies the swaps below to this database.
write_db $out/5_3_eco_routed.odb

# Time the result on its own extraction
# The constraints follow the parasitics, so that the port budgets' reference register is the one sign-off chooses.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco_end.spef
read_spef -corner slow $out/5_3_eco_end.spef
read_spef -corner fast $out/5_3_eco_end.spef
set ::clock_tree_built 1
read_constraints constraints/pwe_flow.sdc
set_propagated_clock [all_clocks]
puts [format "Repaired: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance violations" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators > $out/5_3_eco_electrical_end.rpt

# Swap the cells of each missing path to SLVT
# A cell's LVT, RVT and SLVT versions share footprint and pins, so the routed wires stand and only the GDS changes. On the
# closure run's final database two passes took setup from -26.5 ps to +1.3 ps with 609 cells and left hold as it was. Cells
# on clock nets stay as built, and each pass times the design again before it picks the next paths.
set db [ord::get_db]
set margin_ps 5
set swapped 0
set swaps {}
for {set pass 1} {$pass <= 20 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin_ps} {incr pass} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin_ps] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      if {[regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster] && [$db findMaster $faster] ne "NULL"} {
        dict set cells [$inst getName] $faster
      }
    }
  }
  if {[dict size $cells] == 0} break
  dict for {name faster} $cells {
    [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $faster]
    lappend swaps [list $name $faster]
  }
  incr swapped [dict size $cells]
  puts [format "Swap pass %d: %d cells to SLVT, worst setup slack %.1f ps" $pass [dict size $cells] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Swap the drivers of pins over the slew limit to SLVT
# An SLVT cell drives harder from the same footprint. The release run's reroute left 8 pins over the limit at SS, the
# slowest behind a scan flop's QN; each pass swaps the driver of every violating pin and times the design again.
for {set pass 1} {$pass <= 5 && [sta::max_slew_violation_count] > 0} {incr pass} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set cells {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "slew report names $name, which is no pin"
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster] && [$db findMaster $faster] ne "NULL"} {
        dict set cells [$inst getName] $faster
      }
    }
  }
  if {[dict size $cells] == 0} break
  dict for {name faster} $cells {
    [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $faster]
    lappend swaps [list $name $faster]
  }
  incr swapped [dict size $cells]
  puts [format "Slew pass %d: %d drivers to SLVT, %d slew violations" $pass [dict size $cells] [sta::max_slew_violation_count]]
}
puts [format "Swapped %d cells: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance violations" \
  $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set record [open $out/5_3_eco_swaps.txt w]
foreach swap $swaps {
  puts $record $swap
}
close $record
