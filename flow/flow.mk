# Physical flow

FLOW_OUT := $(or $(BUILD),build)/flow
FLOW_ENV := FLOW_OUT=$(FLOW_OUT) FLOW_HOME=$(FLOW_HOME)
OPENROAD := openroad -exit -no_init -no_splash

# Read the RTL list from design.json, or the package first and then every unit
ifneq ($(wildcard design.json),)
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
FLOW_RTL := rtl/pwe_pkg.sv $(filter-out rtl/pwe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
FLOW_EXTRA_RTL ?=

# Registers whose logic may take the fractional-drive cells, from a routed database (make relaxed-registers); empty maps all
# logic on full-drive cells
SYNTH_RELAXED ?= flow/relaxed_registers.txt

FLOW_KIT := flow/kit.tcl flow/setup.tcl
FLOW_SDC := constraints/pwe_flow.sdc constraints/pwe_common.sdc

.PHONY: area-table relaxed-registers grid-trial synth floorplan pdn global-place place cts global-route route fill eco eco-close final gds ci-flow check-floorplan check-floorplan-negative slvt-share signoff-early flow-report flow-picture final-picture flow-kit
.DELETE_ON_ERROR:

flow-kit:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(FLOW_OUT)

# Stamp each stage with the hash of its inputs
# A stage reruns only when the content of a committed input, or the stamp of the stage before it, changes.
define stamp
	@mkdir -p $(FLOW_OUT)
	@sha256sum $(filter-out FORCE flow-kit,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE flow-kit,$^) > $@
endef

FORCE:

$(FLOW_OUT)/synth.stamp: flow/synth.tcl flow/kit.tcl $(FLOW_RTL) $(FLOW_EXTRA_RTL) $(SYNTH_RELAXED) FORCE
	$(stamp)

$(FLOW_OUT)/floorplan.stamp: $(FLOW_OUT)/synth.stamp flow/floorplan.tcl flow/pins.tcl $(FLOW_KIT) FORCE
	$(stamp)

$(FLOW_OUT)/pdn.stamp: $(FLOW_OUT)/floorplan.stamp flow/pdn.tcl $(FLOW_KIT) FORCE
	$(stamp)

$(FLOW_OUT)/global.stamp: $(FLOW_OUT)/pdn.stamp flow/global_place.tcl flow/scan.tcl flow/stitch.tcl $(FLOW_KIT) $(FLOW_SDC) FORCE
	$(stamp)

$(FLOW_OUT)/place.stamp: $(FLOW_OUT)/global.stamp flow/place.tcl $(FLOW_KIT) $(FLOW_SDC) FORCE
	$(stamp)

$(FLOW_OUT)/cts.stamp: $(FLOW_OUT)/place.stamp flow/cts.tcl flow/clock_gates.tcl flow/port_registers.tcl $(FLOW_KIT) $(FLOW_SDC) FORCE
	$(stamp)

$(FLOW_OUT)/grt.stamp: $(FLOW_OUT)/cts.stamp flow/groute.tcl $(FLOW_KIT) $(FLOW_SDC) FORCE
	$(stamp)

$(FLOW_OUT)/route.stamp: $(FLOW_OUT)/grt.stamp flow/droute.tcl $(FLOW_KIT) FORCE
	$(stamp)

$(FLOW_OUT)/eco.stamp: $(FLOW_OUT)/route.stamp flow/eco_extract.tcl flow/eco.tcl flow/port_registers.tcl flow/clock_gates.tcl flow/eco_route.tcl flow/eco_route.sh flow/eco_swap.tcl $(FLOW_KIT) $(FLOW_SDC) FORCE
	$(stamp)

$(FLOW_OUT)/close.stamp: $(FLOW_OUT)/eco.stamp flow/eco_close.tcl flow/eco_route.tcl flow/eco_route.sh flow/eco_swap.tcl $(FLOW_KIT) $(FLOW_SDC) FORCE
	$(stamp)

$(FLOW_OUT)/fill.stamp: $(FLOW_OUT)/close.stamp flow/fill.tcl $(FLOW_KIT) FORCE
	$(stamp)

$(FLOW_OUT)/final.stamp: $(FLOW_OUT)/fill.stamp flow/final.tcl $(FLOW_KIT) FORCE
	$(stamp)

$(FLOW_OUT)/gds.stamp: $(FLOW_OUT)/final.stamp flow/gds.py FORCE
	$(stamp)

# Synthesize
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.stamp | flow-kit
	@echo "Synthesizing $(words $(FLOW_RTL) $(FLOW_EXTRA_RTL)) files"
	$(FLOW_ENV) RTL_FILES="$(FLOW_RTL) $(FLOW_EXTRA_RTL)" SYNTH_RELAXED="$(SYNTH_RELAXED)" yosys -c flow/synth.tcl \
	  > $(FLOW_OUT)/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(FLOW_OUT)/synth_stat.txt | tail -2

# Floorplan, grid and placement
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.stamp | $(FLOW_OUT)/1_synth.v
	@echo "Floorplanning"
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_OUT)/2_floorplan.log; exit 1; }
	@grep -E "^(Outline|Free area)" $(FLOW_OUT)/2_floorplan.log

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/pdn.stamp | $(FLOW_OUT)/2_floorplan.odb
	@echo "Building the power grid"
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(FLOW_OUT)/3_pdn.log 2>&1 || { tail -20 $(FLOW_OUT)/3_pdn.log; exit 1; }
	@grep -E "PSM-0040" $(FLOW_OUT)/3_pdn.log

