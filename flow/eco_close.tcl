# Closing repair on the routed, repaired and swapped database
#
# The routed repair (flow/eco.tcl, flow/eco_route.tcl, flow/eco_swap.tcl) of the run of 3b4e9ad left two kinds of miss that a
# threshold swap cannot mend, and sign-off's timing of that run's final database read the same figures as this stage:
# - The scan_mode port drove its six loads, 220 um away, over 34 fF of wire with no buffer: 0.333 ns of slew at SS against
#   0.32 on six pins, in both modes. Placement's buffer_ports (flow/place.tcl) skips an input that the flow's constraints
#   hold by case analysis, and the slew repairs do not see such a net.
# - Four look-ahead registers (look_block[10], [14], [18], [8]) missed setup by up to 15.7 ps (TNS 29.1 ps) behind one
#   fanout buffer, a BUFx4f with 24 loads on 49 fF, whose output slew was 108 ps at SS; every cell on those paths was SLVT
#   already.
# Each input port whose net reaches anything but a single buffer gets an SLVT buffer at the port, and each buffer on a path
# within 5 ps of missing whose output slew at SS is over 50 ps is sized to the drive that brings it to 50 ps. Both edits keep
# every other cell where it is. The routed wires stay attached to the nets whose drivers change size, so the design is timed
# on them until the changed nets are routed again by flow/eco_route.sh, which then swaps Vt on what is still within 5 ps.
set start_db $::env(FLOW_OUT)/5_3_eco.odb
source flow/setup.tcl
set close $out/close
file mkdir $close
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed wires
# The threshold swaps kept every wire, so the routed repair's extraction is this database's; the constraints follow the
# parasitics, as in flow/eco.tcl.
read_spef -corner slow $out/5_3_eco_end.spef
read_spef -corner fast $out/5_3_eco_end.spef
set ::clock_tree_built 1
read_constraints constraints/pwe_flow.sdc
set_propagated_clock [all_clocks]
proc report_state {label} {
  puts [format "%s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "Swapped"

# Record each net's pins and places, as flow/eco.tcl does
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
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# Buffer the input ports that have none
# The clock inputs have their trees. A port whose only load is a buffer is buffered already.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {[llength $loads] == 0} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set name [$bterm getName]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx6f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name port_buffer_$name -net_name port_buffer_net_$name
  puts [format "Buffered input port %s (%d loads) at %.1f %.1f um" $name [llength $loads] $x $y]
  incr port_buffers
}
puts "Buffered $port_buffers input ports"

# Size the slow buffers on paths within 5 ps of missing
# The drive needed is the present drive times the slew over 50 ps; the buffer takes the first size on its ladder that
# gives it, in its own threshold flavour. Each pass times the design again.
proc drive_of {kind} {
  regexp {x(\d+)} $kind -> whole
  return [expr {double($whole)}]
}
set ladders [list \
  {BUFx4f BUFx6f BUFx12f BUFx16f BUFx24} \
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}]
set target_ps 50.0
set resized {}
for {set pass 1} {$pass <= 4 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 5} {incr pass} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 5] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind flavour]} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $target_ps} continue
      set need [expr {[drive_of $kind] * $slew / $target_ps}]
      set next ""
      foreach ladder $ladders {
        set at [lsearch -exact $ladder $kind]
        if {$at < 0} continue
        foreach candidate [lrange $ladder [expr {$at + 1}] end] {
          set next $candidate
          if {[drive_of $candidate] >= $need} break
        }
        break
      }
      if {$next eq "" || [$db findMaster ${next}_$flavour] eq "NULL"} continue
      dict set cells [$inst getName] [list $kind ${next}_$flavour $slew]
    }
  }
  if {[dict size $cells] == 0} break
  dict for {name entry} $cells {
    lassign $entry kind master slew
    [$block findInst $name] swapMaster [$db findMaster $master]
    dict set resized $name $master
    puts [format "Sized %s from %s to %s (output slew %.1f ps at SS)" $name $kind $master $slew]
  }
  report_state "Sizing pass $pass"
}
puts "Sized [dict size $resized] buffers"
report_state "Closed"
report_check_types -max_slew -max_capacitance -violators > $close/electrical.rpt

# Legalize the new and resized cells only, then hand the changed nets to the router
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
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Rerouting $name"
  incr changed
}
puts "Rerouting $changed changed nets"
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# The reroute and the swaps after it run in flow/eco_route.sh and flow/eco_swap.tcl, on the folder of this stage
set record [open $close/5_3_eco_changed.txt w]
puts $record $changed
close $record
# When nothing changed, flow/eco_route.tcl starts from 5_2_route.odb, which is then this database as it came in.
check_placement -verbose
write_db $close/5_3_eco_repair.odb
if {$changed == 0} {
  write_db $close/5_2_route.odb
}
