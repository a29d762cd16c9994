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

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  --top-module pwe $(RTL_FILES) $(MODEL_FILES) -y $(CELL_MODELS)

-include tb/bench.mk
-include $(wildcard tb/unit/*.mk)
-include model/model.mk
-include flow/flow.mk
-include $(wildcard scripts/*.mk)

# Run what CI runs
ci:
	bash .ci/run
