# Write-out unit bench

WRITEOUT_BUILD := $(BUILD)/writeout
WRITEOUT_KIT := $(WRITEOUT_BUILD)/kit.vlt
WRITEOUT_SOURCES := rtl/pwe_pkg.sv rtl/pwe_clock_gate.sv rtl/pwe_writeout.sv tb/unit/pwe_writeout_tb.sv \
                    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(WRITEOUT_KIT)

.PHONY: unit-writeout

# Switch off the warnings of the kit's ICG model
$(WRITEOUT_KIT):
	mkdir -p $(WRITEOUT_BUILD)
	printf '`verilator_config\nlint_off -file "*asap7sc7p5t_SEQ_*"\nlint_off -rule SPECIFYIGN -file "*asap7sc7p5t_SEQ_*"\n' > $@

# Build and run the write-out bench
unit-writeout: $(WRITEOUT_KIT)
	mkdir -p $(WRITEOUT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-BLKSEQ \
	  -Wno-PROCASSINIT --top-module pwe_writeout_tb -Mdir $(WRITEOUT_BUILD)/obj -o pwe_writeout_tb $(WRITEOUT_SOURCES)
	$(WRITEOUT_BUILD)/obj/pwe_writeout_tb