$(FLOW_OUT)/4_global.odb: $(FLOW_OUT)/global.stamp | $(FLOW_OUT)/3_pdn.odb
	@echo "Placing globally and stitching the scan chains"
	$(FLOW_ENV) $(OPENROAD) flow/global_place.tcl > $(FLOW_OUT)/4_global.log 2>&1 || { tail -20 $(FLOW_OUT)/4_global.log; exit 1; }
	@grep -E "^(Swapped|Placement starts|Chain|Every)" $(FLOW_OUT)/4_global.log

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/place.stamp | $(FLOW_OUT)/4_global.odb
	@echo "Repairing and legalizing the placement"
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl > $(FLOW_OUT)/4_place.log 2>&1 || { tail -20 $(FLOW_OUT)/4_place.log; exit 1; }

$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/cts.stamp | $(FLOW_OUT)/4_place.odb
	@echo "Building the clock trees and repairing setup and hold"
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl > $(FLOW_OUT)/5_cts.log 2>&1 || { tail -20 $(FLOW_OUT)/5_cts.log; exit 1; }
	@grep -E "^(Setup|After repair|Port skew with the port)" $(FLOW_OUT)/5_cts.log

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/grt.stamp | $(FLOW_OUT)/5_cts.odb
	@echo "Routing globally and repairing against the routed estimate"
	$(FLOW_ENV) $(OPENROAD) flow/groute.tcl > $(FLOW_OUT)/5_1_grt.log 2>&1 || { tail -20 $(FLOW_OUT)/5_1_grt.log; exit 1; }
	@grep -E "^(Global route|After repair)|GRT-0096|Total" $(FLOW_OUT)/5_1_grt.log | tail -6

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/route.stamp | $(FLOW_OUT)/5_1_grt.odb
	@echo "Routing in detail"
	$(FLOW_ENV) $(OPENROAD) flow/droute.tcl > $(FLOW_OUT)/5_2_route.log 2>&1 || { tail -20 $(FLOW_OUT)/5_2_route.log; exit 1; }
	@grep -E "Number of violations" $(FLOW_OUT)/5_2_route.log | tail -1

