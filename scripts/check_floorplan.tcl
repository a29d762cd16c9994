# Floorplan and scan check

set database $::env(CHECK_DB)
set record_file $::env(CHECK_RECORD)
read_db $database
source flow/kit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "Checking $database against $record_file"

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Read the floorplan record
set record [dict create]
set file [open $record_file]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set record {*}$line
  }
}
close $file

# Outline
puts "Checking the outline"
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set notch_x [dict get $record notch_x_um]
set notch_y [dict get $record notch_y_um]
if {abs($width - [dict get $record die_width_um]) > 0.01 || abs($height - [dict get $record die_height_um]) > 0.01} {
  fail "die is $width x $height um, the record says [dict get $record die_width_um] x [dict get $record die_height_um]"
}
if {$height / $width < 1.15 || $height / $width > 1.25} {
  fail [format "H/W is %.3f, outside 1.15 to 1.25" [expr {$height / $width}]]
}
if {abs($notch_x - $width / 3) > 1.08 || abs($notch_y - $height / 2) > 1.08} {
  fail "notch starts at x $notch_x and y $notch_y um, not at W/3 and H/2"
}
if {abs($width - 194.40) > 0.01 || abs($height - 233.28) > 0.01 || abs($notch_x - 64.80) > 0.01 || abs($notch_y - 116.64) > 0.01} {
  fail "the outline is not the one fixed at RTL freeze (194.40 x 233.28 um, notch from x 64.80 and y 116.64 um)"
}
puts [format "  die %.2f x %.2f um, notch x %.2f to %.2f, y %.2f to %.2f" $width $height $notch_x $width $notch_y $height]

# Notch keep-out
puts "Checking the notch keep-out"
proc in_notch {box} {
  global notch_x notch_y
  return [expr {[um [$box xMax]] > $notch_x + 0.001 && [um [$box yMax]] > $notch_y + 0.001}]
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([um [$box xMin]] - $notch_x) < 0.01 && abs([um [$box yMin]] - $notch_y) < 0.01 && ![$blockage isSoft]} {
    set covered 1
  }
}
if {!$covered} {
  fail "no hard placement blockage covers the notch"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([um [$box xMin]] - $notch_x) < 0.01 && abs([um [$box yMin]] - $notch_y) < 0.01} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    fail "the notch is open on [$layer getName]"
  }
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "row [$row getName] enters the notch"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
    incr intruders
    if {$intruders <= 5} {
      fail "[$inst getName] lies in the notch"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        fail "[$net getName] has a [[$box getTechLayer] getName] shape in the notch"
        break
      }
    }
  }
}
puts "  $intruders instances in the notch"

# Notch edge clearance
# Each routing layer blocks the notch itself and, at its keep-away outside the notch (flow/kit.tcl: a pitch, or a wide shape's
# spacing on signal layers if larger), a strip at least its minimum width wide along the west and south edges. No cell but
# fill comes within 0.54 um of the west edge, and no north-stub pin within the widest keep-away.
puts "Checking the clearance at the notch edges"
proc covers {box x0 y0 x1 y1} {
  expr {[um [$box xMin]] <= $x0 + 0.001 && [um [$box yMin]] <= $y0 + 0.001 && [um [$box xMax]] >= $x1 - 0.001 && [um [$box yMax]] >= $y1 - 0.001}
}
set widest_pitch 0.0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set pitch [um [notch_keep_away $layer]]
  set min_width [um [$layer getWidth]]
  set widest_pitch [expr {max($widest_pitch, $pitch)}]
  set edge_x [expr {$notch_x - $pitch}]
  set edge_y [expr {$notch_y - $pitch}]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne [$layer getName]} continue
    if {[covers $box $notch_x $notch_y $width $height]} { dict set found notch 1 }
    if {[covers $box $edge_x $edge_y [expr {$edge_x + $min_width}] $height]} { dict set found west 1 }
    if {[covers $box $edge_x $edge_y $width [expr {$edge_y + $min_width}]]} { dict set found south 1 }
  }
  foreach part {notch west south} {
    if {![dict exists $found $part]} {
      fail "[$layer getName] has no obstruction over the [expr {$part eq "notch" ? "notch" : "$part edge [format %.3f $pitch] um off the notch"}]"
    }
  }
}
set crowding 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [regexp {^FILLER} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box xMax]] > $notch_x - 0.54 + 0.001 && [um [$box yMax]] > $notch_y - 0.27 + 0.001 && ![in_notch $box]} {
    incr crowding
    if {$crowding <= 5} {
      fail "[$inst getName] stands within 0.54 um of the notch's west edge"
    }
  }
}
set nearest_pin 1e9
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax] && [um [$box xMax]] <= $notch_x} {
      set nearest_pin [expr {min($nearest_pin, $notch_x - [um [$box xMax]])}]
    }
  }
}
if {$nearest_pin < $widest_pitch} {
  fail [format "a north-stub pin stands %.3f um from the notch, under the %.3f um keep-away" $nearest_pin $widest_pitch]
}
puts [format "  every routing layer kept its keep-away off the notch, %d cells in the 0.54 um strip, nearest stub pin %.2f um away" \
  $crowding $nearest_pin]

