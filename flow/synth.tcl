# Synthesis

yosys -import
source flow/kit.tcl
set out $::env(FLOW_OUT)
set period_ps 909

# Read the slow corner
# Mapping at SS sizes every cone for the corner that sets the clock.
set slow_libs [kit_cell_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
# An unpacked array is read as a memory and mapped to registers, as the sign-off's RTL check reads it, so that both name
# its bits name[word][bit]. The arrays whose rows run on clock gates of their own are packed in the RTL, since yosys maps
# no memory whose write ports have different clocks; read as registers with those arrays unpacked, synthesis named bits
# that the RTL check could not pair with the RTL's (1,633 registers' next states differed).
read_slang --top pwe --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top pwe

# Refuse an async flop outside the reset synchronizer
# Only pwe_reset_sync may clear asynchronously, because the kit has no scan flop with an async reset.
yosys proc
select -assert-none {t:$adff*} {t:$dffsr*} {t:$aldff*} %u %u {pwe_reset_sync*/*} %d

# Refuse the withdrawn SRAM
foreach name $withdrawn_macros {
  select -assert-none t:$name
}

# Elaborate flat
synth -top pwe -flatten -noabc
opt_clean -purge

# Name every flop after its register
splitnets
yosys rename -wire {t:$_*DFF*}

# Map the reset synchronizers' flops
# Their flops stay out of the scan chains, so the one async flop of the kit, which has no scan twin, serves them.
set async_flops [list {t:$_DFF_P??_} {t:$_DFFE_P???_} %u]
set seq_lib [lindex $slow_libs 4]
set no_latch {-dont_use DHLx* -dont_use DLLx* -dont_use ICG* -dont_use SDF*}
dfflibmap -liberty $seq_lib {*}$no_latch -dont_use DFFHQx4_* -dont_use DFFLQx4_* {*}$async_flops

# Map every other flop to one with a scan twin
# DFFHQx4 has Q where every scan flop has QN, so it is barred with the async flop.
dfflibmap -liberty $seq_lib {*}$no_latch -dont_use DFFHQx4_* -dont_use DFFLQx4_* -dont_use DFFASRHQNx1_*
opt

# Map logic for delay
# ABC gets what the logic between two flops may take: the period less clock to output (76 ps), setup (25 ps) and the
# 27 ps uncertainty, under the 5% derate.
set logic_budget_ps [expr {round(($period_ps - 76 - 25 - 27) / 1.05)}]
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set liberty_args [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]

# Map logic that feeds only relaxed registers with the fractional-drive cells as well
# SYNTH_RELAXED names the registers whose D pin kept 150 ps or more at SS on a routed database (flow/relaxed_endpoints.tcl).
# Every other register, every output port and every input of a macro or a clock gate is tight, and so is the whole input
# cone of each, up to the flops. That cone is mapped on full-drive cells; the rest may also take the xp cells. A register
# that the list does not name, such as a new one, is tight.
set relaxed_file [expr {[info exists ::env(SYNTH_RELAXED)] ? $::env(SYNTH_RELAXED) : ""}]
if {$relaxed_file ne ""} {
  set relaxed {}
  foreach line [split [read [open $relaxed_file]] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      dict set relaxed $line 1
    }
  }
  tee -q -o $out/flops.txt select -list t:DFFHQN*
  set tight_file [open $out/tight_flops.txt w]
  set tight_count 0
  set relaxed_count 0
  foreach line [split [read [open $out/flops.txt]] "\n"] {
    if {$line eq ""} continue
    set name [lindex [split $line /] end]
    regsub {\$_[A-Z0-9_]+_$} $name {} register
    if {[dict exists $relaxed $register]} {
      incr relaxed_count
    } else {
      puts $tight_file $line
      incr tight_count
    }
  }
  close $tight_file
  puts "Relaxed registers: $relaxed_count of [expr {$relaxed_count + $tight_count}] flops, [dict size $relaxed] named in $relaxed_file"
  set stops {-DFFHQNx1_ASAP7_75t_L,DFFHQNx2_ASAP7_75t_L,DFFHQNx3_ASAP7_75t_L,DFFASRHQNx1_ASAP7_75t_L,ICGx1_ASAP7_75t_R,fakeram_256x64,fakeram7_64x28}
  select -set tight_flops -read $out/tight_flops.txt
  select -set tight_starts @tight_flops t:DFFASRHQN* t:ICG* t:fakeram* %u %u %u %ci1 o:* %u
  select -set tight_logic @tight_starts %ci*:$stops t:\$_* %i
  select -set relaxed_logic t:\$_* @tight_logic %d
  tee -o $out/relaxed_stat.txt stat @relaxed_logic
  abc -D $logic_budget_ps -constr $abc_constraints {*}$liberty_args {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] @tight_logic
  set dont_use {SDF* ICG* DFF* DHL* DLL*}
  abc -D $logic_budget_ps -constr $abc_constraints {*}$liberty_args {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] @relaxed_logic
} else {
  abc -D $logic_budget_ps -constr $abc_constraints {*}$liberty_args {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
}

# Tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check the netlist
check -assert -mapped
foreach name $withdrawn_macros {
  select -assert-none t:$name
}
select -assert-none t:DFFHQx4_* t:DFFLQx4_*
tee -o $out/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $slow_libs $macro_libs] {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
