# Clock gates as the last stage of the clock tree
#
# The RTL gives each array row and each register group its own clock gate, and a row's flops lie wherever their bit's data
# path puts them: an ingress store row's 36 flops span 70 by 165 um. Left as they are, the tree builder puts the gates on a
# tree apart from the free registers and builds a tree of up to four levels below each gate, and a row's arrival then
# depends on how far its flops lie apart (the store rows came out about 60 ps after the mean at SS). Here every gate is
# cloned by location instead, so that each copy drives a small cluster of its flops straight, and the free registers get one
# buffer of their own on each leaf of the tree after it is built. Every register then sits one cell below a leaf of one
# tree: a gate or that buffer.
#
# The copies are logically the gate itself (same clock, enable and test enable), so the netlist keeps the RTL's function;
# the rows that a gate drives are split, not changed.

# Split sinks {iterm x y} into parts of at most max_sinks whose bounding box has a half-perimeter of at most max_span (DBU)
# Each split halves a part at the median of its longer side, so the result depends only on the sinks and their order.
proc split_gate_sinks {sinks max_sinks max_span} {
  set n [llength $sinks]
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$n <= 1 || ($n <= $max_sinks && $dx + $dy <= $max_span)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {$n / 2}]
  return [concat [split_gate_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_gate_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

# The gate master for a part of n sinks, in the flavour of the clock buffers
proc gate_master {n} {
  if {$n <= 8} {
    set name ICGx2_ASAP7_75t_L
  } elseif {$n <= 16} {
    set name ICGx3_ASAP7_75t_L
  } else {
    set name ICGx4_ASAP7_75t_L
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock gate master $name is not in the database"
  }
  return $master
}

# Clone every clock gate by location; returns the names of the nets that the gates drive
proc clone_clock_gates {max_sinks max_span_um} {
  set block [ord::get_db_block]
  set max_span [expr {int($max_span_um * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gated_nets {}
  set clones 0
  set index 0
  foreach gate $gates {
    set out_net [[$gate findITerm GCLK] getNet]
    if {$out_net eq "NULL"} {
      error "clock gate [$gate getName] drives nothing"
    }
    set sinks {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} {
      error "clock gate [$gate getName] has no sink"
    }
    set parts [split_gate_sinks $sinks $max_sinks $max_span]
    set first 1
    foreach part $parts {
      set xs {}
      set ys {}
      foreach sink $part {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
      }
      set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set master [gate_master [llength $part]]
      if {$first} {
        # The first part keeps the gate and its net
        $gate swapMaster $master
        set copy $gate
        set net $out_net
        set first 0
      } else {
        incr index
        set copy [odb::dbInst_create $block $master "clkgate_copy_${index}"]
        set net [odb::dbNet_create $block "clkgate_copy_${index}_gclk"]
        $net setSigType CLOCK
        # The test enable comes from the scan enable net of a scan flop of the part, where there is one, so that the copy
        # loads the scan enable's tree where its flops do (the first trial, with every copy on its gate's net, missed the
        # flow's scan enable timing by 42 ps); it is the same signal.
        set local_se NULL
        foreach sink $part {
          set se [[[lindex $sink 0] getInst] findITerm SE]
          if {$se ne "NULL" && [$se getNet] ne "NULL"} {
            set local_se [$se getNet]
            break
          }
        }
        foreach pin [$copy getITerms] {
          set mterm [[$pin getMTerm] getName]
          if {$mterm eq "GCLK"} {
            $pin connect $net
          } elseif {$mterm eq "SE" && $local_se ne "NULL"} {
            $pin connect $local_se
          } elseif {[$pin isInputSignal]} {
            set source [[$gate findITerm $mterm] getNet]
            if {$source ne "NULL"} {
              $pin connect $source
            }
          }
        }
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      # Centre the gate on its part; legalization finds it a site
      $copy setLocation [expr {$cx - [[$copy getMaster] getWidth] / 2}] $cy
      $copy setPlacementStatus PLACED
      lappend gated_nets [$net getName]
    }
  }
  puts "Cloned [llength $gates] clock gates by location into [llength $gated_nets] (up to $max_sinks sinks within $max_span_um um half-perimeter): $clones copies"
  return $gated_nets
}

# Put the free registers of every leaf one buffer below it
# A leaf of the tree drives gates and free registers side by side; a gate adds its own delay before its registers, so the
# free registers get one buffer, placed at their centre, that stands in for it. Returns the number of buffers.
proc buffer_free_registers {root_nets master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "buffer master $master_name is not in the database"
  }
  set queue $root_nets
  set leaves {}
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $name]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  set index 0
  foreach leaf $leaves {
    lassign $leaf net registers
    set sx 0
    set sy 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set n [llength $registers]
    incr index
    set buffer [odb::dbInst_create $block $master "clkbuf_free_${index}"]
    set out [odb::dbNet_create $block "clknet_free_${index}"]
    $out setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $out
      }
    }
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n}]
    $buffer setPlacementStatus PLACED
  }
  puts "Put the free registers of $index leaves one $master_name below their leaf"
  return $index
}

