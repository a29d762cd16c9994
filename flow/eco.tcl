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
source flow/port_registers.tcl
source flow/clock_gates.tcl
set port_names [port_register_names]
report_port_skew "Port skew, routed" slow $port_names
report_port_skew "Port skew, routed" fast $port_names
report_check_types -max_slew -max_capacitance -violators > $out/5_3_eco_electrical_start.rpt

# Find the leaves of the free clk tree, as the clock-tree stage does (flow/cts.tcl)
proc is_tree_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}
proc free_leaves {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $iterm $x $y]
    }
  }
  error "leaf [$net getName] has no driver"
}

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
# Slew and capacitance keep a 10% margin: with 5% the release run's incremental route left 2 pins 1.2% over the limit at
# SS behind drivers that were SLVT already. Only new and resized cells may move: the others are locked while the placement
# is legalized, so that the few nets that change are the only ones to reroute. A 30 ps setup margin was tried and gained nothing: it changed 4,321 nets, and the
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

  # Give each SRAM a leaf of its own
  # The clock-tree stage hangs each SRAM on the leaf nearest its clock pin, and two may share one: in the release run
  # u_tag1 and u_bank3 shared a leaf whose driver reached them at 423 ps at SS, against 372 to 398 ps for the leaves around
  # it, and the 49 paths from the tag into the counter select missed by up to 31.5 ps with every cell already SLVT. Each
  # SRAM on a shared leaf moves to the leaf of the free clk tree, clocking no SRAM, whose driver is reached first among
  # those within 15 um of its clock pin; both leaves are rerouted below. On the release run's routed database this moved
  # u_tag1 to a leaf reached at 368.7 ps and u_bank3 to one at 366.4 ps, and the tag's clock pin from 440.6 to 381.2 ps.
  set leaves [free_leaves [[$block findBTerm clk] getNet]]
  set by_leaf {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend by_leaf [[$iterm getNet] getName] $iterm
      }
    }
  }
  set moving {}
  dict for {leaf_name iterms} $by_leaf {
    if {[llength $iterms] > 1} {
      lappend moving {*}$iterms
    }
  }
  foreach iterm $moving {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_arrival 1e30
    foreach net $leaves {
      if {[dict exists $by_leaf [$net getName]]} continue
      lassign [leaf_driver $net] driver dx dy
      if {abs($dx - $x) + abs($dy - $y) > 15000} continue
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      if {$arrival < $best_arrival} {
        set best $net
        set best_arrival $arrival
        set best_distance [expr {abs($dx - $x) + abs($dy - $y)}]
      }
    }
    if {$best eq ""} {
      error "no free leaf within 15 um of [[$iterm getInst] getName]"
    }
    set old_name [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $best
    dict set by_leaf [$best getName] [list $iterm]
    puts [format "Clocked %s from %s instead of %s, %.1f um away, driver reached at %.1f ps" [[$iterm getInst] getName] \
      [$best getName] $old_name [expr {$best_distance / 1000.0}] $best_arrival]
  }

  # Find the long wires behind SRAM outputs on missing read paths
  # In the run of 13658dc the read path from the tag u_tag1 into u_counter_cache.s3_hit_q missed setup by 24.1 ps after the
  # repair and the threshold swap, with every cell SLVT: 103.2 ps of it was the routed wire from rd_out[15] (34.5 fF) to its
  # first gate, which the repair had left as it was. Clocking the tag earlier or the capture register later gained too
  # little (no clock net near the tag reached 20 ps before its own; no leaf within 15 um of s3_hit_q reached the 34 ps later
  # that the miss and the reroute's drift asked for). Each SRAM output on a path within 25 ps of missing on the routed
  # wires, whose wire to its latest load takes more than 50 ps, gets an SLVT buffer halfway to its loads, so that each half
  # carries about a quarter of the wire's delay. Splitting only the outputs that missed there (three of u_tag1's) left the
  # next one, rd_out[12] with 76.2 ps of wire, 5.7 ps short after the reroute and the swap: the repair and the reroute take
  # 10 to 20 ps from these paths. The outputs are chosen here, on the routed wires; the buffers go in after the repair,
  # which would otherwise judge them on the estimate, and whose estimate already passes these paths.
  set long_outputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack >= 25} continue
      set wire 0
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        foreach edge {rise fall} {
          set wire [expr {max($wire, [get_property $load_pin arrival_max_$edge] - [get_property $pin arrival_max_$edge])}]
        }
      }
      if {$wire > 50} {
        lappend long_outputs [list $iterm $wire $slack]
      }
    }
  }

  # The clock leaf drivers against the clock slew limit on the routed wires (flow/clock_gates.tcl): 80 ps at the slow
  # corner is about 55 ps at TT
  size_clock_leaves "Clock leaves on the routed wires" 80 1 0
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 6 -allow_setup_violations
  # Split the long wires found above
  set split 0
  foreach entry $long_outputs {
    lassign $entry iterm wire slack
    set inst [$iterm getInst]
    set sx 0
    set sy 0
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
        incr loads
      }
    }
    if {!$loads} continue
    lassign [$iterm getAvgXY] found px py
    set x [expr {($px + $sx / $loads) / 2000.0}]
    set y [expr {($py + $sy / $loads) / 2000.0}]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name sram_split_$split -net_name sram_split_net_$split
    puts [format "Split the wire behind %s/%s (%.1f ps to its latest load, slack %.1f ps on the routed wires) at %.1f %.1f um" \
      [$inst getName] [[$iterm getMTerm] getName] $wire $slack $x $y]
    incr split
  }
  puts "Split $split SRAM output wires"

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