# Utilization
puts "Checking the utilization"
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
# The start is the netlist that placement starts from: the synthesized cells and the scan swap's area (design review,
# finding A1). A record without the swap's area, as release 1.0's floorplan wrote it, cannot be read as a start.
foreach key {synthesized_cell_area_um2 scan_swap_area_um2 start_cell_area_um2 start_utilization free_area_um2} {
  if {![dict exists $record $key]} {
    fail "the floorplan record has no $key"
    dict set record $key 0.0
  }
}
set start [dict get $record start_utilization]
if {abs([dict get $record free_area_um2] - $free_area) > 1.0} {
  fail "free area is $free_area um2, the floorplan recorded [dict get $record free_area_um2]"
}
set start_sum [expr {[dict get $record synthesized_cell_area_um2] + [dict get $record scan_swap_area_um2]}]
if {abs($start_sum - [dict get $record start_cell_area_um2]) > 0.2} {
  fail [format "the recorded start, %.1f um2, is not the synthesized cells and the scan swap, %.1f um2" \
    [dict get $record start_cell_area_um2] $start_sum]
}
if {abs($start - [dict get $record start_cell_area_um2] / $free_area) > 0.0002} {
  fail [format "the recorded starting utilization %.4f is not the start's cells over the free area, %.4f" $start \
    [expr {[dict get $record start_cell_area_um2] / $free_area}]]
}
# The outline was sized for 46% at RTL freeze and is fixed since, so RTL added later raises the start. A miss listed
# under the key utilization in signoff/pending is printed and counted as open, and a listed row with nothing under it fails.
set listed ""
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set pending [open $pending_file]
  foreach line [split [read $pending] "\n"] {
    if {[lindex $line 0] eq "utilization"} {
      set listed [string trim [string range $line [string length "utilization"] end]]
    }
  }
  close $pending
}
if {abs($start - 0.46) > 0.01} {
  set message [format "starting utilization is %.1f%%, not 46%%" [expr {100 * $start}]]
  if {$listed ne ""} {
    puts "OPEN $message ($pending_file: $listed)"
  } else {
    fail $message
  }
} elseif {$listed ne ""} {
  fail "$pending_file lists utilization, but the starting utilization meets 46%"
}
puts [format "  free area %.0f um2, starting utilization %.1f%% (%.0f um2 after the scan swap), now %.1f%%" $free_area \
  [expr {100 * $start}] [dict get $record start_cell_area_um2] [expr {100 * $cell_area / $free_area}]]

