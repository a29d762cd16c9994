# ASAP7 kit views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# List cell libraries by flavour
# LVT comes first, so flops, tie cells and clock buffers are LVT.
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

proc kit_cell_libs {corner} {
  global lib_dir flavours flavour_names
  set files {}
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $files
}

set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Keep signals below the grid
# M8 and M9 carry only the power mesh.
set top_signal_layer M7

# Distance of the notch strip on a routing layer, in database units
# A signal layer keeps the spacing that the router asks of a wide shape, since the notch's obstruction is one, and at least
# a pitch. The grid's layers keep one pitch.
proc notch_keep_away {layer} {
  global top_signal_layer
  set keep [$layer getPitch]
  set top [[ord::get_db_tech] findLayer $top_signal_layer]
  if {[$layer getRoutingLevel] <= [$top getRoutingLevel]} {
    set wide 1000000
    set keep [expr {max($keep, [$layer getSpacing $wide $wide])}]
  }
  return $keep
}

# Take the macro list from the kit
# The 256x128 SRAM is withdrawn from the memory release, so it is dropped here and no netlist may use it.
set withdrawn_macros {fakeram_256x128}
set macro_names {}
foreach lef [lsort [glob $lef_dir/fakeram*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name ni $withdrawn_macros && [file exists $lib_dir/$name.lib]} {
    lappend macro_names $name
  }
}
set macro_lefs [lmap name $macro_names {string cat $lef_dir/$name.lef}]
set macro_libs [lmap name $macro_names {string cat $lib_dir/$name.lib}]
