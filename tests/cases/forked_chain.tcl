# Forked scan chain

# Hang the scan input of chain 4's first flop on the output of chain 3's first flop: chain 3 then forks and chain 4 is open
read_db $::env(FLOW_OUT)/4_global.odb
set block [ord::get_db_block]
proc first_flop {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  error "forked_chain: no first flop on chain $chain"
}
set head3 [first_flop $block 3]
set head4 [first_flop $block 4]
set si [$head4 findITerm SI]
$si disconnect
$si connect [[$head3 findITerm QN] getNet]
puts "Hung [$head4 getName] SI on the output of [$head3 getName]"
write_db $::env(FLOW_OUT)/forked_chain.odb
