# Keystream unit bench and first synthesis

KS_BUILD := $(or $(BUILD),build)/ks
KS_THREADS := 4
KS_RTL := rtl/pwe_pkg.sv rtl/pwe_clock_gate.sv rtl/pwe_aes_sbox.sv rtl/pwe_aes_engine.sv rtl/pwe_key_schedule.sv \
          rtl/pwe_keystream.sv
KS_BENCH := tb/unit/pwe_keystream_tb.sv
KS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KS_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KS_VARIANTS := e3_table e2_table e4_table e3_composite
KS_SEED ?= 1

ks_engines = $(patsubst e%,%,$(word 1,$(subst _, ,$(1))))
ks_table = $(if $(filter table,$(word 2,$(subst _, ,$(1)))),1,0)

.PHONY: unit-ks lint-ks synth-ks
.PRECIOUS: $(KS_BUILD)/%/sim $(KS_BUILD)/synth/%.v

unit-ks: lint-ks $(foreach variant,$(KS_VARIANTS),$(KS_BUILD)/$(variant)/bench.log)
	@echo "unit-ks: every variant passed"

# Lint the RTL with the kit's ICG model, whose own warnings are switched off
$(KS_BUILD)/lint.vlt:
	@mkdir -p $(KS_BUILD)
	printf '`verilator_config\nlint_off -file "*asap7sc7p5t_SEQ_*"\nlint_off -rule UNUSEDPARAM -file "*pwe_pkg.sv"\n' > $@

lint-ks: $(KS_BUILD)/lint.vlt
	@echo "lint-ks: table and composite-field S-box"
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module pwe_keystream $(KS_BUILD)/lint.vlt \
	  $(KS_RTL) $(KS_CELLS)
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module pwe_keystream -GSBOX_TABLE=0 \
	  $(KS_BUILD)/lint.vlt $(KS_RTL) $(KS_CELLS)

# Build and run one bench variant
$(KS_BUILD)/%/sim: $(KS_RTL) $(KS_BENCH)
	@mkdir -p $(KS_BUILD)/$*
	@echo "unit-ks: building $* (ENGINES=$(call ks_engines,$*), SBOX_TABLE=$(call ks_table,$*))"
	verilator --binary --timing -j $(KS_THREADS) -Wno-fatal -Wno-lint -Wno-SPECIFYIGN --top-module pwe_keystream_tb \
	  -GENGINES=$(call ks_engines,$*) -GSBOX_TABLE=$(call ks_table,$*) -Mdir $(KS_BUILD)/$*/obj -o ../sim \
	  $(KS_RTL) $(KS_BENCH) $(KS_CELLS) > $(KS_BUILD)/$*/build.log 2>&1 || (tail -20 $(KS_BUILD)/$*/build.log; exit 1)

$(KS_BUILD)/%/bench.log: $(KS_BUILD)/%/sim
	@echo "unit-ks: running $*"
	$(KS_BUILD)/$*/sim +verilator+quiet +seed=$(KS_SEED) > $@.run; status=$$?; cat $@.run; \
	  test $$status -eq 0 && grep -q '^BENCH PASS$$' $@.run && ! grep -q 'BENCH FAIL' $@.run && mv $@.run $@

# Synthesize one engine and the key schedule against the LVT slow corner with the flow's cell exclusions and ABC
# script, and time them without wires
KS_SYNTH := engine_table engine_composite schedule_table
KS_LVT := $(wildcard $(KS_LIBERTY)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)
KS_DONT_USE := -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*

synth-ks: $(foreach unit,$(KS_SYNTH),$(KS_BUILD)/synth/$(unit).timing)
	@grep -H "cells$$\|Chip area" $(KS_BUILD)/synth/*.stat
	@grep -H "data arrival\|slack" $(KS_BUILD)/synth/*.timing

$(KS_BUILD)/synth/abc.constr:
	@mkdir -p $(KS_BUILD)/synth
	printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $@

$(KS_BUILD)/synth/%.v: $(KS_RTL) $(KS_BUILD)/synth/abc.constr
	@echo "synth-ks: $*"
	yosys -q -l $(KS_BUILD)/synth/$*.log -p "\
	  read_liberty -lib $(KS_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang $(KS_RTL) --top $(if $(filter engine,$(word 1,$(subst _, ,$*))),pwe_aes_engine,pwe_key_schedule) \
	    -G SBOX_TABLE=$(call ks_table,$*); \
	  synth -flatten -nordff; \
	  rename -wire t:\$$_DFF_P_; \
	  dfflibmap -liberty $(KS_LIBERTY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x4* -dont_use SDF*; \
	  abc -D 909 -script $(FLOW_HOME)/scripts/abc_speed.script -constr $(KS_BUILD)/synth/abc.constr \
	    $(addprefix -liberty ,$(KS_LVT)) $(KS_DONT_USE); \
	  opt_clean; \
	  tee -q -o $(KS_BUILD)/synth/$*.stat stat $(addprefix -liberty ,$(KS_LVT)) \
	    -liberty $(KS_LIBERTY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    -liberty $(KS_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  write_verilog -noattr $@"

$(KS_BUILD)/synth/%.timing: $(KS_BUILD)/synth/%.v
	printf '%s\n' \
	  'foreach library {$(KS_LVT)} { read_liberty $$library }' \
	  'read_liberty $(KS_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib' \
	  'read_verilog $<' \
	  'link_design $(if $(filter engine,$(word 1,$(subst _, ,$*))),pwe_aes_engine,pwe_key_schedule)' \
	  'create_clock -name clk -period 909 [get_ports clk]' \
	  'set_clock_uncertainty -setup 27 [all_clocks]' \
	  'set_timing_derate -late 1.05' \
	  'set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]' \
	  'report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout} -digits 1' \
	  > $(KS_BUILD)/synth/$*_timing.tcl
	sta -no_init -exit $(KS_BUILD)/synth/$*_timing.tcl 2>&1 | grep -v '^Warning' > $@
