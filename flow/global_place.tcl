# Global placement

set start_db $::env(FLOW_OUT)/3_pdn.odb
source flow/setup.tcl
read_constraints constraints/pwe_flow.sdc

source flow/scan.tcl

# Spread the cells
# The density leaves room around the 46% start for scan hold, port and repair buffers.
global_placement -density 0.60

# Legalize before stitching
# The global placer lets cells spill over the notch blockage, and the chains are ordered by the legal places.
detailed_placement
source flow/stitch.tcl
check_constrained {rst_n ring_rst_n}

# Require every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}

write_db $out/4_global.odb
