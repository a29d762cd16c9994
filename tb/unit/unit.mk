# Counter cache unit bench

CC_UNIT_BUILD := $(or $(BUILD),build)/cc
CC_UNIT_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
CC_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CC_UNIT_SOURCES := rtl/pwe_pkg.sv rtl/pwe_counter_cache.sv rtl/pwe_clock_gate.sv rtl/pwe_sram_256x64.sv rtl/pwe_sram_64x28.sv \
	tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv $(CC_CELLS) tb/unit/pwe_counter_cache_tb.sv

.PHONY: unit-cc unit-cc-halt-negative lint-cc

$(CC_UNIT_BUILD)/obj/pwe_counter_cache_tb: $(CC_UNIT_SOURCES)
	mkdir -p $(CC_UNIT_BUILD)/obj
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module pwe_counter_cache_tb --Mdir $(CC_UNIT_BUILD)/obj -o pwe_counter_cache_tb $(CC_UNIT_SOURCES)

# Run the bench with several seeds
unit-cc: $(CC_UNIT_BUILD)/obj/pwe_counter_cache_tb
	@for seed in $(CC_UNIT_SEEDS); do \
	  echo "unit-cc: seed $$seed"; \
	  $< +seed=$$seed || exit 1; \
	done

# Show that test=fill_error fails when a halt leaves a waiting fill standing
# The edit must change both lines, or the copy would be the design itself.
CC_BAD_BUILD := $(CC_UNIT_BUILD)/halt_keeps_waiting_fill
unit-cc-halt-negative:
	rm -rf $(CC_BAD_BUILD)
	mkdir -p $(CC_BAD_BUILD)/obj
	sed -f tests/cases/halt_keeps_waiting_fill.sed rtl/pwe_counter_cache.sv > $(CC_BAD_BUILD)/pwe_counter_cache.sv
	test $$(diff rtl/pwe_counter_cache.sv $(CC_BAD_BUILD)/pwe_counter_cache.sv | grep -c '^>') -eq 2
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module pwe_counter_cache_tb --Mdir $(CC_BAD_BUILD)/obj -o pwe_counter_cache_tb \
	  rtl/pwe_pkg.sv $(CC_BAD_BUILD)/pwe_counter_cache.sv $(filter-out rtl/pwe_pkg.sv rtl/pwe_counter_cache.sv,$(CC_UNIT_SOURCES))
	@for seed in $(CC_UNIT_SEEDS); do \
	  if $(CC_BAD_BUILD)/obj/pwe_counter_cache_tb +test=fill_error +seed=$$seed > $(CC_BAD_BUILD)/seed$$seed.log 2>&1; then \
	    echo "unit-cc-halt-negative: seed $$seed passed on the edited copy"; exit 1; \
	  fi; \
	  echo "unit-cc-halt-negative: seed $$seed fails as it should"; \
	done

# Lint the counter cache, its clock gates and its SRAM wrappers on their own, with the kit's ICG model, whose own
# warnings are switched off
$(CC_UNIT_BUILD)/lint.vlt:
	@mkdir -p $(CC_UNIT_BUILD)
	printf '`verilator_config\nlint_off -file "*asap7sc7p5t_SEQ_*"\n' > $@

lint-cc: $(CC_UNIT_BUILD)/lint.vlt
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module pwe_counter_cache \
	  $(CC_UNIT_BUILD)/lint.vlt rtl/pwe_pkg.sv rtl/pwe_counter_cache.sv rtl/pwe_clock_gate.sv rtl/pwe_sram_256x64.sv rtl/pwe_sram_64x28.sv \
	  tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv $(CC_CELLS)
