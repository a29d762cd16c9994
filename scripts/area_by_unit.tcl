# Area by unit
#
# Maps the RTL as flow/synth.tcl does (slow corner, the same flop mapping, ABC's delay target and cell bars), but with the
# hierarchy kept, so that cells, area and flop bits can be given per unit. The table serves the area recovery only: the
# flow maps flat, and a hierarchical mapping gives each side of a cross-unit path the whole ABC target, so its totals
# differ a little from the flow's. Flop bits and enabled flop bits are counted on the generic netlist before the flops
# are mapped: an enabled bit is a flop with a load enable, which the kit, having no enable flop, maps to a flop and a hold
# select in front of it. Writes AREA_OUT/generic.json (the generic netlist) and AREA_OUT/area_stat.json (yosys stat of the
# mapped netlist); scripts/area_by_unit.py reads both.

yosys -import
source flow/kit.tcl
set out $::env(AREA_OUT)
set period_ps 909

set slow_libs [kit_cell_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}
read_slang --top pwe --keep-hierarchy --no-implicit-memories {*}$::env(RTL_FILES)
hierarchy -check -top pwe
yosys proc
synth -top pwe -noabc
opt_clean -purge
write_json $out/generic.json

# Map as the flow does
set async_flops [list {t:$_DFF_P??_} {t:$_DFFE_P???_} %u]
set seq_lib [lindex $slow_libs 4]
set no_latch {-dont_use DHLx* -dont_use DLLx* -dont_use ICG* -dont_use SDF*}
dfflibmap -liberty $seq_lib {*}$no_latch -dont_use DFFHQx4_* -dont_use DFFLQx4_* {*}$async_flops
dfflibmap -liberty $seq_lib {*}$no_latch -dont_use DFFHQx4_* -dont_use DFFLQx4_* -dont_use DFFASRHQNx1_*
opt
set logic_budget_ps [expr {round(($period_ps - 76 - 25 - 27) / 1.05)}]
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
if {[info exists ::env(AREA_ALLOW_FRACTIONAL)]} {
  set dont_use {SDF* ICG* DFF* DHL* DLL*}
}
abc -D $logic_budget_ps -constr $abc_constraints {*}[concat {*}[lmap lib $slow_libs {list -liberty $lib}]] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -q -o $out/area_stat.json stat -json {*}[concat {*}[lmap lib [concat $slow_libs $macro_libs] {list -liberty $lib}]]
