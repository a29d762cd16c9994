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

# Clone the clock gates by location (flow/clock_gates.tcl)
# Each copy drives up to 24 of its gate's flops within 40 um half-perimeter straight, so that every gated register sits one
# gate below a leaf. The gated netlist's first tree, built with a tree of its own below each gate, left the ingress store rows
# about 60 ps after the mean at SS, since a row's flops span the arm.
source flow/clock_gates.tcl
set gated_nets [clone_clock_gates 24 40]

# Buffer the enables and test enables again
# A copy takes its gate's enable and test enable, so a net that fed one gate now feeds its copies across the span of the
# row; in the first trial of the copies, the tree's setup check found a test enable pin 842 ps late before repair.
estimate_parasitics -placement
repair_design
detailed_placement

# Build one tree over the gates and the free registers
# Only the two clock ports get a tree, so the builder puts no tree below a gate, and with its insertion delay off it puts
# the gates and the free registers in one tree instead of two. 12x buffers and a 24x root keep clock-pin slew low over the
# 194 um die.
repair_clock_inverters
set root_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
set root_names {}
foreach net $root_nets {
  lappend root_names [$net getName]
}
clock_tree_synthesis \
  -clk_nets [join $root_names " "] \
  -no_insertion_delay \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Put the free registers one buffer below their leaf, as the gated ones are one gate below theirs
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_gate_balance "Clock arrival before the free buffers" slow
report_gate_balance "Clock arrival before the free buffers" fast
buffer_free_registers $root_nets BUFx2_ASAP7_75t_L
estimate_parasitics -placement
report_gate_balance "Clock arrival after the free buffers" slow
report_gate_balance "Clock arrival after the free buffers" fast

# Find the leaves of the free clk tree
# A leaf is a net of the tree that reaches register clock pins, now the nets of the free buffers; a net behind a clock gate
# is left out, since the SRAMs are clocked at every edge, and so is a net that reaches only gates.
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
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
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

# Give each SRAM a clock buffer of its own
# Each SRAM gets a copy of the leaf buffer nearest its clock pin, fed from that buffer's input and placed beside it, so
# that the SRAM is clocked with the registers around it without loading their leaf. Hung on the leaf itself, as before,
# the SRAM clock pin made the leaf late: in the second release run leaf 258, with u_tag1 and u_bank3 on it, reached its
# registers 117.8 ps after the mean at this stage's estimate, and its port registers were still 53.9 ps late at sign-off.
# The leaf buffers are now the free registers' 2x buffers, and a 2x copy reached an SRAM's 25 fF clock pin 110 ps after
# the registers' mean in the first trial of the copies, so the SRAM's buffer is a 12x one in the same place.
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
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
          set best $driver
          set best_distance $distance
        }
      }
    }
  }
  set leaf_buffer [$best getInst]
  set feed ""
  foreach pin [$leaf_buffer getITerms] {
    if {[$pin isInputSignal]} {
      set feed [$pin getNet]
    }
  }
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  lassign [$leaf_buffer getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setOrient [$leaf_buffer getOrient]
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $feed
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  puts [format "Clocked %s from %s, a copy of %s fed from %s, %.1f um away" [[$iterm getInst] getName] [$buffer getName] \
    [$leaf_buffer getName] [$feed getName] [expr {$best_distance / 1000.0}]]
  incr sram_index
}

