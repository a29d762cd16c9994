# Placed netlist for the scan shift simulation

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Rename nets that carry a port's name without being on that port
# write_verilog names a port's net after the port, so a tie net left with the name scan_out[0] by stitching would be
# shorted to the port in the written netlist. The new name changes no connection.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  set new_name "[$bterm getName]_renamed"
  puts "Renamed net [$net getName] to $new_name, because its port [$bterm getName] is on net [[$bterm getNet] getName]"
  $net rename $new_name
}

# Write the netlist
write_verilog $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
