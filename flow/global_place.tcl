# Global placement

set start_db $::env(FLOW_OUT)/3_pdn.odb
source flow/setup.tcl
read_constraints constraints/pwe_flow.sdc

source flow/scan.tcl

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

# Spread the cells
# The density leaves room around the 46% start for scan hold, port and repair buffers. The channel's cap is the global
# placer's alone: the legalizer would take the partial blockage as a hard one, so it goes once the cells are spread.
global_placement -density 0.60
odb::dbBlockage_destroy $channel_blockage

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
# The global placer lets cells spill over the notch blockage, and the chains are ordered by the legal places.
for {set round 1} {$round <= 4} {incr round} {
  set moved [evict_channel]
  puts "Moved $moved registers of other units out of the bank channel"
  detailed_placement
  if {$moved == 0} break
}
source flow/stitch.tcl
check_constrained {rst_n ring_rst_n}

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
