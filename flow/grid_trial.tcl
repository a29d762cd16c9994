# Lay the grid of flow/pdn.tcl on another database, for a drop estimate without a rerun of the flow
# Reads GRID_DB (a routed database), removes the supply nets' special wires, builds the grid from the commands of the grid
# stage (from its supply connections up to pdngen and the grid checks) and writes GRID_OUT. The signal wires stay, so a via
# that meets one is removed and reported (PDN-0195); the result serves signoff's ir check (make grid-trial), not a layout.

source flow/kit.tcl
read_db $::env(GRID_DB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Take the grid stage's commands between its first supply connection and its database write
set stage [open flow/pdn.tcl]
set text [read $stage]
close $stage
set first [string first "add_global_connection" $text]
set last [string first "write_db" $text]
if {$first < 0 || $last < $first} {
  error "grid_trial: flow/pdn.tcl no longer has the supply connections before its write_db"
}
eval [string range $text $first [expr {$last - 1}]]

write_db $::env(GRID_OUT)
