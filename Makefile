# Protected writeback engine

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

RTL_FILES := rtl/pwe_pkg.sv $(filter-out rtl/pwe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: help lint ci

help:
	@echo "targets: lint bench unit model synth floorplan pdn place ci-flow ci"

# Lint the RTL with the kit's ICG model, whose own warnings are switched off
# The package keeps widths that only the benches use, and rst_n clears the reset synchronizers and is also synchronized
# into the ring clock, so those two warnings are off as well.
LINT_BUILD := $(BUILD)/lint

lint:
	mkdir -p $(LINT_BUILD)
	printf '`verilator_config\nlint_off -file "*asap7sc7p5t_SEQ_*"\nlint_off -rule UNUSEDPARAM -file "*pwe_pkg.sv"\nlint_off -rule SYNCASYNCNET -file "*rtl/pwe.sv"\n' \
	  > $(LINT_BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module pwe $(LINT_BUILD)/kit.vlt $(RTL_FILES) $(MODEL_FILES) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

-include tb/bench.mk
-include tb/engines.mk
-include $(wildcard tb/unit/*.mk)
-include $(wildcard tb/formal/*.mk)
-include model/model.mk
-include flow/flow.mk
-include $(wildcard scripts/*.mk)

# Run what CI runs
ci:
	bash .ci/run