# Move each branch buffer to its leaves
# The tree builder lays its H-tree over the bounding box, and the branch points that fall in the notch are legalized to
# the notch edge or to the west edge of the short arm: in the second release run the buffers feeding the leaves at the
# arm's north end stood 70 to 100 um south of them, each driving nine leaf buffers over one long wire, and those leaves
# reached their registers up to 54 ps after the mean at sign-off (15 port registers over the 45.45 ps port skew limit).
# A buffer that feeds leaf buffers and stands more than 40 um from their centroid moves to it, so that the long wire
# carries one buffer input instead of nine; legalization below finds it a site.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set branch_buffers {}
foreach net $leaves {
  set branch [net_driver_inst [input_net [net_driver_inst $net]]]
  if {$branch ne "NULL" && [is_tree_buffer $branch]} {
    dict set branch_buffers [$branch getName] $branch
  }
}
set moved_branches 0
dict for {name branch} $branch_buffers {
  set sx 0
  set sy 0
  set loads 0
  foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] lx ly
      incr sx $lx
      incr sy $ly
      incr loads
    }
  }
  lassign [$branch getLocation] bx by
  set cx [expr {$sx / $loads}]
  set cy [expr {$sy / $loads}]
  set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
  if {$distance > 40000} {
    $branch setLocation $cx $cy
    incr moved_branches
    puts [format "Moved %s %.1f um to the centroid of its %d loads at %.1f %.1f um" $name [expr {$distance / 1000.0}] \
      $loads [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  }
}
puts "Moved $moved_branches of [dict size $branch_buffers] branch buffers to their leaves"

# Join the new cells' supplies and legalize
global_connect
estimate_parasitics -placement
detailed_placement

# Size the leaf drivers for the clock slew limit (flow/clock_gates.tcl)
# 65 ps at the slow corner is about 45 ps at TT, which leaves room under the 60 ps limit for the routed wires.
estimate_parasitics -placement
if {[size_clock_leaves "Clock leaves after the tree" 65 3 1]} {
  global_connect
  detailed_placement
}

# Speed up the late leaves
# The drivers of a branch whose leaves are still late on average, and then the leaf buffers still late, are swapped to
# their SLVT flavour, which has the same footprint and needs no placement. Port budgets are read after this, so the
# arrivals are measured here on propagated clocks with the budgets still counting from the clock.
source flow/port_registers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_names [port_register_names]
report_port_skew "Port skew after the tree" slow $port_names
report_port_skew "Port skew after the tree" fast $port_names

# {leaf net name: worst offset of its registers from the mean at the slow corner, in ps}
proc leaf_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    set offset [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    if {![dict exists $offsets $net] || $offset > [dict get $offsets $net]} {
      dict set offsets $net $offset
    }
  }
  return $offsets
}
proc swap_to_slvt {inst} {
  set db [ord::get_db]
  if {[regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster] && [$db findMaster $faster] ne "NULL"} {
    $inst swapMaster [$db findMaster $faster]
    return 1
  }
  return 0
}
set late_bound 20
set offsets [leaf_offsets]
set by_branch {}
foreach net $leaves {
  set name [$net getName]
  if {![dict exists $offsets $name]} continue
  set leaf_buffer [net_driver_inst $net]
  set branch_buffer [net_driver_inst [input_net $leaf_buffer]]
  if {$branch_buffer ne "NULL" && [is_tree_buffer $branch_buffer]} {
    dict lappend by_branch [$branch_buffer getName] [dict get $offsets $name]
  }
}
set swapped_branches 0
dict for {name values} $by_branch {
  if {[tcl::mathop::+ {*}$values] / [llength $values] > $late_bound} {
    incr swapped_branches [swap_to_slvt [$block findInst $name]]
  }
}
# A swap drops the estimated wires of the nets on the cell, so they are estimated again before each measure.
estimate_parasitics -placement
set offsets [leaf_offsets]
set swapped_leaves 0
foreach net $leaves {
  set name [$net getName]
  if {[dict exists $offsets $name] && [dict get $offsets $name] > $late_bound} {
    incr swapped_leaves [swap_to_slvt [net_driver_inst $net]]
  }
}
estimate_parasitics -placement
puts "Swapped to SLVT: $swapped_branches branch buffers whose leaves were on average over $late_bound ps late, $swapped_leaves leaf buffers still over"
report_port_skew "Port skew after the swaps" slow $port_names
report_port_skew "Port skew after the swaps" fast $port_names

