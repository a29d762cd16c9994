# Moved bank macro

# Shift way 1's lower counter bank 12 um east, into the notch and off its channel spacing
read_db $::env(FLOW_OUT)/4_global.odb
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match u_counter_cache.* [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $banks] 2]]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 12 * [$block getDbUnitsPerMicron]}] $y
$bank setPlacementStatus FIRM
puts "Moved [$bank getName] 12 um east"
write_db $::env(FLOW_OUT)/moved_macro.odb
