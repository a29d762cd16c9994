# Port registers and their clock arrival
#
# Sign-off holds every register on a port path within 5% of the period (45.45 ps at 909 ps) of its clock's mean arrival
# at the registers, at every corner ("signoff help timing", clocks). A port path here is a timed path from an input port
# other than a clock, or to an output port; a scan chain's first and last registers are port registers too, since
# scan_in to SI and QN to scan_out are timed in func. The arrival of a register is the latency of its active edge, midway
# between early and late, as the port budgets' own procedures measure it (::clock_arrival, sourced by the constraints),
# and the mean is theirs too, so these figures and the port budgets' reference agree. Times are in ps.

# Instance names of the registers on port paths
# scan_en and scan_mode are held low by case analysis in func, so their loads are no port registers; counted, they made
# every scan flop one once the chains were stitched.
proc port_register_names {} {
  set clock_ports [get_ports -quiet {clk ring_clk scan_en scan_mode}]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $names]
}

# {register clock pin name: offset from the mean in ps} at one corner for one clock, port registers only, and the mean
proc port_register_offsets {clock corner names} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "no clock arrival for $clock at the $corner corner: the tree is not built or not propagated"
  }
  set mean [dict get $means $corner]
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set offsets {}
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    if {[dict exists $wanted $inst] && [dict exists $corners $corner]} {
      dict set offsets [sta::get_full_name $pin] [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
    }
  }
  return [list [sta::time_sta_ui $mean] $offsets]
}

# Print the worst port register of each clock at a corner against 5% of its period; returns the worst share of the bound
proc report_port_skew {label corner names} {
  set worst 0
  foreach clock {clk ring_clk} {
    set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
    lassign [port_register_offsets $clock $corner $names] mean offsets
    set over 0
    set clock_worst 0
    set worst_pin ""
    dict for {pin offset} $offsets {
      if {abs($offset) > abs($clock_worst)} {
        set clock_worst $offset
        set worst_pin $pin
      }
      if {abs($offset) > $bound} {
        incr over
      }
    }
    puts [format "%s: %s at %s, %d port registers, mean arrival %.1f ps, worst %+.1f ps at %s, %d beyond %.1f ps" \
      $label $clock $corner [dict size $offsets] $mean $clock_worst $worst_pin $over $bound]
    set worst [expr {max($worst, abs($clock_worst) / $bound)}]
  }
  return $worst
}
