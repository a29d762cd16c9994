# Unit benches of the ring node, configuration transfer and control

CONTROL_UNIT_BUILD := $(or $(BUILD),build)/control
CONTROL_UNIT_SEEDS := 1 2 3
CONTROL_UNIT_VERILATOR := verilator --binary --timing -j 2 --timescale 1ps/1ps --sched-zero-delay \
	-Wno-UNUSEDPARAM -Wno-SPECIFYIGN --x-assign unique --x-initial unique

CONTROL_UNIT_CELLS := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RING_UNIT_SOURCES := rtl/pwe_pkg.sv rtl/pwe_sync.sv rtl/pwe_reset_sync.sv rtl/pwe_clock_gate.sv rtl/pwe_ring_node.sv \
	rtl/pwe_config_sync.sv tb/unit/pwe_ring_tb.sv $(CONTROL_UNIT_CELLS)
CONTROL_UNIT_SOURCES := rtl/pwe_pkg.sv rtl/pwe_clock_gate.sv rtl/pwe_control.sv tb/unit/pwe_control_tb.sv \
	$(CONTROL_UNIT_CELLS)

.PHONY: unit-ring unit-control

$(CONTROL_UNIT_BUILD)/ring/Vpwe_ring_tb: $(RING_UNIT_SOURCES)
	mkdir -p $(CONTROL_UNIT_BUILD)/ring
	$(CONTROL_UNIT_VERILATOR) --top-module pwe_ring_tb --Mdir $(CONTROL_UNIT_BUILD)/ring $(RING_UNIT_SOURCES)

$(CONTROL_UNIT_BUILD)/control/Vpwe_control_tb: $(CONTROL_UNIT_SOURCES)
	mkdir -p $(CONTROL_UNIT_BUILD)/control
	$(CONTROL_UNIT_VERILATOR) --top-module pwe_control_tb --Mdir $(CONTROL_UNIT_BUILD)/control $(CONTROL_UNIT_SOURCES)

# Run each bench with several seeds, which also randomize the state before the first reset
unit-ring: $(CONTROL_UNIT_BUILD)/ring/Vpwe_ring_tb
	@for seed in $(CONTROL_UNIT_SEEDS); do \
	  echo "unit-ring: seed $$seed"; \
	  $< +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; \
	done

unit-control: $(CONTROL_UNIT_BUILD)/control/Vpwe_control_tb
	@for seed in $(CONTROL_UNIT_SEEDS); do \
	  echo "unit-control: seed $$seed"; \
	  $< +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; \
	done
