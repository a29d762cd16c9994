# Power grid

set start_db $::env(FLOW_OUT)/2_floorplan.odb
source flow/setup.tcl

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, via straps and top straps
# M8 runs parallel to the rails and would cut the stack of every rail under a strap of the other net, so the rails climb
# through narrow M5 straps that cross them, and M5 climbs to the M8 and M9 mesh. The 6 um pitch of the mesh puts a strap of
# each net over every 6 um tag macro. The climbs' V6 and V7 cuts need 45 nm of spacing, which the default arrays (34 nm) break,
# so their cut pitch is set.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.8 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.8 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps over the SRAMs
# Their supply pins are horizontal M4 bars, so M5 crosses them and climbs to the M8 straps. Each climb's via stack blocks M6
# and M7 under the strap, so the pitch is kept at 4.8 um, which still crosses every bar at least three times.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_64x28} -orient {R0 MY} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 4.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Require every supply to reach the pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