# Repair setup, hold, slew and capacitance on the routed and extracted database
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/eco.stamp | $(FLOW_OUT)/5_2_route.odb
	@echo "Repairing the routed design"
	$(FLOW_ENV) $(OPENROAD) flow/eco_extract.tcl > $(FLOW_OUT)/5_3_eco_extract.log 2>&1 || { tail -20 $(FLOW_OUT)/5_3_eco_extract.log; exit 1; }
	$(FLOW_ENV) $(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/5_3_eco.log 2>&1 || { tail -20 $(FLOW_OUT)/5_3_eco.log; exit 1; }
	@rm -f $(FLOW_OUT)/5_3_eco_access.txt
	$(FLOW_ENV) bash flow/eco_route.sh
	$(FLOW_ENV) $(OPENROAD) flow/eco_swap.tcl > $(FLOW_OUT)/5_3_eco_swap.log 2>&1 || { tail -20 $(FLOW_OUT)/5_3_eco_swap.log; exit 1; }
	@grep -hE "^(Routed|Rerouting|Routing|Repaired|Slew pass|Swapped|Applied|Nothing|No net|No router|Marker round)" $(FLOW_OUT)/5_3_eco.log $(FLOW_OUT)/5_3_eco_route.log $(FLOW_OUT)/5_3_eco_swap.log

# Buffer the unbuffered input ports and size the slow buffers on the paths still within 5 ps, on the repaired database
# The changed nets are routed and the Vt swaps chosen by the routed repair's own scripts, run on the folder close/, where
# they read and write the files of the same names; its 5_3_eco.odb is this stage's result.
$(FLOW_OUT)/5_3_close.odb: $(FLOW_OUT)/close.stamp | $(FLOW_OUT)/5_3_eco.odb
	@echo "Closing the last misses on the repaired design"
	$(FLOW_ENV) $(OPENROAD) flow/eco_close.tcl > $(FLOW_OUT)/5_3_close.log 2>&1 || { tail -20 $(FLOW_OUT)/5_3_close.log; exit 1; }
	@rm -f $(FLOW_OUT)/close/5_3_eco_access.txt
	FLOW_OUT=$(FLOW_OUT)/close FLOW_HOME=$(FLOW_HOME) bash flow/eco_route.sh
	FLOW_OUT=$(FLOW_OUT)/close FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/eco_swap.tcl > $(FLOW_OUT)/close/5_3_eco_swap.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/close/5_3_eco_swap.log; exit 1; }
	cp $(FLOW_OUT)/close/5_3_eco.odb $@
	@grep -hE "^(Swapped|Buffered|Sized|Sizing|Closed|Rerouting [0-9]|Routing|Repaired|Slew pass|Swap pass|Applied|No router|Marker round)" \
	  $(FLOW_OUT)/5_3_close.log $(FLOW_OUT)/close/5_3_eco_route.log $(FLOW_OUT)/close/5_3_eco_swap.log

$(FLOW_OUT)/5_4_fill.odb: $(FLOW_OUT)/fill.stamp | $(FLOW_OUT)/5_3_close.odb
	@echo "Filling the rows"
	$(FLOW_ENV) $(OPENROAD) flow/fill.tcl > $(FLOW_OUT)/5_4_fill.log 2>&1 || { tail -20 $(FLOW_OUT)/5_4_fill.log; exit 1; }

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/final.stamp | $(FLOW_OUT)/5_4_fill.odb
	@echo "Writing the final database, netlist and parasitics"
	$(FLOW_ENV) $(OPENROAD) flow/final.tcl > $(FLOW_OUT)/6_final.log 2>&1 || { tail -20 $(FLOW_OUT)/6_final.log; exit 1; }

