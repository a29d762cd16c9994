# Picture data

# Write the die, the notch, the macros and every cell but the fillers with its unit
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set file [open $::env(PICTURE_DATA) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    set kind $unit
  } else {
    set kind other
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts "Wrote $::env(PICTURE_DATA)"