# Macros
puts "Checking the macros"
set halo [dict get $record halo_um]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, not 9"
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master in $withdrawn_macros || $master ni {fakeram_256x64 fakeram7_64x28}} {
    fail "$name is a $master"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name stands [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {[in_notch $box]} {
    fail "$name lies in the notch"
  }
  set halo_dbu [expr {round($halo * $dbu) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$row_box xMax] > [$box xMin] - $halo_dbu && [$row_box yMin] < [$box yMax] + $halo_dbu && [$row_box yMax] > [$box yMin] - $halo_dbu} {
      fail "row [$row getName] enters the $halo um halo of $name"
      break
    }
  }

  # Keep the pin channel clear
  # The pins are on the master's west edge, so they face west at R0 and east at MY.
  if {[$inst getOrient] eq "R0"} {
    set channel [list [expr {[$box xMin] - round($halo * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($halo * $dbu)}] [$box yMax]]
  }
  lassign $channel x0 y0 x1 y1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      fail "[$other getName] stands in the pin channel of $name"
    }
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Bank block in the short arm
set banks {}
set tags {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend tags [$inst getName]
  } elseif {[string match u_counter_cache.* [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set tags [lsort -dictionary $tags]
if {[llength $banks] == 4 && [llength $tags] == 2} {
  set west_column [lmap name [lrange $banks 0 1] {$block findInst $name}]
  set east_column [lmap name [lrange $banks 2 3] {$block findInst $name}]
  foreach inst [concat $west_column $east_column [lmap name $tags {$block findInst $name}]] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $notch_x || [um [$box yMin]] < $notch_y} {
      fail "[$inst getName] is outside the short arm"
    }
  }
  foreach inst $west_column {
    if {[$inst getOrient] ne "MY"} {
      fail "[$inst getName] in the way 0 column does not face the channel"
    }
  }
  foreach inst $east_column {
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] in the way 1 column does not face the channel"
    }
  }
  set channel_west [um [[[lindex $west_column 0] getBBox] xMax]]
  set channel_east [um [[[lindex $east_column 0] getBBox] xMin]]
  set channel [expr {$channel_east - $channel_west}]
  if {abs($channel - [dict get $record bank_channel_um]) > 0.5} {
    fail [format "the bank channel is %.2f um, not %s" $channel [dict get $record bank_channel_um]]
  }
  foreach name $tags {
    set box [[$block findInst $name] getBBox]
    if {[um [$box xMin]] < $channel_west || [um [$box xMax]] > $channel_east} {
      fail "$name is outside the bank channel"
    }
  }
  puts [format "  bank channel %.2f um, tags inside it" $channel]

  # Keep the channel to the counter cache
  # Only the counter cache's hit-path registers may stand between the bank columns, below the lower tag: not its fill,
  # prefetch and victim registers, nor any other unit's.
  set channel_north [tcl::mathfunc::min {*}[lmap name $tags {um [[[$block findInst $name] getBBox] yMin]}]]
  set channel_south [um [[[lindex $west_column 0] getBBox] yMin]]
  set strangers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match u_counter_cache.* $name] && ![regexp {^u_counter_cache\.(fill|prefetch|victim|look)_} $name]} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] >= $channel_west && [um [$box xMax]] <= $channel_east && [um [$box yMin]] >= $channel_south
        && [um [$box yMax]] <= $channel_north} {
      incr strangers
      if {$strangers <= 5} {
        fail "[$inst getName] stands in the bank channel"
      }
    }
  }
  puts "  $strangers registers of other units in the bank channel"
} else {
  fail "found [llength $banks] counter banks and [llength $tags] tags"
}

# South macros along the south edge
foreach inst $macros {
  if {[string match u_sector_buffer.* [$inst getName]] || [string match u_meta_assembly.* [$inst getName]]} {
    if {[um [[$inst getBBox] yMin]] - [um [$core yMin]] > $halo + 0.1} {
      fail "[$inst getName] is not on the south edge"
    }
  }
}

# Pins
puts "Checking the pins"
set edges {}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax] && $x < $notch_x} {
    set edge north
    set along $x
  } else {
    set edge other
    set along 0
  }
  if {[regexp {^(cmp_)} $name]} {
    set wanted west
  } elseif {[regexp {^(axi_|clk$|rst_n$)} $name]} {
    set wanted south
  } else {
    set wanted north
  }
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge, not the $wanted"
  }
  if {[scan [string range $layer 1 end] %d] > 7} {
    fail "$name is on $layer, above M7"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus $bit $along
  }
  dict lappend edges $edge $along
}
dict for {bus bits} $buses {
  set previous -1
  foreach bit [lsort -integer [dict keys $bits]] {
    if {[dict get $bits $bit] <= $previous} {
      fail "$bus\[$bit\] breaks the ascending order along its edge"
      break
    }
    set previous [dict get $bits $bit]
  }
}
set axi_west 1e9
set axi_east 0
foreach bterm [$block getBTerms] {
  if {[string match axi_* [$bterm getName]]} {
    set x [um [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]]
    set axi_west [expr {min($axi_west, $x)}]
    set axi_east [expr {max($axi_east, $x)}]
  }
}
foreach port {clk rst_n} {
  set x [um [[lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0] xMin]]
  if {abs($x - ($axi_west + $axi_east) / 2) > 0.05 * ($axi_east - $axi_west)} {
    fail "$port is not in the middle of the south pins"
  }
}
dict for {edge positions} $edges {
  puts "  [llength $positions] pins on the $edge edge"
}

