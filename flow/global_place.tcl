# Global placement

set start_db $::env(FLOW_OUT)/3_pdn.odb
source flow/setup.tcl
read_constraints constraints/pwe_flow.sdc

source flow/scan.tcl

# Hold the recorded start to the netlist that placement starts from
# The floorplan recorded the starting utilization with the scan swap's area added; the cells here, taps left out, must
# come to the same area, or the record does not describe this netlist.
set record_file [open $::env(FLOW_OUT)/floorplan.rpt]
set floorplan_record [dict create {*}[read $record_file]]
close $record_file
set placed_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set start_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne "TAPCELL_ASAP7_75t_L"} {
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $placed_dbu / $placed_dbu}]
  }
}
if {abs($start_area - [dict get $floorplan_record start_cell_area_um2]) > 0.5} {
  error [format "placement starts from %.1f um2 of cells, the floorplan recorded %.1f um2" $start_area \
    [dict get $floorplan_record start_cell_area_um2]]
}
puts [format "Placement starts from %.1f um2 of cells, %.1f%% of the %.1f um2 free area" $start_area \
  [expr {100 * $start_area / [dict get $floorplan_record free_area_um2]}] [dict get $floorplan_record free_area_um2]]

# Reserve the bank channel for the counter cache
# In the first full runs the channel between the bank columns held 648 writeback-queue registers and ran at 62% density, and
# the banks' write data was detoured round it. Every register outside the counter cache is held to the rest of the core,
# and the channel's density is capped. The channel runs from the notch edge up to the lower tag macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
set tags {}
foreach inst [$block getInsts] {
  if {![string match u_counter_cache.* [$inst getName]]} continue
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [$inst getBBox] }
    fakeram7_64x28 { lappend tags [$inst getBBox] }
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set channel_west [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box xMin] == $west_edge ? [$box xMax] : 0}}]]
set channel_east [tcl::mathfunc::max {*}[lmap box $banks {$box xMin}]]
set channel_south [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set channel_north [tcl::mathfunc::min {*}[lmap box $tags {$box yMin}]]
set die [$block getDieArea]
puts [format "Bank channel x %.2f to %.2f, y %.2f to %.2f um" [expr {$channel_west / double($dbu)}] \
  [expr {$channel_east / double($dbu)}] [expr {$channel_south / double($dbu)}] [expr {$channel_north / double($dbu)}]]

set channel_density 45
set channel_blockage [odb::dbBlockage_create $block $channel_west $channel_south $channel_east $channel_north]
$channel_blockage setMaxDensity $channel_density
puts "Capped the bank channel at $channel_density% density"

# Cap the west part of the core
# With the closure RTL the placer packed the counter cache's and the ingress's logic into the south arm's west part, between
# the south macros and the short arm, and into the short arm round the banks. After global routing the wiring there asked
# for 85 to 99% of the raw tracks in both directions, against 20 to 40% east of x = 72 um, and global routing cleared its
# overflow by detours of up to 360 um through the west edge; setup read -857 ps at the estimate. The west part, from the
# south macros' halo to the north edge and from the west edge to the notch, is capped at 45% like the channel, in four
# boxes round the channel's own, so that the placer moves logic east instead of north into the short arm, as a cap on the
# junction alone did.
set notch_x [expr {round([$die xMax] / 3.0 / round(1.08 * $dbu)) * round(1.08 * $dbu)}]
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match u_counter_cache.* [$inst getName]]} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}
set south_top [expr {$south_top + round(2.0 * $dbu)}]
set west_density 45
set west_blockages {}
foreach box [list \
    [list [$die xMin] $south_top $notch_x $channel_south] \
    [list [$die xMin] $channel_south $channel_west [$die yMax]] \
    [list $channel_east $channel_south $notch_x [$die yMax]] \
    [list $channel_west $channel_north $channel_east [$die yMax]]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity $west_density
  lappend west_blockages $blockage
}
puts [format "Capped the core west of x %.2f um and north of y %.2f um at %d%% density" \
  [expr {$notch_x / double($dbu)}] [expr {$south_top / double($dbu)}] $west_density]

# Spread the cells, timing- and routability-driven
# The density leaves room around the 46% start for scan hold, port and repair buffers. The placer inflates cells where its
# own routing estimate overflows, with the layers and the share of tracks that global routing uses (flow/groute.tcl), and
# weights the nets of the worst paths. Without the timing weights the counter cache's paths crossed between the two arms
# several times, and setup read -426 ps after global routing in a probe, against -44 ps with them. The caps are the global
# placer's alone: the legalizer would take a partial blockage as a hard one, so they go once the cells are spread.
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.15
set_macro_extension 2
global_placement -density 0.60 -routability_driven -timing_driven
odb::dbBlockage_destroy $channel_blockage
foreach blockage $west_blockages {
  odb::dbBlockage_destroy $blockage
}

# Move other units' registers out of the channel
# The global placer still filled the channel with writeback-queue registers. Those and the counter cache's fill, prefetch and
# victim registers, which are not hit logic, go straight south past the channel's mouth, each as far below it as it stood
# above, where the ingress they mostly belong to lies. Moved into a band of 30 rows under the mouth instead, they left global
# routing 6,709 gcells over capacity around the mouth. Where the legalizer puts some back into the channel, they go again.
proc in_channel_unit {name} {
  return [expr {[string match u_counter_cache.* $name] && ![regexp {^u_counter_cache\.(fill|prefetch|victim|look)_} $name]}]
}
proc evict_channel {} {
  global block dbu die channel_west channel_east channel_south channel_north
  set row_pitch [expr {round(0.27 * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [in_channel_unit [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $channel_west && $x < $channel_east && $y >= $channel_south && $y < $channel_north} {
      $inst setLocation $x [expr {max($channel_south - ($y - $channel_south) - 3 * $row_pitch, [$die yMin])}]
      incr moved
    }
  }
  return $moved
}

# Legalize before stitching
# The global placer lets cells spill over the notch blockage, and the chains are ordered by the legal places. Within its
# default reach of 500 sites and 100 rows the legalizer once left a counter cache register unplaced (DPL-0036), so it may
# move a cell up to 60 um, which covers any spot in the notch.
for {set round 1} {$round <= 4} {incr round} {
  set moved [evict_channel]
  puts "Moved $moved registers of other units out of the bank channel"
  detailed_placement -max_displacement 60
  if {$moved == 0} break
}
source flow/stitch.tcl
check_constrained {rst_n ring_rst_n}

# Connect the supplies of the placer's repair buffers
global_connect

# Require every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}

write_db $out/4_global.odb
