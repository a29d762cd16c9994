# Scan insertion

set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# DFFHQN and DFFLQN keep their D, CLK and QN, so each is rebuilt as SDFH or SDFL on the same nets and under the same name.
# The reset synchronizers' async flops have no twin and stay out of the chains.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QN(x[123]_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge suffix]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}$suffix] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"
