# Scan chain leaving a synchronizer's first stage

# Swap the second stage of chain 15's first synchronizer with the link after it, so the chain goes from the first stage to a
# register that the stage does not drive
read_db $::env(FLOW_OUT)/4_global.odb
set block [ord::get_db_block]
proc next_link {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "sync_left: no scan input on [$net getName]"
}
set first ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [regexp {_sync\.first_stage} [$inst getName]]} {
    set first $inst
    break
  }
}
if {$first eq ""} {
  error "sync_left: no synchronizer first stage in a chain"
}
set second [next_link [[$first findITerm QN] getNet]]
set after [next_link [[$second findITerm QN] getNet]]
set beyond [next_link [[$after findITerm QN] getNet]]
foreach flop [list $second $after $beyond] {
  [$flop findITerm SI] disconnect
}
[$after findITerm SI] connect [[$first findITerm QN] getNet]
[$second findITerm SI] connect [[$after findITerm QN] getNet]
[$beyond findITerm SI] connect [[$second findITerm QN] getNet]
puts "Chain goes from [$first getName] to [$after getName], then [$second getName]"
write_db $::env(FLOW_OUT)/sync_left.odb