# Leave room under the port skew limit
# Release 1.0 came out of this stage at 27.2 ps at FF on this machine and was signed off at 33.2 ps, but a run of it on
# another machine was signed off at 44.2 ps against 45.45. A port register more than 30 ps late at either corner gets the
# driver of its clock pin, and that driver's own driver, swapped to SLVT; one more than 30 ps early gets an SLVT driver back
# to LVT. The stage stops when a port register is still more than 36 ps off, which leaves about 9 ps for the routed wires.
proc swap_to_lvt {inst} {
  set db [ord::get_db]
  if {[regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} slower] && [$db findMaster $slower] ne "NULL"} {
    $inst swapMaster [$db findMaster $slower]
    return 1
  }
  return 0
}
proc clock_driver {pin} {
  set net [sta::sta_to_db_net [$pin net]]
  if {$net eq "NULL"} {
    return NULL
  }
  return [net_driver_inst $net]
}
set room_target 30.0
set room_stop 36.0
for {set pass 1} {$pass <= 3} {incr pass} {
  set late {}
  set early {}
  foreach corner {slow fast} {
    lassign [port_register_offsets clk $corner $port_names] mean offsets
    dict for {name offset} $offsets {
      set driver [clock_driver [sta::find_pin $name]]
      if {$driver eq "NULL"} continue
      if {$offset > $room_target} {
        dict set late [$driver getName] 1
        set upstream [input_net $driver]
        if {$upstream ne "NULL" && [net_driver_inst $upstream] ne "NULL"} {
          dict set late [[net_driver_inst $upstream] getName] 1
        }
      } elseif {$offset < -$room_target} {
        dict set early [$driver getName] 1
      }
    }
  }
  set faster 0
  set slower 0
  foreach name [dict keys $late] {
    incr faster [swap_to_slvt [$block findInst $name]]
  }
  foreach name [dict keys $early] {
    if {![dict exists $late $name]} {
      incr slower [swap_to_lvt [$block findInst $name]]
    }
  }
  estimate_parasitics -placement
  puts "Port skew room pass $pass: [dict size $late] late and [dict size $early] early drivers, $faster to SLVT, $slower to LVT"
  if {$faster + $slower == 0} break
}
set room_worst 0.0
foreach corner {slow fast} {
  report_port_skew "Port skew after the room passes" $corner $port_names
  lassign [port_register_offsets clk $corner $port_names] mean offsets
  dict for {name offset} $offsets {
    set room_worst [expr {max($room_worst, abs($offset))}]
  }
}
if {$room_worst > $room_stop} {
  error [format "a port register is %.1f ps off its clock's mean after the tree, over the %.1f ps that leaves room for routing" \
    $room_worst $room_stop]
}

# Read the port budgets against the built trees
# With the tree built, each port delay counts from the registers' mean clock arrival at every corner.
set ::clock_tree_built 1
read_constraints constraints/pwe_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_port_skew "Port skew with the port budgets" slow $port_names
report_port_skew "Port skew with the port budgets" fast $port_names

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

# Delay the clock of the registers that setup repair left short (flow/clock_gates.tcl)
# Without it, the first run of the copied gates ended this stage at -29.9 ps and global route's repair at -46.6 ps, on the
# ingress look-ahead register behind a path of SLVT cells whose capture leaf sat 47 ps before its launch leaf. One round took
# that run's placement from -30.6 to -12.9 ps and left the look-ahead register 32.5 ps short at global route, so a register
# still short after a round may be delayed again behind one more buffer, up to three rounds, for as long as its own outputs
# keep the margin. Two rounds took that placement to +0.1 ps, but global route then read the look-ahead register 24.4 ps
# short again, so a register delayed before is delayed again while it keeps less than 15 ps.
for {set round 1} {$round <= 3} {incr round} {
  if {![delay_late_captures $port_names 60 400 15]} break
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  puts [format "Setup after delaying clocks, round %d: worst slack %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
# Join the delaying buffers' supplies and estimate again
# Hold repair stopped with EST-0104 (inconsistent parasitics state) when it followed global_connect without an estimate.
global_connect
estimate_parasitics -placement
if {[size_clock_leaves "Clock leaves after the delayed clocks" 65 3 1]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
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
