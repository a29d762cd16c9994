# Failing paths by unit pair

if {[info exists ::env(REPORT_DB)]} {
  set start_db $::env(REPORT_DB)
}
source flow/setup.tcl
read_constraints constraints/pwe_func.sdc
if {[info exists start_db]} {
  estimate_parasitics -placement
}

# Group every failing endpoint by the units at its ends
set paths [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 0]
array set worst {}
array set count {}
array set example {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set pair {}
  foreach name [list $start $end] {
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    lappend pair $unit
  }
  set key [join $pair " -> "]
  set slack [get_property $path slack]
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
    set example($key) "$start -> $end"
  }
  incr count($key)
}

# Print the pairs, worst first
set rows {}
foreach key [array names worst] {
  lappend rows [list $worst($key) $count($key) $key $example($key)]
}
puts "slack_ps endpoints units example"
foreach row [lsort -real -index 0 $rows] {
  puts [format "GROUP %8.1f %6d  %-40s %s" {*}$row]
}
