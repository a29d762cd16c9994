# Final database, DEF, netlist and parasitics

set start_db $::env(FLOW_OUT)/5_4_fill.odb
source flow/setup.tcl
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def

# Write the netlist without fill and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]] ||
        [string match "TAPCELL*" [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# Extract and write parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
