# Missing notch strip

# Take away M4's strip along the notch's west edge, so that wires may reach within a pitch of the notch
read_db $::env(FLOW_OUT)/4_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M4" && [$box getDX] < $dbu && [$box getDY] > 10 * $dbu} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  error "expected one M4 strip along the west edge, found $removed"
}
puts "Removed M4's west strip"
write_db $::env(FLOW_OUT)/missing_strip.odb