# Stream with the platform's technology file, every LEF named by its full path
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(filter-out %/fakeram_256x128.lef,$(wildcard $(FLOW_PLATFORM)/lef/fakeram*.lef))
GDS_CELLS = $(wildcard $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/gds.stamp | $(FLOW_OUT)/6_final.odb
	@echo "Streaming the GDS"
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_OUT)/6_final.def -rd lyt=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(GDS_LEFS))" -rd gds="$(GDS_CELLS)" -rd top=pwe -rd out=$@ > $(FLOW_OUT)/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/6_gds.log; exit 1; }
	@tail -1 $(FLOW_OUT)/6_gds.log

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
global-place: $(FLOW_OUT)/4_global.odb
place: $(FLOW_OUT)/4_place.odb flow-report
cts: $(FLOW_OUT)/5_cts.odb
global-route: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
eco-close: $(FLOW_OUT)/5_3_close.odb
fill: $(FLOW_OUT)/5_4_fill.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

# Report placed timing in each mode, utilization and SLVT share
flow-report: $(FLOW_OUT)/4_place.odb
	@for mode in func shift; do \
	  $(FLOW_ENV) REPORT_DB=$(FLOW_OUT)/4_place.odb REPORT_MODE=$$mode $(OPENROAD) flow/report.tcl > $(FLOW_OUT)/4_report_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/4_report_$$mode.log; exit 1; }; \
	  grep -E "^REPORT" $(FLOW_OUT)/4_report_$$mode.log; \
	done

# Draw the placed and the final layout for runs/
flow-picture: $(FLOW_OUT)/4_place.odb
	$(FLOW_ENV) PICTURE_DB=$(FLOW_OUT)/4_place.odb PICTURE_DATA=$(FLOW_OUT)/picture.txt $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd data=$(FLOW_OUT)/picture.txt -rd png=runs/pwe_place.png -rd width=500 -rd height=600

final-picture: $(FLOW_OUT)/6_final.odb
	$(FLOW_ENV) PICTURE_DB=$(FLOW_OUT)/6_final.odb PICTURE_DATA=$(FLOW_OUT)/picture_final.txt $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd data=$(FLOW_OUT)/picture_final.txt -rd png=runs/pwe_final.png -rd width=500 -rd height=600

# Tabulate cells, area and flop bits per unit from a hierarchical mapping in the flow's settings
# List the registers that kept 150 ps at SS on a routed database, for the second mapping in synthesis
RELAXED_DB ?= $(FLOW_OUT)/6_final.odb
RELAXED_SPEF ?= $(FLOW_OUT)/6_final.spef
RELAXED_NOTE ?= the build folder's final database
relaxed-registers: flow-kit
	$(FLOW_ENV) RELAXED_DB=$(RELAXED_DB) RELAXED_SPEF=$(RELAXED_SPEF) RELAXED_NOTE="$(RELAXED_NOTE)" \
	  RELAXED_OUT=flow/relaxed_registers.txt $(OPENROAD) flow/relaxed_endpoints.tcl > $(FLOW_OUT)/relaxed.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/relaxed.log; exit 1; }
	@tail -1 $(FLOW_OUT)/relaxed.log

AREA_OUT := $(or $(BUILD),build)/area
area-table: flow-kit
	@mkdir -p $(AREA_OUT)
	$(FLOW_ENV) AREA_OUT=$(AREA_OUT) RTL_FILES="$(FLOW_RTL) $(FLOW_EXTRA_RTL)" TMPDIR=/tmp yosys -c scripts/area_by_unit.tcl \
	  > $(AREA_OUT)/area.log 2>&1 || { tail -20 $(AREA_OUT)/area.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) python3 scripts/area_by_unit.py $(AREA_OUT) | tee $(AREA_OUT)/area_by_unit.txt

