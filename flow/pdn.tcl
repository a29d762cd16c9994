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
# so their cut pitch is set. Each climb leaves an M6 pad as tall as its cut array, and M6 may be at most 0.64 um tall
# (M6.W.2): 15 rows across a 1.2 um M8 strap gave 1.146 um, so the climbs keep 8 rows (0.60 um).
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.8 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.8 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps over the SRAMs
# Their supply pins are horizontal M4 bars, so M5 crosses them and climbs to the M8 straps. Each climb's via stack blocks M6
# and M7 under the strap, so the pitch over the 256x64 SRAMs is kept at 4.8 um, which still crosses every bar at least three
# times. The 64x28 tag SRAMs are 14.6 um wide and drew 4 mW each in the first sign-off, where they showed the largest static
# drop of the block (3.1% on VDD, 3.2% on VSS). Their straps are twice as dense and 0.312 um wide: with this grid laid on the
# first sign-off's routed database, signoff's ir check read 2.08% on VDD and 2.13% on VSS, both at the tags (2.77% and
# 2.82% with 0.12 um straps at the same pitch).
# Each macro grid reaches 1.5 um above and below its macro. At 2.0 um, the grid's edge came within 0.1 um of the first row
# above the bank block, and the row's rail lost its vias to M5 over the whole block (PDN-0195), which left a 5.7% drop there.
define_pdn_grid -name tags -macro -cells {fakeram7_64x28} -orient {R0 MY} \
  -halo {2.0 1.5 2.0 1.5} -voltage_domains CORE
add_pdn_stripe -grid tags -layer M5 -width 0.312 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

define_pdn_grid -name macros -macro -cells {fakeram_256x64} -orient {R0 MY} \
  -halo {2.0 1.5 2.0 1.5} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 4.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen

# Require every supply to reach the pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
