# Scan stitching

set block [ord::get_db_block]

# Trace a clock net back to its port
# Clock gates and buffers are passed through their clock input, so a gated flop belongs to its root clock.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set source [$inst findITerm $input]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          return [clock_root [$source getNet]]
        }
      }
    }
  }
  return ""
}

# Find the flop that a synchronizer's first stage feeds
# The second stage sits behind at most two gates of its synchronous reset.
proc second_stage {flop} {
  set frontier [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  error "no second stage found behind [$flop getName]"
}

# Group the scan flops by clock
# A synchronizer's first stage is kept with its own second stage, so that no chain leaves a first stage for another flop.
set units [dict create clk {} ring_clk {}]
set seconds {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [regexp {_sync\.first_stage} [$inst getName]]} {
    set second [second_stage $inst]
    dict set seconds [$second getName] [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $seconds [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  set members [list $inst]
  if {[regexp {_sync\.first_stage} [$inst getName]]} {
    lappend members [second_stage $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend units $root [list $x $y $members]
}

# Take each chain's end registers from those nearest its ports
# The scan ports are on the north stub, and a chain that ends far from its scan_out reaches the port through a string of
# repeaters, which missed the port's output budget in func. Each chain therefore starts at the free register nearest its
# scan_in and ends at the one nearest its scan_out. Synchronizer pairs stay in the body.
proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc take_nearest {clock_units place} {
  upvar $clock_units units
  lassign $place px py
  set best -1
  set best_distance 0
  set index 0
  foreach unit $units {
    lassign $unit x y members
    if {[llength $members] == 1} {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  set unit [lindex $units $best]
  set units [lreplace $units $best $best]
  return [list [lindex $unit 2] $best_distance]
}
set dbu [$block getDbUnitsPerMicron]
set heads {}
set tails {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
  set clock_units [dict get $units $clock]
  lassign [take_nearest clock_units [port_place "scan_in\[$chain\]"]] head head_distance
  lassign [take_nearest clock_units [port_place "scan_out\[$chain\]"]] tail tail_distance
  dict set units $clock $clock_units
  lappend heads $head
  lappend tails $tail
  puts [format "Chain %d ends: %s %.1f um from scan_in, %s %.1f um from scan_out" $chain [[lindex $head 0] getName] \
    [expr {$head_distance / double($dbu)}] [[lindex $tail 0] getName] [expr {$tail_distance / double($dbu)}]]
}

# Order each clock's flops along a serpentine of 6 um bands
# Alternate bands run east and west, so neighbours in a chain are neighbours on the die.
set band [expr {6 * [$block getDbUnitsPerMicron]}]
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $members]
  }
  set ordered {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $unit 2]
  }
  return $ordered
}

# Cut the core order into 15 chains of even length
set core_units [serpentine [dict get $units clk] $band]
set core_flops 0
foreach members $core_units {
  incr core_flops [llength $members]
}
set chains [lrepeat 16 {}]
set chain 0
set filled 0
foreach members $core_units {
  if {$filled >= ($chain + 1) * $core_flops / 15.0 && $chain < 14} {
    incr chain
  }
  lset chains $chain [concat [lindex $chains $chain] $members]
  incr filled [llength $members]
}
lset chains 15 [concat {*}[serpentine [dict get $units ring_clk] $band]]
for {set chain 0} {$chain < 16} {incr chain} {
  lset chains $chain [concat [lindex $heads $chain] [lindex $chains $chain] [lindex $tails $chain]]
}

# Connect each chain from its scan_in port to its scan_out port
# SDFH has only QN, so the chain inverts at every flop. scan_out leaves its tie net for the last flop's QN, and a tie or
# buffer that is left without a load goes.
set list_file [open $out/scan_chains.json w]
puts $list_file "\["
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
  set names [lmap flop $flops {string cat "\"" [$flop getName] "\""}]
  puts $list_file "  {\"chain\": $chain, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\","
  puts $list_file "   \"length\": [llength $flops], \"flops\": \[[join $names {, }]\]}[expr {$chain < 15 ? "," : ""}]"
  puts "Chain $chain on $clock: [llength $flops] flops"
}
puts $list_file "\]"
close $list_file

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
