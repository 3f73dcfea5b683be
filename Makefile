# ============================================================================
# Makefile : grodno_pimc implementation flow
# ============================================================================

SHELL := /bin/bash

export FLOW_DIR     := $(CURDIR)
BUILD               ?= build/flow
VARIANT             ?= base
export WORK_HOME    := $(FLOW_DIR)/$(BUILD)
export PLATFORM_DIR := $(WORK_HOME)/platform/ihp-sg13g2
export SRAM_VIEWS   := $(WORK_HOME)/views
export FLOW_VARIANT := $(VARIANT)
export NUM_CORES    ?= 8
PYTHON_EXE          ?= python3

RTL                 ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_FILES = $(abspath $(RTL))

include flow/config.mk

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/flow/config.mk
RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
LOGS     = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
REPORTS  = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
STAMPS   = $(WORK_HOME)/stamps/$(VARIANT)
STAGE    = scripts/stage.sh
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

# Settings that reach a stage other than through its files
export STAGE_KEY = $(BLOCK_WIDTH) $(RTL)

.PHONY: all platform synth floorplan place cts route final views signoff \
        check-floorplan check-withdrawn image ci clean

all: place

# ----------------------------------------------------------------------------
# Platform copy without the withdrawn macro, SRAM views
# ----------------------------------------------------------------------------
platform:
	@STAGE_KEY= $(STAGE) platform $(WORK_HOME)/stamps/platform.stamp $(PLATFORM_DIR) \
	    scripts/make_platform.sh $(FLOW_HOME)/platforms/ihp-sg13g2 -- \
	    scripts/make_platform.sh $(PLATFORM_DIR)
	@STAGE_KEY= $(STAGE) sram-views $(WORK_HOME)/stamps/views.stamp $(SRAM_VIEWS) \
	    scripts/make_sram_views.sh $(WORK_HOME)/stamps/platform.stamp -- \
	    scripts/make_sram_views.sh $(PLATFORM_DIR) $(SRAM_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: platform
	@$(STAGE) synth $(STAMPS)/synth.stamp $(RESULTS)/1_synth.odb \
	    $(WORK_HOME)/stamps/views.stamp $(RTL) flow/config.mk constraints -- \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@for mode in func shift flow; do CHECK_MODE=$$mode $(OPENROAD) flow/constraints_check.tcl || exit 1; done

# ----------------------------------------------------------------------------
# Floorplan: outline, notch, scan flops, banks, pins, rows and power grid
# ----------------------------------------------------------------------------
FLOORPLAN_TCL = flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl \
                flow/rows.tcl flow/pdn.tcl flow/post_pdn.tcl flow/tracks.tcl \
                flow/fastroute.tcl flow/checks.tcl

floorplan: synth
	@$(STAGE) floorplan $(STAMPS)/floorplan.stamp $(RESULTS)/2_floorplan.odb \
	    $(STAMPS)/synth.stamp flow/layout.mk $(FLOORPLAN_TCL) -- \
	    $(ORFS) do-floorplan

# ----------------------------------------------------------------------------
# Placement through global and detailed placement
# ----------------------------------------------------------------------------
place: floorplan
	@$(STAGE) place $(STAMPS)/place.stamp $(RESULTS)/3_place.odb \
	    $(STAMPS)/floorplan.stamp flow/layout.mk flow/global_place.tcl flow/detail_place.tcl flow/checks.tcl -- \
	    $(ORFS) do-place

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
cts route final views signoff:
	@echo "make $@: this stage is not in the flow yet" >&2
	@exit 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan:
	@$(OPENROAD) tests/floorplan/check_floorplan.tcl

check-withdrawn:
	@$(PYTHON_EXE) scripts/check_withdrawn.py $(RESULTS)/1_2_yosys.v \
	    $(wildcard $(RESULTS)/6_final.gds)

# ----------------------------------------------------------------------------
# Picture of the placed block
# ----------------------------------------------------------------------------
IMAGES = $(WORK_HOME)/images
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

image:
	@mkdir -p $(IMAGES)
	@echo 'read_db $(RESULTS)/3_place.odb; write_def $(IMAGES)/$(VARIANT)_place.def' > $(IMAGES)/write_def.tcl
	@$(OPENROAD) $(IMAGES)/write_def.tcl > /dev/null
	@klayout -zz -rd def=$(IMAGES)/$(VARIANT)_place.def -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(IMAGE_LEFS)" -rd out=$(IMAGES)/$(VARIANT)_place.png -r flow/image.py 2>&1 | grep -v '^Warning'

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sign-off's source checks (lint of design.json, the testbench on the RTL,
# coverage and mutants) run beside the flow through placement on eight
# threads; then the floorplan and memory checks, the memory check on its bad
# input, and the early sign-off of the placed block
CI_OUT = build/ci

ci:
	@mkdir -p $(CI_OUT)
	@signoff run signoff/grodno_pimc.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/function > $(CI_OUT)/function.log 2>&1 & function=$$!; \
	$(MAKE) place NUM_CORES=8; placed=$$?; \
	wait $$function; checked=$$?; \
	cat $(CI_OUT)/function.log; \
	test $$placed -eq 0 && test $$checked -eq 0
	$(MAKE) check-floorplan check-withdrawn
	@if $(PYTHON_EXE) scripts/check_withdrawn.py tests/cases/withdrawn_macro.v > $(CI_OUT)/withdrawn_case.log 2>&1; then \
	    echo "check_withdrawn.py passed its bad input"; exit 1; \
	else echo "check_withdrawn.py fails on tests/cases/withdrawn_macro.v, as it should"; fi
	signoff run signoff/grodno_pimc.toml --early $(RESULTS)/3_place.odb --out $(CI_OUT)/early

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(STAMPS) \
	    $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