# Judge the grid of flow/pdn.tcl by signoff's drop check on an existing routed database
# The grid is laid anew on GRID_DB (default: the final database, used as it stands and not rebuilt) and only the ir group
# runs, with its own output folder.
GRID_DB ?= $(FLOW_OUT)/6_final.odb
GRID_TRIAL := $(or $(BUILD),build)/grid_trial
grid-trial:
	@test -f $(GRID_DB) || { echo "grid-trial: $(GRID_DB) does not exist"; exit 1; }
	@mkdir -p $(GRID_TRIAL)
	$(FLOW_ENV) GRID_DB=$(GRID_DB) GRID_OUT=$(GRID_TRIAL)/grid_trial.odb $(OPENROAD) flow/grid_trial.tcl > $(GRID_TRIAL)/grid_trial.log 2>&1 \
	  || { tail -20 $(GRID_TRIAL)/grid_trial.log; exit 1; }
	signoff run signoff/pwe.toml -D final_db=$(GRID_TRIAL)/grid_trial.odb --only ir --out $(GRID_TRIAL)/signoff

# Hold a placed database to the floorplan and scan targets
CHECK_DB ?= $(FLOW_OUT)/4_global.odb
check-floorplan: $(CHECK_DB)
	$(FLOW_ENV) CHECK_DB=$(CHECK_DB) CHECK_RECORD=$(FLOW_OUT)/floorplan.rpt $(OPENROAD) scripts/check_floorplan.tcl

# Show the check failing on a moved bank macro, a forked scan chain, a chain that leaves a synchronizer stage, a missing
# strip and a floorplan record that counts the start before the scan swap
check-floorplan-negative: $(FLOW_OUT)/4_global.odb
	@for case in moved_macro forked_chain sync_left missing_strip; do \
	  $(FLOW_ENV) $(OPENROAD) tests/cases/$$case.tcl || exit 1; \
	  if $(FLOW_ENV) CHECK_DB=$(FLOW_OUT)/$$case.odb CHECK_RECORD=$(FLOW_OUT)/floorplan.rpt $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed $$case"; exit 1; \
	  else \
	    echo "check_floorplan failed on $$case, as it must"; \
	  fi; \
	done
	@grep -vE "^(scan_swap|start_cell)" $(FLOW_OUT)/floorplan.rpt > $(FLOW_OUT)/floorplan_before_swap.rpt
	@if $(FLOW_ENV) CHECK_DB=$(FLOW_OUT)/4_global.odb CHECK_RECORD=$(FLOW_OUT)/floorplan_before_swap.rpt $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a record without the scan swap's area"; exit 1; \
	else \
	  echo "check_floorplan failed on a record without the scan swap's area, as it must"; \
	fi

slvt-share: $(CHECK_DB)
	$(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/slvt_share.tcl

signoff-early: $(FLOW_OUT)/4_global.odb
	signoff run signoff/pwe.toml --early $(FLOW_OUT)/4_global.odb --out $(or $(BUILD),build)/signoff-early

# Run the flow through global placement with its checks
# Each stage fails on a name that matches nothing or an unconstrained endpoint, the grid stage on an unconnected supply, and
# the floorplan check on an illegal macro.
ci-flow:
	$(MAKE) global-place
	$(MAKE) check-floorplan CHECK_DB=$(FLOW_OUT)/4_global.odb
	$(MAKE) slvt-share CHECK_DB=$(FLOW_OUT)/4_global.odb

# Rebuild every stage to GDS, then run the sign-off and the project's own checks on the final layout, and write the views
# Each step runs even when one before it failed, and the target fails at the end if any did. SIGNOFF_ARGS may add
# --record.
SIGNOFF_OUT := $(or $(BUILD),build)/signoff/pwe
FINAL_DB := $(FLOW_OUT)/6_final.odb
.PHONY: signoff
signoff:
	$(MAKE) gds
	@failed=""; \
	signoff run signoff/pwe.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) check-floorplan CHECK_DB=$(FINAL_DB) || failed="$$failed check-floorplan"; \
	$(MAKE) slvt-share CHECK_DB=$(FINAL_DB) || failed="$$failed slvt-share"; \
	$(MAKE) scan-sim SCAN_DB=$(FINAL_DB) || failed="$$failed scan-sim"; \
	$(MAKE) reset-sim RESET_NETLIST=$(FLOW_OUT)/6_final.v || failed="$$failed reset-sim"; \
	$(MAKE) views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
