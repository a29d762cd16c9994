# Moved bank macro

# Shift one counter bank 12 um east, into the notch and out of its channel spacing
read_db $::env(FLOW_OUT)/4_global.odb
set block [ord::get_db_block]
set bank [$block findInst u_counter_cache.u_bank2.u_ram]
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + 12 * [$block getDbUnitsPerMicron]}] $y
puts "Moved [$bank getName] 12 um east"
write_db $::env(FLOW_OUT)/moved_macro.odb