# Print the mean, earliest and latest clock arrival at the registers of clk behind a gate and behind a free buffer at a
# corner, in ps
proc report_gate_balance {label corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} continue
    set net [sta::sta_to_db_net [$pin net]]
    set kind other
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gated" : "free"}]
        }
      }
    }
    dict lappend groups $kind [sta::time_sta_ui [dict get $corners $corner]]
  }
  foreach kind {gated free other} {
    if {![dict exists $groups $kind]} continue
    set values [dict get $groups $kind]
    puts [format "%s: %s registers at %s: %d, mean %.1f ps, earliest %.1f, latest %.1f" $label $kind $corner \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# Delay the clock of registers that still miss setup (useful skew)
# A register whose D pin misses setup at the slow corner, whose own outputs keep out_margin ps or more, and which is no port
# register, gets its clock pin moved behind one more 2x buffer on its clock net, about 25 ps later at SS; the registers of
# one clock net share that buffer, placed at their centre. The hold repair after it covers what the later edge takes from
# hold. The ingress look-ahead register is the case: its capture leaf sat 47 ps before its launch leaf after the tree, and
# its path is on SLVT cells already. A register moved before may be moved again, behind a buffer on its new clock net, and
# while its slack is under delayed_margin ps rather than under zero. Returns the number of registers moved.
proc delay_late_captures {port_names out_margin max_registers {delayed_margin 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set ports {}
  foreach name $port_names {
    dict set ports $name 1
  }
  set chosen {}
  set count 0
  # The path ends are read before any pin property, since a property that updates the timing frees them.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $delayed_margin] {
    lappend ends [list [$path_end pin] [$path_end slack]]
  }
  foreach end $ends {
    lassign $end pin end_slack
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
    set sta_inst [$pin instance]
    if {[dict exists $ports [get_full_name $sta_inst]]} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {$end_slack >= 0 && ![string match clknet_skew_* [[$clock_pin getNet] getName]]} continue
    set outputs_ok 1
    foreach out [get_pins -of_objects $sta_inst] {
      if {[get_property $out direction] ne "output"} continue
      set slack [get_property $out slack_max]
      if {[string is double -strict $slack] && $slack < $out_margin} {
        set outputs_ok 0
      }
    }
    if {!$outputs_ok} continue
    dict lappend chosen [[$clock_pin getNet] getName] $clock_pin
    incr count
    if {$count >= $max_registers} break
  }
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_skew_*]]
  dict for {net_name clock_pins} $chosen {
    set net [$block findNet $net_name]
    incr index
    set buffer [odb::dbInst_create $block $master "clkbuf_skew_${index}"]
    set out [odb::dbNet_create $block "clknet_skew_${index}"]
    $out setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $out
      }
    }
    set sx 0
    set sy 0
    foreach iterm $clock_pins {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
      $iterm disconnect
      $iterm connect $out
    }
    set n [llength $clock_pins]
    $buffer setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n}]
    $buffer setPlacementStatus PLACED
  }
  puts "Delayed the clock of $count registers that missed setup behind [dict size $chosen] buffers"
  return $count
}

# Size the drivers of the clock leaves for the clock slew limit
# Every register sits one cell below a leaf: a clock gate (or a copy of one), a free register's buffer or a delaying buffer.
# Chosen by load count alone, the first routed layout of the copied gates had 315 clock pins over the 60 ps limit at TT
# (up to 74.2 ps), all behind 3x gates driving 16 flops or 4x gates driving 18 over a wide box. A driver whose worst load
# pin reads more than target_ps of slew at the slow corner (about 1.46 times the slew at TT on that layout's clock pins)
# takes the smallest size of its kind whose drive is at least its own times slew over target. A gate keeps its flavour.
# A swap drops the estimated wires of the nets on the cell, so with estimate set the wires are estimated again between
# passes; on extracted wires one pass is made. Callers legalize the placement after it. Returns the drivers resized.
proc clock_leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_free_* $name] \
        || [string match clkbuf_skew_* $name]} {
      lappend drivers $inst
    }
  }
  return $drivers
}
proc clock_leaf_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins -quiet [string map {"\\" ""} [[$load getInst] getName]]/[[$load getMTerm] getName]]
      if {$pin eq ""} continue
      set value [get_property $pin slew_max]
      if {[string is double -strict $value] && $value > $slew} {
        set slew $value
      }
    }
  }
  return $slew
}
proc drive_of {kind} {
  regexp {x(\d+)(?:p(\d+))?} $kind -> whole part
  return [expr {$part eq "" ? double($whole) : double("$whole.$part")}]
}
proc size_clock_leaves {label target_ps passes estimate} {
  set ladders [list \
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC} \
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}]
  set resized {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set worst 0.0
    set over 0
    set swapped 0
    foreach inst [clock_leaf_drivers] {
      set slew [clock_leaf_slew $inst]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $target_ps} continue
      incr over
      if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind flavour]} continue
      set need [expr {[drive_of $kind] * $slew / $target_ps}]
      set next ""
      foreach ladder $ladders {
        set at [lsearch -exact $ladder $kind]
        if {$at < 0} continue
        foreach candidate [lrange $ladder [expr {$at + 1}] end] {
          set next $candidate
          if {[drive_of $candidate] >= $need} break
        }
      }
      if {$next eq ""} continue
      set master [[ord::get_db] findMaster ${next}_$flavour]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      dict set resized [$inst getName] 1
      incr swapped
    }
    puts [format "%s, pass %d: worst clock leaf slew at the slow corner %.1f ps (target %.1f), %d drivers over, %d resized" \
      $label $pass $worst $target_ps $over $swapped]
    if {!$swapped} break
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  return [dict size $resized]
}
