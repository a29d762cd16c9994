# Floorplan

source flow/setup.tcl
set block [ord::get_db_block]

# Find the macros by master and path
# Names sort to the index order of each unit's array, so way 0 and the low half come first.
proc macros_of {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $prefix.* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set tags [macros_of fakeram7_64x28 u_counter_cache]
set banks [macros_of fakeram_256x64 u_counter_cache]
set sector_rams [macros_of fakeram_256x64 u_sector_buffer]
set meta_rams [macros_of fakeram_256x64 u_meta_assembly]

# Refuse any other macro
set expected [concat $tags $banks $sector_rams $meta_rams]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {[$inst getName] ni $expected} {
      error "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
    }
  }
}
if {[llength $tags] != 2 || [llength $banks] != 4 || [llength $sector_rams] != 2 || [llength $meta_rams] != 1} {
  error "expected 2 tag, 4 bank, 2 sector and 1 metadata macros, found [llength $tags], [llength $banks], [llength $sector_rams] and [llength $meta_rams]"
}
puts "Found $macro_count macros: tags $tags, banks $banks, sector buffer $sector_rams, metadata $meta_rams"

# Remove the synthesis buffers
# ABC buffers each fanout by its own load model, which gave about 4,800 BUFx2 cells (350 um2) on the release 1.1 netlist.
# Placement's repair_design buffers the placed nets again where slew, capacitance or fanout need it, so the netlist that
# placement starts from holds the logic alone.
set buffered [llength [$block getInsts]]
remove_buffers
puts "Removed [expr {$buffered - [llength [$block getInsts]]}] synthesis buffers"

# Measure the synthesized cells
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Count the scan swap
# Placement starts from the netlist after the scan swap (flow/scan.tcl), which rebuilds every DFFHQN and DFFLQN as its SDFH or
# SDFL twin, so the starting utilization counts the twins' area (design review, finding A1). Release 1.0 recorded the start
# before the swap and left out 1,067 um2 of scan flops. Global placement checks this figure against its netlist after the swap.
set scan_swap_area 0.0
set scan_swap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[123]_ASAP7_75t_\w+)$} [$master getName] -> edge suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin SDF${edge}$suffix for [$inst getName]"
    }
    set scan_swap_area [expr {$scan_swap_area + (double([$twin getWidth]) * [$twin getHeight] \
      - double([$master getWidth]) * [$master getHeight]) / $dbu / $dbu}]
    incr scan_swap_count
  }
}
set start_area [expr {$cell_area + $scan_swap_area}]
puts [format "Scan swap: %d flops, %.1f um2 more, %.1f um2 at the start of placement" $scan_swap_count $scan_swap_area $start_area]

