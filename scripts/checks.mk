# Scan shift and reset simulations

CHECKS_OUT := $(or $(BUILD),build)/checks
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 4
CHECKS_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECKS_CELLS := $(CHECKS_OUT)/cells.v
CHECKS_MACROS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv

SCAN_DB ?= $(or $(BUILD),build)/flow/4_place.odb
SCAN_CHAINS ?= $(or $(BUILD),build)/flow/scan_chains.json
SCAN_NETLIST := $(CHECKS_OUT)/$(basename $(notdir $(SCAN_DB))).v

RESET_NETLIST ?= $(or $(BUILD),build)/flow/1_synth.v
RESET_OUT := $(CHECKS_OUT)/reset

.PHONY: checks-cells scan-netlist scan-sim scan-sim-negative reset-sim reset-sim-negative power-sources

# Copy the RVT cell models under the LVT and SLVT names
# The kit has models for RVT only, and the three flavours are functionally identical. The primitives are guarded by
# macros, so the second and third copies skip them.
checks-cells:
	@test -n "$(FLOW_HOME)" || { echo "checks: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(CHECKS_OUT)
	@{ cat $(CHECKS_KIT_CELLS); \
	  for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CHECKS_KIT_CELLS); done; } > $(CHECKS_CELLS).$$$$ && \
	  mv $(CHECKS_CELLS).$$$$ $(CHECKS_CELLS)
	@echo "Wrote RVT, LVT and SLVT cell models to $(CHECKS_CELLS)"

# Write the netlist of the scan database
scan-netlist:
	@test -f $(SCAN_DB) || { echo "scan-sim: $(SCAN_DB) is missing"; exit 1; }
	@mkdir -p $(CHECKS_OUT)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) $(CHECKS_OPENROAD) scripts/scan_shift.tcl

# Flush every chain in shift mode
scan-sim: checks-cells scan-netlist
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_OUT)/scan \
	  $(CHECKS_MACROS) $(CHECKS_CELLS)

# Show the flush failing on a chain with two scan inputs swapped
scan-sim-negative: checks-cells scan-netlist
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_OUT)/scan_negative \
	  --case tests/cases/scan_swap.txt $(CHECKS_MACROS) $(CHECKS_CELLS)

# Check the control outputs for unknowns after each reset
reset-sim: checks-cells
	bash scripts/reset_x.sh $(RESET_NETLIST) $(RESET_OUT) "" $(CHECKS_MACROS) $(CHECKS_CELLS)

# Show the check failing with the core reset synchronizer's reset removed
reset-sim-negative: checks-cells
	bash scripts/reset_x.sh $(RESET_NETLIST) $(RESET_OUT)_negative tests/cases/reset_no_core_reset.sed \
	  $(CHECKS_MACROS) $(CHECKS_CELLS)

# Write the grid's feed points for sign-off from the grid stage
power-sources: $(FLOW_OUT)/3_pdn.odb
	$(FLOW_ENV) CHECK_DB=$(FLOW_OUT)/3_pdn.odb SOURCES_OUT=signoff/pwe.power.toml $(OPENROAD) scripts/power_sources.tcl
