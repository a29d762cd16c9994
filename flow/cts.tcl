# Clock trees, then setup and hold repair against the built trees

set start_db $::env(FLOW_OUT)/4_place.odb
source flow/setup.tcl
read_constraints constraints/pwe_flow.sdc
set block [ord::get_db_block]

# Take the SRAMs off the clock net
# The tree builder puts macro clock pins on a tree of their own, which arrives well before the registers' tree. Each SRAM is
# hung on a leaf of the register tree after the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Took [llength $sram_clock_pins] SRAM clock pins off the tree"

# Estimate clock wires on M5
# The trees are routed on M5 to M7, which have less resistance than the platform's clock estimate.
set_wire_rc -clock -layer M5

# Build the trees
# 12x buffers and a 24x root keep clock-pin slew low over the 194 um die. The builder's own clustering gave less skew than
# smaller clusters with level balancing (133 against 210 ps at the slow corner before repair), which left the clock gates'
# branches early.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Find the leaves of the free clk tree
# A leaf is a net of the tree that reaches register clock pins; a net behind a clock gate is left out, since the SRAMs are
# clocked at every edge.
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

set clk_net [[$block findBTerm clk] getNet]
set leaves [free_leaves $clk_net]
puts "The free clk tree has [llength $leaves] leaf nets"
if {![llength $leaves]} {
  error "no leaf of the free clk tree was found"
}

# Hang each SRAM on the nearest leaf
# The leaf whose driver is nearest to the SRAM's clock pin takes it, so the SRAM is clocked with the registers around it.
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  puts [format "Clocked %s from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# Join the new cells' supplies and legalize
global_connect
estimate_parasitics -placement
detailed_placement

# Read the port budgets against the built trees
# With the tree built, each port delay counts from the registers' mean clock arrival at every corner.
set ::clock_tree_built 1
read_constraints constraints/pwe_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Repair setup, then hold
# Hold is repaired at the fast corner with a margin that stands in for the routed wire and the difference between the
# flow's estimate and sign-off's extraction; setup repair is called again while the last call gained 10 ps or more.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Setup after the tree: worst slack %.1f ps" $worst]
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -repair_tns 100
  set repaired [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "Setup round %d: worst slack %.1f ps" $round $repaired]
  if {$repaired >= 0 || $repaired - $worst < 10} {
    break
  }
  set worst $repaired
}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
puts [format "After repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Require every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/5_cts.odb
