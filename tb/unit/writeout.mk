# Write-out unit bench

WRITEOUT_BUILD := $(BUILD)/writeout
WRITEOUT_SOURCES := rtl/pwe_pkg.sv rtl/pwe_writeout.sv tb/unit/pwe_writeout_tb.sv

.PHONY: unit-writeout

# Build and run the write-out bench
unit-writeout:
	mkdir -p $(WRITEOUT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-BLKSEQ \
	  -Wno-PROCASSINIT --top-module pwe_writeout_tb -Mdir $(WRITEOUT_BUILD)/obj -o pwe_writeout_tb $(WRITEOUT_SOURCES)
	$(WRITEOUT_BUILD)/obj/pwe_writeout_tb
