# OpenROAD session setup

source flow/kit.tcl
set out $::env(FLOW_OUT)
set_thread_count 8

# Quiet the kit's known Liberty warnings
# The FF views carry extra XOR arcs that the SS views lack, and the SRAM views are read once for each corner.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# Load both corners
# SS sets setup and FF sets hold. The SRAMs have only a typical view, which serves both corners under a 10% derate.
define_corners slow fast
foreach lib [concat [kit_cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}

# Load the design
# The first stage links the netlist and every later one continues from the database before it.
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $out/1_synth.v
  link_design pwe
}
source $platform/setRC.tcl

# Give M3 and M7 the capacitance that the extraction reads
# On release 1.0's first route, nets mostly on M7 extracted at a median 1.26 times their global-route estimate (up to 1.5),
# because a long bus there couples to its neighbours, and M3 read 1.15 times. The ingress store's long single-load wires then
# missed setup by up to 74 ps and the slew limit on 109 pins after the route, while global route and its repair saw them
# within both. A fit over 24,196 routed nets gave 0.176 fF/um on M3 and 0.208 on M7; every other layer and every resistance
# matched the platform's values within the fit. Both values are given, since a value left out is set to zero.
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.176
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.208

# Give the grid layers their resistance
# The platform leaves M8 and M9 without one, which stops the grid check (PSM-0021), so the extraction rules' values are set.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar cells that repair must not add
# Scan flops, clock gates and the async flop enter only through synthesis and the scan swap, and the xp cells crowd routing.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set_dont_use [get_lib_cells $dont_use_cells]

# Read constraints strictly
# OpenSTA only warns about a name that matches nothing, so its messages are caught and such a warning stops the stage.
proc read_constraints {sdc} {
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

# Require every endpoint and port to be timed
# The asynchronous reset pins are bounded by set_max_delay alone, so they may lack an input delay, and a flop that such a pin
# feeds directly counts as bounded too, although check_setup lists it.
proc check_constrained {asynchronous_inputs} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set block [ord::get_db_block]
  set untimed 0
  set section ""
  foreach line [split $log "\n"] {
    set item [string trim $line]
    if {[string match Warning* $line]} {
      set section $line
      if {![regexp {missing set_input_delay|unconstrained endpoint} $line]} {
        incr untimed
      }
    } elseif {$item eq ""} {
      continue
    } elseif {[string match "*missing set_input_delay*" $section]} {
      if {$item ni $asynchronous_inputs} {
        incr untimed
      }
    } elseif {[string match "*unconstrained endpoint*" $section]} {
      set iterm [$block findITerm $item]
      set ports {}
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set ports [lmap bterm [[$iterm getNet] getBTerms] {$bterm getName}]
      }
      if {![llength $ports] || [lindex $ports 0] ni $asynchronous_inputs} {
        incr untimed
      }
    }
  }
  if {$untimed} {
    error "the constraints leave $untimed endpoints, ports or registers untimed"
  }
  puts "Every endpoint is constrained"
}
