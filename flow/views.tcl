# Hand-off views

source flow/kit.tcl
set final $::env(VIEWS_FINAL)
set views $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
set_thread_count 2

source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# Read a constraint file and stop on a name that matches nothing
# OpenSTA only warns about such a name, so its messages are caught.
proc read_strictly {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp {STA-0366|STA-0471|not found|no valid objects} $log]} {
    error "$sdc names an object that does not exist"
  }
}

if {$step eq "physical"} {
  read_db $final/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the L from the outline and the notch blockage
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "no placement blockage reaches the north-east corner of the outline"
  }
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set notch_x [expr {[$notch xMin] / double($dbu)}]
  set notch_y [expr {[$notch yMin] / double($dbu)}]
  puts [format "Outline %.2f x %.2f um, notch from x %.2f and y %.2f" $die_width $die_height $notch_x $notch_y]

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $views/pwe.lef.abstract

  # Redraw its obstructions as the L and the notch
  # The bloated abstract blocks the whole bounding box on every layer that holds a shape, and the Pad layer only because of
  # the notch obstruction. The kit's technology LEF has no OVERLAP layer to draw the L with, so each layer up to M9 gets the
  # two arms and every routing layer gets the notch as rectangles of their own; Pad stays open over the arms for the bumps.
  set top_block_layer M9
  set top_level [[[ord::get_db_tech] findLayer $top_block_layer] getRoutingLevel]
  set south_arm [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $notch_y]
  set short_arm [format "%.3f %.3f %.3f %.3f" 0 $notch_y $notch_x $die_height]
  set notch_rect [format "%.3f %.3f %.3f %.3f" $notch_x $notch_y $die_width $die_height]
  set file [open $views/pwe.lef.abstract]
  set text [read $file]
  close $file
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\n" $text $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    error "the abstract has no obstruction section"
  }
  set obstructions {}
  lappend obstructions [format "# The outline is an L. The notch from x = %.2f um and y = %.2f um holds the L2 slice and is" $notch_x $notch_y]
  lappend obstructions "# blocked on every routing layer, since the technology LEF has no OVERLAP layer to draw the L with."
  lappend obstructions "  OBS"
  foreach {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]] {
    set layer [[ord::get_db_tech] findLayer $name]
    set routing [expr {[$layer getType] eq "ROUTING"}]
    set rects {}
    if {!$routing || [$layer getRoutingLevel] <= $top_level} {
      lappend rects $south_arm $short_arm
    }
    if {$routing} {
      lappend rects $notch_rect
    }
    lappend obstructions "    LAYER $name ;"
    foreach rect $rects {
      lappend obstructions "     RECT  $rect ;"
    }
  }
  set text "[string range $text 0 $obs_start][join $obstructions "\n"][string range $text $obs_end end]"
  set file [open $views/pwe.lef w]
  puts -nonewline $file $text
  close $file
  file delete $views/pwe.lef.abstract
  puts "Wrote $views/pwe.lef"

  # Rename nets that carry a port's name without being on that port
  # write_verilog names a port's net after the port, so such a net would be shorted to the port in the netlist. The new
  # name changes no connection.
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || [$bterm getNet] eq $net} continue
    puts "Renamed net [$net getName], because its port [$bterm getName] is on net [[$bterm getNet] getName]"
    $net rename "[$bterm getName]_renamed"
  }

  # Write the netlist with and without the physical-only cells
  # The physical netlist carries the supply pins, since they are the only pins of taps, fill and decap.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/pwe.v
  write_verilog -include_pwr_gnd $views/pwe_physical.v
  puts "Wrote $views/pwe.v and $views/pwe_physical.v"
}

if {$step in {sdc model}} {
  set corner [expr {$step eq "sdc" ? "SS" : $::env(VIEWS_CORNER)}]
  read_db $final/6_final.odb
  set block [ord::get_db_block]

  # Load one corner and the SRAMs in use
  # The SRAMs have only a typical view, which serves every corner.
  set srams {}
  set sram_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getName]
      dict set sram_masters [[$inst getMaster] getName] 1
    }
  }
  foreach lib [kit_cell_libs $corner] {
    read_liberty $lib
  }
  foreach name [dict keys $sram_masters] {
    read_liberty $lib_dir/$name.lib
  }
  source $platform/setRC.tcl
  read_spef $views/pwe.spef
  puts "Loaded the $corner corner, [llength $srams] SRAMs and the extracted parasitics"
}

