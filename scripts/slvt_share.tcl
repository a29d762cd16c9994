# SLVT share

# Count the logic instances by threshold flavour
# Macros, taps and fill are not logic and are left out of both counts.
read_db $::env(CHECK_DB)
set limit 0.25
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $total}]
puts [format "SLVT %d of %d instances, %.1f%% against a limit of %.0f%%" $slvt $total [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "slvt_share: over the limit"
  exit 1
}
puts "slvt_share: passed"
