# Counter cache unit bench

CC_UNIT_BUILD := $(or $(BUILD),build)/cc
CC_UNIT_SEEDS := 1 2 3
CC_UNIT_SOURCES := rtl/pwe_counter_cache.sv rtl/pwe_sram_256x64.sv rtl/pwe_sram_64x28.sv \
	tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv tb/unit/pwe_counter_cache_tb.sv

.PHONY: unit-cc lint-cc

$(CC_UNIT_BUILD)/obj/pwe_counter_cache_tb: $(CC_UNIT_SOURCES)
	mkdir -p $(CC_UNIT_BUILD)/obj
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pwe_counter_cache_tb --Mdir $(CC_UNIT_BUILD)/obj -o pwe_counter_cache_tb $(CC_UNIT_SOURCES)

# Run the bench with several seeds
unit-cc: $(CC_UNIT_BUILD)/obj/pwe_counter_cache_tb
	@for seed in $(CC_UNIT_SEEDS); do \
	  echo "unit-cc: seed $$seed"; \
	  $< +seed=$$seed || exit 1; \
	done

# Lint the counter cache and its SRAM wrappers on their own
lint-cc:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module pwe_counter_cache \
	  rtl/pwe_counter_cache.sv rtl/pwe_sram_256x64.sv rtl/pwe_sram_64x28.sv \
	  tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
