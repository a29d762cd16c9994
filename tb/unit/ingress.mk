# Ingress, sector buffer and metadata assembly unit benches

INGRESS_UNIT := $(BUILD)/ingress/unit
INGRESS_SEEDS := 1 2 3
INGRESS_VERILATOR := verilator --binary --timing -j 2 -Wno-lint -Wno-style --x-assign unique --x-initial unique

# Use the SRAM wrapper once it is in rtl/, else the local stand-in under the build folder
INGRESS_SRAM := $(if $(wildcard rtl/pwe_sram_256x64.sv),rtl/pwe_sram_256x64.sv $(MODEL_FILES),$(BUILD)/ingress/pwe_sram_256x64.sv)

.PHONY: unit unit-ingress unit-meta

unit: unit-ingress unit-meta

# Ingress and sector buffer, each seed also randomizing the state before reset
unit-ingress:
	mkdir -p $(INGRESS_UNIT)/ingress
	@test -f $(firstword $(INGRESS_SRAM)) || { echo "unit-ingress: no pwe_sram_256x64 source"; exit 1; }
	$(INGRESS_VERILATOR) --timescale 1ps/1ps -Wno-SPECIFYIGN --top-module pwe_ingress_tb -Mdir $(INGRESS_UNIT)/ingress \
	  rtl/pwe_pkg.sv $(INGRESS_SRAM) rtl/pwe_clock_gate.sv rtl/pwe_ingress.sv rtl/pwe_sector_buffer.sv tb/unit/pwe_ingress_tb.sv \
	  $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@for seed in $(INGRESS_SEEDS); do \
	  echo "unit-ingress: seed $$seed"; \
	  $(INGRESS_UNIT)/ingress/Vpwe_ingress_tb +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; \
	done

# Metadata assembly
unit-meta:
	mkdir -p $(INGRESS_UNIT)/meta
	@test -f $(firstword $(INGRESS_SRAM)) || { echo "unit-meta: no pwe_sram_256x64 source"; exit 1; }
	$(INGRESS_VERILATOR) --timescale 1ps/1ps -Wno-SPECIFYIGN --top-module pwe_meta_assembly_tb -Mdir $(INGRESS_UNIT)/meta \
	  rtl/pwe_pkg.sv $(INGRESS_SRAM) rtl/pwe_clock_gate.sv rtl/pwe_meta_assembly.sv tb/unit/pwe_meta_assembly_tb.sv \
	  $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@for seed in $(INGRESS_SEEDS); do \
	  echo "unit-meta: seed $$seed"; \
	  $(INGRESS_UNIT)/meta/Vpwe_meta_assembly_tb +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; \
	done