# Fix the outline
# The outline was sized at RTL freeze for 46% of the area left free by the macros, their halos and the notch, and is fixed
# since: a 194.40 x 233.28 um box less the notch from W/3 and H/2. Later RTL changes raise the starting utilization instead.
set halo 2.0
set channel 19.0
set margin 1.08
set grid 1.08
set bank_width 16.72
set bank_height 42.0
set bank_block_width [expr {2 * $bank_width + $channel + 2 * $halo}]
set die_width 194.40
set die_height 233.28
set notch_x [expr {round($die_width / 3 / $grid) * $grid}]
set notch_y [expr {round($die_height / 2 / $grid) * $grid}]
puts [format "Outline %.2f x %.2f um, notch from x %.2f and y %.2f, synthesized cells %.0f um2" \
  $die_width $die_height $notch_x $notch_y $cell_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Cut the rows out of the notch
# The row under the notch edge is cut too, so that no rail lies on the edge where the notch blockage would trim it. Rows end
# 0.54 um short of the notch's west edge, because the router left wire ends within spacing of the notch where cells abutted it.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set notch_clearance 0.54
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $notch_y_dbu - [$box dy]} {
    set site [$row getSite]
    set sites [expr {($notch_x_dbu - round($notch_clearance * $dbu) - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Block the notch for placement and on every layer
# The L2 slice owns the notch, so nothing of this block, grid straps included, may enter it.
set die_width_dbu [expr {round($die_width * $dbu)}]
set die_height_dbu [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $notch_x_dbu $notch_y_dbu $die_width_dbu $die_height_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x_dbu $notch_y_dbu $die_width_dbu $die_height_dbu
  }
}

# Keep wires off the notch edges
# The router left wire ends within spacing of the notch, so each routing layer is also obstructed outside the notch by a
# strip of the layer's minimum width, apart from the notch's own obstruction. The strip stands at the spacing that the
# router asks of a wide shape on that layer (0.072 um on M4 to M7), and at least a pitch (flow/kit.tcl). A band joined to
# the notch, as at first, was itself a wide shape, and the router left three wire ends 0.061 um and 0.013 um from it. A run
# of release 1.0 on another machine, with strips one pitch out, ended with a via's M2 end 0.007 um from the M2 strip, which
# the routed repair now reroutes. The gap between strip and notch is narrower than a wire with its spacing on both sides.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set keep [notch_keep_away $layer]
    set width [$layer getWidth]
    # West edge, from the strip's south corner up to the top of the die
    odb::dbObstruction_create $block $layer [expr {$notch_x_dbu - $keep}] [expr {$notch_y_dbu - $keep}] \
      [expr {$notch_x_dbu - $keep + $width}] $die_height_dbu
    # South edge, from the same corner east to the die's edge
    odb::dbObstruction_create $block $layer [expr {$notch_x_dbu - $keep}] [expr {$notch_y_dbu - $keep}] \
      $die_width_dbu [expr {$notch_y_dbu - $keep + $width}]
    puts [format "Notch strip on %s at %.3f um" [$layer getName] [expr {double($keep) / $dbu}]]
  }
}

# Place the counter banks and tags in the short arm
# Way 0's column is mirrored so its pins face east, way 1's stands as drawn with pins west, and both tags stand at the
# channel's north end, each with its pins toward its own way's column. A tag at the south end blocked M1 to M4 at the
# channel's mouth, where every wire between the channel and the south arm passes, and global routing overflowed there.
set arm_width [expr {$notch_x - $margin}]
set bank_left [expr {$margin + ($arm_width - $bank_block_width) / 2 + $halo}]
set bank_right [expr {$bank_left + $bank_width + $channel}]
set bank_bottom [expr {$notch_y + $halo}]
set bank_top [expr {$bank_bottom + $bank_height + 2 * $halo}]
set tag_width 14.63
set tag_height 6.0
set tag_x [expr {$bank_left + $bank_width + ($channel - $tag_width) / 2}]
place_macro -macro_name [lindex $banks 0] -location [list $bank_left $bank_bottom] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $bank_left $bank_top] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $bank_right $bank_bottom] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $bank_right $bank_top] -orientation R0
set tag_top [expr {$bank_top + $bank_height - $tag_height}]
place_macro -macro_name [lindex $tags 0] -location [list $tag_x [expr {$tag_top - $tag_height - 2 * $halo}]] -orientation R0
place_macro -macro_name [lindex $tags 1] -location [list $tag_x $tag_top] -orientation MY

# Place the sector buffer and metadata macros along the south edge
# The sector pair faces a shared pin channel, and the metadata macro turns its pins east toward the write-out.
set sector_channel 10.0
set sector_left [expr {$margin + $halo}]
set sector_bottom [expr {$margin + $halo}]
set sector_right [expr {$sector_left + $bank_width + $sector_channel}]
set meta_left [expr {$sector_right + $bank_width + 2 * $halo}]
place_macro -macro_name [lindex $sector_rams 0] -location [list $sector_left $sector_bottom] -orientation MY
place_macro -macro_name [lindex $sector_rams 1] -location [list $sector_right $sector_bottom] -orientation R0
place_macro -macro_name [lindex $meta_rams 0] -location [list $meta_left $sector_bottom] -orientation MY
set south_macro_top [expr {$sector_bottom + $bank_height + $halo}]
set south_macro_east [expr {$meta_left + $bank_width + $halo}]

# Fix the macros
foreach name $expected {
  [$block findInst $name] setPlacementStatus FIRM
}

# Insert taps
# Rows are cut around each macro and its halo, which keeps cells off the halos, and every cell then lies within 25 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

source flow/pins.tcl

# Record the starting utilization
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set record [open $out/floorplan.rpt w]
puts $record "die_width_um $die_width"
puts $record "die_height_um $die_height"
puts $record "notch_x_um $notch_x"
puts $record "notch_y_um $notch_y"
puts $record "halo_um $halo"
puts $record "bank_channel_um $channel"
puts $record "synthesized_cell_area_um2 [format %.1f $cell_area]"
puts $record "free_area_um2 [format %.1f $row_area]"
puts $record "tap_area_um2 [format %.1f $tap_area]"
puts $record "scan_swap_flops $scan_swap_count"
puts $record "scan_swap_area_um2 [format %.1f $scan_swap_area]"
puts $record "start_cell_area_um2 [format %.1f $start_area]"
puts $record "start_utilization [format %.4f [expr {$start_area / $row_area}]]"
close $record
puts [format "Free area %.0f um2, starting utilization %.1f%% after the scan swap (%.1f%% before it)" $row_area \
  [expr {100 * $start_area / $row_area}] [expr {100 * $cell_area / $row_area}]]

write_db $out/2_floorplan.odb