if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)

  # Resolve the mode's constraints against the built tree
  set ::clock_tree_built 1
  read_strictly constraints/pwe_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $views/pwe_$mode.sdc.written

  # Refuse a view that still sources a file
  set file [open $views/pwe_$mode.sdc.written]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s} $text]} {
    error "$views/pwe_$mode.sdc still sources a file"
  }

  # Head the file with where it comes from
  set file [open $views/pwe_$mode.sdc w]
  puts $file "# pwe, mode $mode, in ps and fF: constraints/pwe_$mode.sdc read against the final database at SS and written out"
  puts $file "# by write_sdc. Port delays count from a register clock pin at the mean clock arrival of its clock at SS"
  puts $file "# (-reference_pin). The reasons for the exceptions are given in the project's constraint files."
  puts -nonewline $file $text
  close $file
  file delete $views/pwe_$mode.sdc.written
  puts "Wrote $views/pwe_$mode.sdc"

  # Write the model's constraints without the drivers
  # write_timing_model counts the clock port's driving cell into every arc, so the models are written without one.
  if {$mode eq "func"} {
    set model_sdc [open $views/log/pwe_func_model.sdc w]
    puts $model_sdc "# pwe_func.sdc without set_driving_cell, for the timing models"
    foreach line [split $text "\n"] {
      if {![string match "set_driving_cell *" $line]} {
        puts $model_sdc $line
      }
    }
    close $model_sdc
  }
}

if {$step eq "model"} {
  read_strictly $views/log/pwe_func_model.sdc

  # Count the port paths that pass an SRAM
  set sram_pin_names [lmap name $srams {string cat $name /*}]
  set sram_inputs [get_pins -filter "direction == input" $sram_pin_names]
  set sram_outputs [get_pins -filter "direction == output" $sram_pin_names]
  set sram_paths [expr {[llength [find_timing_paths -from [all_inputs] -to $sram_inputs -group_path_count 10]] +
                        [llength [find_timing_paths -through $sram_outputs -to [all_outputs] -group_path_count 10]]}]
  puts "Port paths into or out of an SRAM: $sram_paths"

  # Write the model
  set name pwe_[string tolower $corner]
  write_timing_model -library_name $name -cell_name pwe $views/$name.lib.model

  # Head the file with what it leaves out
  set file [open $views/$name.lib.model]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text match voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text match temperature
  set condition "$voltage V, [expr {round($temperature)}] C"
  if {$sram_paths == 0} {
    set sram_note "No port arc passes through an SRAM."
  } else {
    set sram_note "$sram_paths port paths pass through an SRAM, whose timing is an estimate."
  }
  set header [list \
    "/*" \
    " * pwe at $corner ($condition), mode func, from the extracted final database with this corner alone loaded." \
    " * write_timing_model sets the constraints' derates aside while it builds the arcs, so neither the 5% on-chip" \
    " * variation nor the 10% on the typical-only SRAM views is in these numbers: derate this cell as any other." \
    " * $sram_note The SRAM views are typical only, so timing inside the block that" \
    " * involves them is an estimate." \
    " * The inputs had no driving cell and the outputs no load; the arcs count from the clock port with an ideal edge." \
    " */"]
  set file [open $views/$name.lib w]
  puts $file [join $header "\n"]
  puts -nonewline $file $text
  close $file
  file delete $views/$name.lib.model
  puts "Wrote $views/$name.lib"
}

if {$step eq "check"} {
  # Read the abstract back
  read_lef $tech_lef
  read_lef $views/pwe.lef
  set master [[ord::get_db] findMaster pwe]
  if {$master eq "NULL"} {
    error "$views/pwe.lef holds no macro pwe"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins [$mterm getName]
    }
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
  }
  puts [format "LEF: pwe %.2f x %.2f um, %d signal pins, supplies %s, obstructions on %s" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength $signal_pins] [lsort $supply_pins] [lsort -dictionary [dict keys $obstructed]]]
  if {[$master getWidth] == 0 || [llength $signal_pins] == 0 || [lsort $supply_pins] ne {VDD VSS}} {
    error "$views/pwe.lef has no size, no signal pin or not exactly VDD and VSS"
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $obstructed [$layer getName]]} {
      error "$views/pwe.lef leaves [$layer getName] unobstructed"
    }
  }

  # Read each timing model back and match it to the abstract
  set arc_counts {}
  foreach corner {ss tt ff} {
    read_liberty $views/pwe_$corner.lib
    set cell [get_lib_cells pwe_$corner/pwe]
    set arcs [llength [$cell timing_arc_sets]]
    set missing [lmap pin $signal_pins {
      if {[llength [get_lib_pins -quiet pwe_$corner/pwe/$pin]]} continue
      set pin
    }]
    puts "Liberty $corner: $arcs arc sets, [expr {[llength $signal_pins] - [llength $missing]}] of [llength $signal_pins] LEF pins"
    if {$arcs == 0 || [llength $missing]} {
      error "$views/pwe_$corner.lib has no arc or lacks the pins [lrange $missing 0 4]"
    }
    lappend arc_counts $arcs
  }
  if {[llength [lsort -unique $arc_counts]] != 1} {
    error "the timing models differ in their arcs: $arc_counts"
  }
  puts "Every view read back"
}