# Grid layers
# Sign-off's routing check holds the routed signal wires to M7, so only the grid's layers are checked here.
puts "Checking the layers"
if {$top_signal_layer ne "M7"} {
  fail "the flow routes signals up to $top_signal_layer, not M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M1 M2 M5 M8 M9}} {
          dict set layers $layer 1
        } elseif {[um [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]] > 2.0} {
          fail "$net has a strap on $layer"
        }
      }
    }
  }
  if {[lsort [dict keys $layers]] ne {M1 M2 M5 M8 M9}} {
    fail "$net straps are on [lsort [dict keys $layers]], not M1 M2 M5 M8 M9"
  }
}

# Scan chains
puts "Checking the scan chains"
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input {CLK A} {
        set source [[$iterm getInst] findITerm $input]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          return [clock_root [$source getNet]]
        }
      }
    }
  }
  return ""
}
# Hold buffers stand between a synchronizer's stages after the clock trees, so buffers and inverters are passed through
# without counting against the two gates of the second stage's reset.
proc drives_flop {net flop depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $flop && [[$iterm getMTerm] getName] eq "D"} {
      return 1
    }
    set passes [regexp {^(BUF|INV|HB)} $master]
    if {($depth > 0 || $passes) && ![string match SDF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            [drives_flop [$output getNet] $flop [expr {$passes ? $depth : $depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
# Find the scan flop or port that a chain net reaches
# Port buffers, hold buffers and repair buffers may stand between two links, so buffers and inverters are passed through, and
# every branch is searched. A link's output may also feed functional logic and, through buffers, functional ports: the
# chain goes on at the one scan input found, or else ends at a scan output. Two scan inputs on one link are a fork.
proc chain_step {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {[llength $flops] > 1} {
    return [list fork [llength $flops]]
  }
  if {[llength $flops] == 1} {
    return [list flop [lindex $flops 0]]
  }
  foreach port $ports {
    if {[string match {scan_out*} $port]} {
      return [list port $port]
    }
  }
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}
proc port_distance {inst port} {
  set box [$inst getBBox]
  set pin [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [um [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
    abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
}
set end_reach 30.0
set farthest_end 0.0
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set wanted_clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  while {1} {
    set step [expr {$net eq "NULL" ? {} : [chain_step $net]}]
    if {![llength $step]} {
      fail "chain $chain is open after $length flops"
      break
    }
    lassign $step kind next
    if {$kind eq "fork"} {
      fail "chain $chain forks to $next scan inputs after $length flops"
      break
    }
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $next"
      }
      if {$previous ne ""} {
        set reach [port_distance $previous "scan_out\[$chain\]"]
        set farthest_end [expr {max($farthest_end, $reach)}]
        if {$reach > $end_reach} {
          fail [format "chain %d ends on %s, %.1f um from scan_out\[%d\]" $chain [$previous getName] $reach $chain]
        }
      }
      if {$previous ne "" && [regexp {_sync\.first_stage} [$previous getName]]} {
        fail "chain $chain ends on the synchronizer stage [$previous getName]"
      }
      break
    }
    if {$previous ne "" && [regexp {_sync\.first_stage} [$previous getName]] && ![drives_flop [[$previous findITerm QN] getNet] $next 2]} {
      fail "chain $chain leaves the synchronizer stage [$previous getName] for [$next getName]"
    }
    if {$length == 0} {
      set reach [port_distance $next "scan_in\[$chain\]"]
      set farthest_end [expr {max($farthest_end, $reach)}]
      if {$reach > $end_reach} {
        fail [format "chain %d starts on %s, %.1f um from scan_in\[%d\]" $chain [$next getName] $reach $chain]
      }
    }
    set clock [clock_root [[$next findITerm CLK] getNet]]
    if {$clock ne $wanted_clock} {
      fail "chain $chain holds [$next getName] on '$clock', not $wanted_clock"
    }
    incr length
    set previous $next
    set net [[$next findITerm QN] getNet]
    if {$length > 100000} {
      fail "chain $chain loops"
      break
    }
  }
  incr stitched $length
  puts "  chain $chain: $length flops on $wanted_clock"
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain_flops [$inst getName]
  }
}
puts [format "  every chain starts and ends within %.1f um of its scan ports (limit %.0f um)" $farthest_end $end_reach]
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are in a chain"
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops other than the reset synchronizers' have no scan twin, for example [lindex $plain_flops 0]"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
