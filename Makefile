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
include flow/route.mk

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/flow/config.mk
RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
LOGS     = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
REPORTS  = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
STAMPS   = $(WORK_HOME)/stamps/$(VARIANT)
STAGE    = scripts/stage.sh
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

# Settings that reach a stage other than through its files
export STAGE_KEY = $(BLOCK_WIDTH) $(RTL)

.PHONY: all platform synth floorplan spare-sites place place-global cts grt route final eco closure views signoff signoff-final \
        stage-checksums record-checksums check-repeat check-floorplan check-withdrawn check-fourstate check-layout check-scan check-mutant-proofs \
        clock-report clock-figures fanout-report integration-figures model-compare power-sources layer-rc image ci ci-own clean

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
FLOORPLAN_TCL = flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/snap_pins.tcl \
                flow/rows.tcl flow/pdn.tcl flow/post_pdn.tcl flow/spares.tcl flow/spare_layout.tcl \
                flow/spare_sites.txt flow/tracks.tcl flow/fastroute.tcl flow/checks.tcl

floorplan: synth
	@$(STAGE) floorplan $(STAMPS)/floorplan.stamp $(RESULTS)/2_floorplan.odb \
	    $(STAMPS)/synth.stamp flow/layout.mk $(FLOORPLAN_TCL) -- \
	    $(ORFS) do-floorplan

# Spare cell sites by unit, from a placed database. The committed table
# comes from release 1.0's global placement, and a new one moves every spare
# cluster, so it is written only on purpose. SPARE_AREA is 1% of release
# 1.0's standard-cell area (1.778 mm2).
SPARE_SITES_DB ?= $(RESULTS)/3_3_place_gp.odb
SPARE_AREA     ?= 17800

spare-sites:
	@SPARE_SITES_DB=$(SPARE_SITES_DB) SPARE_AREA=$(SPARE_AREA) SPARE_SITES_OUT=flow/spare_sites.txt \
	    $(OPENROAD) scripts/spare_sites.tcl

# ----------------------------------------------------------------------------
# Placement through global and detailed placement
# ----------------------------------------------------------------------------
# PLACE_STEPS restarts placement from a later step of the same inputs, for
# example "do-3_5_place_dp do-3_place do-3_place.sdc" after a change to the
# detailed placement hook
PLACE_STEPS ?= do-place

place: floorplan
	@$(STAGE) place $(STAMPS)/place.stamp $(RESULTS)/3_place.odb \
	    $(STAMPS)/floorplan.stamp flow/layout.mk flow/layer_rc.tcl flow/global_place.tcl flow/fanout_tree.tcl flow/detail_place.tcl flow/checks.tcl -- \
	    $(ORFS) $(PLACE_STEPS)

# Global placement alone, with its fanout trees and checks, as CI runs it
place-global: floorplan
	@$(STAGE) place-global $(STAMPS)/place_global.stamp $(RESULTS)/3_3_place_gp.odb \
	    $(STAMPS)/floorplan.stamp flow/layout.mk flow/layer_rc.tcl flow/global_place.tcl flow/fanout_tree.tcl flow/checks.tcl -- \
	    $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ----------------------------------------------------------------------------
# Clock tree: chains restitched by placement, tree, port budgets, repair
# ----------------------------------------------------------------------------
# The tree step's database is written again by the balance on a global
# route (flow/clock_balance.tcl), in a session of its own
CTS_TCL = flow/pre_cts.tcl flow/scan_stitch.tcl flow/post_cts.tcl flow/clock_split.tcl flow/clock_root.tcl flow/checks.tcl \
          flow/clock_balance.tcl flow/global_route.tcl flow/fastroute.tcl

cts: place
	@$(STAGE) cts $(STAMPS)/cts.stamp $(RESULTS)/4_cts.odb \
	    $(STAMPS)/place.stamp flow/layout.mk flow/route.mk flow/layer_rc.tcl $(CTS_TCL) -- \
	    sh -c '$(ORFS) do-cts && $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/flow/clock_balance.tcl RUN_LOG_NAME_STEM=4_2_clock_balance'

# ----------------------------------------------------------------------------
# Global routing with repair and antenna diodes, then detailed routing
# ----------------------------------------------------------------------------
grt: cts
	@$(STAGE) grt $(STAMPS)/grt.stamp $(RESULTS)/5_1_grt.odb \
	    $(STAMPS)/cts.stamp flow/layout.mk flow/route.mk flow/layer_rc.tcl flow/global_route.tcl flow/fastroute.tcl -- \
	    $(ORFS) do-5_1_grt

route: grt
	@$(STAGE) route $(STAMPS)/route.stamp $(RESULTS)/5_route.odb \
	    $(STAMPS)/grt.stamp flow/layout.mk flow/route.mk -- \
	    $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# Final database, extraction report and GDS
# ----------------------------------------------------------------------------
final: route
	@$(STAGE) final $(STAMPS)/final.stamp $(RESULTS)/6_final.def \
	    $(STAMPS)/route.stamp flow/layout.mk flow/route.mk flow/final.tcl flow/outline.tcl -- \
	    sh -c '$(ORFS) do-finish && OUTLINE_RESULTS=$(RESULTS) $(OPENROAD) flow/outline.tcl'
	@$(STAGE) gds $(STAMPS)/gds.stamp $(RESULTS)/6_final.gds \
	    $(STAMPS)/final.stamp -- \
	    $(ORFS) do-gds

# ----------------------------------------------------------------------------
# Timing ECO on the routed block, as the variant "eco"
# ----------------------------------------------------------------------------
# Reads a variant's filled database (ECO_FROM, by default the base) with the
# parasitics that the sign-off command extracted from that variant's final
# database (make extract-VARIANT), and makes the ECO variant's (ECO_VARIANT)
# final database and GDS. A second pass starts from the first:
# make eco ECO_FROM=eco ECO_VARIANT=eco2. make closure runs the chain.
ECO_FROM       ?= base
ECO_VARIANT    ?= eco
# The gated branches held in the window on the extraction (see flow/eco.tcl),
# in the pass on the base only (see closure)
ECO_CLOCK_EDITS ?= $(if $(filter base,$(ECO_FROM)),1,0)
ECO_PARASITICS ?= $(EXTRACT_OUT)/$(ECO_FROM)/grodno_pimc/parasitics
ECO_BASE_DIR    = $(PLATFORM)/$(DESIGN_NICKNAME)
ECO_SOURCE      = $(WORK_HOME)/results/$(ECO_BASE_DIR)/$(ECO_FROM)
ECO_SOURCE_DRC  = $(WORK_HOME)/reports/$(ECO_BASE_DIR)/$(ECO_FROM)/$(if $(filter base,$(ECO_FROM)),5_route_drc.rpt,eco_route_drc.rpt)
ECO_RESULTS     = $(WORK_HOME)/results/$(ECO_BASE_DIR)/$(ECO_VARIANT)
ECO_REPORTS     = $(WORK_HOME)/reports/$(ECO_BASE_DIR)/$(ECO_VARIANT)
ECO_STAMPS      = $(WORK_HOME)/stamps/$(ECO_VARIANT)

eco:
	@test "$(ECO_FROM)" != "$(ECO_VARIANT)" || { echo "eco: ECO_FROM and ECO_VARIANT must differ" >&2; exit 1; }
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(WORK_HOME)/logs/$(ECO_BASE_DIR)/$(ECO_VARIANT)
	@STAGE_KEY="$(STAGE_KEY) $(ECO_FROM) $(ECO_CLOCK_EDITS) $$(sha256sum $(ECO_PARASITICS)/*.spef | cut -c1-64)" \
	    $(STAGE) eco $(ECO_STAMPS)/eco.stamp $(ECO_RESULTS)/6_1_fill.odb \
	    $(WORK_HOME)/stamps/$(ECO_FROM)/final.stamp flow/eco.tcl flow/eco_cap.tcl flow/clock_split.tcl scripts/spef_drop_nets.py constraints -- \
	    env ECO_SOURCE=$(ECO_SOURCE) ECO_SOURCE_DRC=$(ECO_SOURCE_DRC) ECO_CLOCK_EDITS=$(ECO_CLOCK_EDITS) ECO_SPEF_SLOW=$(ECO_PARASITICS)/slow_1p08V_125C.spef \
	        ECO_SPEF_FAST=$(ECO_PARASITICS)/fast_1p32V_m40C.spef \
	        $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	@$(STAGE) eco-final $(ECO_STAMPS)/final.stamp $(ECO_RESULTS)/6_final.gds \
	    $(ECO_STAMPS)/eco.stamp flow/final.tcl flow/outline.tcl -- \
	    sh -c '$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report && OUTLINE_RESULTS=$(ECO_RESULTS) $(OPENROAD) flow/outline.tcl && $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds'

# ----------------------------------------------------------------------------
# Closure: extraction and ECO passes, base -> eco -> eco2 -> eco3
# ----------------------------------------------------------------------------
# Each ECO pass reads the sign-off command's extraction of the variant before
# it (signoff run --only parasitics, in a folder of its own). Only the pass
# on the base mends the clock tree. Each mend copies a tree buffer from its
# input net, which then spreads in turn, so a further pass split those nets
# again and hung the copies in chains. In eco-06 the new chains cost 28 hold
# endpoints up to 0.059 ns, which its repair did not see because it
# estimated the new clock nets from placement.
#
# The first and second passes' extractions also run sign-off's slack,
# electrical, antenna and clock checks, and the closure stops at the first
# pass that passes them; otherwise the next pass follows, up to a third. In
# run signoff-14 the second pass left one hold endpoint at -0.057 ns, which
# its own estimate had put at +0.030 ns. FINAL_FILE names the variant that
# the views and sign-off take.
ECO_CHAIN      = base eco eco2 eco3
EXTRACT_OUT    = build/extract
EXTRACT_CHECKS = parasitics
EXTRACT_CHECKS_eco = parasitics,slack,electrical,antenna,clocks
EXTRACT_CHECKS_eco2 = $(EXTRACT_CHECKS_eco)
JUDGED_CHECKS  = slack,electrical,antenna,clocks
FINAL_FILE     = $(WORK_HOME)/final_variant
FINAL_VARIANT  = $(shell cat $(FINAL_FILE) 2>/dev/null || echo $(lastword $(ECO_CHAIN)))
FINAL_RESULTS  = $(WORK_HOME)/results/$(ECO_BASE_DIR)/$(FINAL_VARIANT)

# The run's verdict may fail on the judged checks; only its extraction must pass
extract-%:
	@mkdir -p $(EXTRACT_OUT)/$*
	@STAGE_KEY="$* $(or $(EXTRACT_CHECKS_$*),$(EXTRACT_CHECKS))" $(STAGE) extract-$* $(WORK_HOME)/stamps/$*/extract.stamp \
	    $(EXTRACT_OUT)/$*/grodno_pimc/parasitics/slow_1p08V_125C.spef \
	    $(WORK_HOME)/results/$(ECO_BASE_DIR)/$*/6_final.odb signoff/grodno_pimc.toml signoff/grodno_pimc.limits.toml -- \
	    sh -c 'signoff run signoff/grodno_pimc.toml --only $(or $(EXTRACT_CHECKS_$*),$(EXTRACT_CHECKS)) -j $(NUM_CORES) -D variant=$* \
	        --out $(EXTRACT_OUT)/$*/grodno_pimc > $(EXTRACT_OUT)/$*/signoff.log 2>&1; \
	        $(PYTHON_EXE) scripts/eco_judge.py $(EXTRACT_OUT)/$*/grodno_pimc/report.json --checks parasitics \
	        || { tail -n 20 $(EXTRACT_OUT)/$*/signoff.log; exit 1; }'

closure: final
	@rm -f $(FINAL_FILE)
	@$(MAKE) --no-print-directory extract-base
	@$(MAKE) --no-print-directory eco ECO_FROM=base ECO_VARIANT=eco ECO_PARASITICS=$(EXTRACT_OUT)/base/grodno_pimc/parasitics
	@$(MAKE) --no-print-directory extract-eco
	@if $(PYTHON_EXE) scripts/eco_judge.py $(EXTRACT_OUT)/eco/grodno_pimc/report.json --checks $(JUDGED_CHECKS); then \
	    echo "closure: the first ECO pass passes, eco is the final variant"; echo eco > $(FINAL_FILE); \
	else \
	    $(MAKE) --no-print-directory eco ECO_FROM=eco ECO_VARIANT=eco2 ECO_PARASITICS=$(EXTRACT_OUT)/eco/grodno_pimc/parasitics || exit 1; \
	    $(MAKE) --no-print-directory extract-eco2 || exit 1; \
	    if $(PYTHON_EXE) scripts/eco_judge.py $(EXTRACT_OUT)/eco2/grodno_pimc/report.json --checks $(JUDGED_CHECKS); then \
	        echo "closure: the second ECO pass passes, eco2 is the final variant"; echo eco2 > $(FINAL_FILE); \
	    else \
	        $(MAKE) --no-print-directory eco ECO_FROM=eco2 ECO_VARIANT=eco3 ECO_PARASITICS=$(EXTRACT_OUT)/eco2/grodno_pimc/parasitics \
	            && echo eco3 > $(FINAL_FILE); \
	    fi; \
	fi
	@test -f $(FINAL_FILE)

# ----------------------------------------------------------------------------
# Sign-off: the command on the final block, then the project's own checks
# ----------------------------------------------------------------------------
# Every check runs, whatever the one before it gave, and the target fails if
# any failed. The sign-off command's verdict is the last line of its log.
SIGNOFF_OUT     = build/signoff
SIGNOFF_VARIANT ?= $(FINAL_VARIANT)
SIGNOFF_ARGS    ?=
OWN_CHECKS  = check-withdrawn check-fourstate check-fourstate-gates check-layout check-scan clock-report check-mutant-proofs \
              $(if $(filter --record,$(SIGNOFF_ARGS)),record-checksums,check-repeat)

# Every stage of make signoff runs on SIGNOFF_CORES threads, whatever
# NUM_CORES says: detailed routing gives other results on other counts.
SIGNOFF_CORES = 14

# The views' database is exported with the final variant as this make read
# it, before the closure chose one, so the second call drops it
signoff:
	@$(MAKE) --no-print-directory closure NUM_CORES=$(SIGNOFF_CORES)
	@env -u VIEWS_DB $(MAKE) --no-print-directory signoff-final NUM_CORES=$(SIGNOFF_CORES)

# The final variant is read again here, once the closure has chosen it
signoff-final: views
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	signoff run signoff/grodno_pimc.toml -j $(SIGNOFF_CORES) -D variant=$(SIGNOFF_VARIANT) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/grodno_pimc > $(SIGNOFF_OUT)/signoff.log 2>&1 \
	    || failed="$$failed signoff"; \
	tail -n 1 $(SIGNOFF_OUT)/signoff.log; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check NUM_CORES=$(SIGNOFF_CORES) > $(SIGNOFF_OUT)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    echo "$$check: $$(tail -n 1 $(SIGNOFF_OUT)/$$check.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

include flow/views.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The check also runs on its two bad floorplans, beside the real one, and
# must find their faults
FLOORPLAN_CASES = floorplan_bank_in_notch:in.the.notch floorplan_row_on_edge:within.the.inset

check-floorplan:
	@mkdir -p build/checks
	@pids=""; \
	for case in $(FLOORPLAN_CASES); do \
	    FLOORPLAN_CASE=tests/cases/$${case%%:*}.tcl $(OPENROAD) tests/floorplan/check_floorplan.tcl \
	        > build/checks/$${case%%:*}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(OPENROAD) tests/floorplan/check_floorplan.tcl; status=$$?; \
	set -- $$pids; \
	for case in $(FLOORPLAN_CASES); do \
	    wait $$1; case_status=$$?; shift; \
	    if [ $$case_status -eq 1 ] && grep -q "^FAIL .*$${case##*:}" build/checks/$${case%%:*}.log; then \
	        echo "check_floorplan.tcl fails on tests/cases/$${case%%:*}.tcl, as it should"; \
	    else \
	        tail -n 20 build/checks/$${case%%:*}.log; \
	        echo "check_floorplan.tcl did not find the fault of tests/cases/$${case%%:*}.tcl"; status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Stage checksums against the record of another run
# ----------------------------------------------------------------------------
# make signoff SIGNOFF_ARGS=--record renews the record; every other make
# signoff holds each stage's result to it, and CI the stages it builds. A
# record of other inputs fails too, until a run of the new ones renews it.
STAGE_RECORD  = runs/stage_checksums.txt
RESULTS_ROOT  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)
REPEAT_FILES ?=
RUN          ?= make signoff of commit $(shell git rev-parse --short HEAD 2>/dev/null)

stage-checksums:
	@$(PYTHON_EXE) scripts/stage_checksums.py table $(RESULTS_ROOT)

record-checksums:
	@$(PYTHON_EXE) scripts/stage_checksums.py record $(RESULTS_ROOT) $(STAGE_RECORD) --run "$(RUN)" \
	    $(if $(REPEAT_FILES),--files $(REPEAT_FILES))

check-repeat:
	@mkdir -p build/checks
	@$(PYTHON_EXE) scripts/stage_checksums.py check $(RESULTS_ROOT) tests/cases/stage_checksums_wrong.txt \
	    > build/checks/repeat_case.log 2>&1; \
	test $$? -eq 1 || { cat build/checks/repeat_case.log; echo "stage_checksums.py passed its bad record"; exit 1; }
	@$(PYTHON_EXE) scripts/stage_checksums.py check $(RESULTS_ROOT) $(STAGE_RECORD) $(if $(REPEAT_FILES),--files $(REPEAT_FILES))

check-withdrawn:
	@$(PYTHON_EXE) scripts/check_withdrawn.py $(RESULTS)/1_2_yosys.v \
	    $(wildcard $(FINAL_RESULTS)/6_final.gds)

# Scan chains against their rules and the shift simulation through every
# chain, on the final database, each also on its bad cases
SCAN_DB ?= $(FINAL_RESULTS)/6_final.odb

check-scan:
	@bash tests/scan/run_scan_tests.sh $(SCAN_DB) $(REPORTS)/4_scan_chains.rpt build/checks/scan_tests

# Four-state simulation of the reset, and its bad input
check-fourstate:
	@bash tests/fourstate/run.sh
	@FOURSTATE_OUT=build/checks/fourstate_case bash tests/fourstate/run.sh \
	    tests/cases/fourstate_no_reset.patch > build/checks/fourstate_case.log 2>&1; \
	test $$? -eq 1 || { cat build/checks/fourstate_case.log; echo "four-state check passed its bad input"; exit 1; }

# The same on the final netlist, with the kit's cell and memory models
FOURSTATE_NETLIST ?= $(FINAL_RESULTS)/6_final.v

check-fourstate-gates:
	@FOURSTATE_OUT=build/checks/fourstate_gates bash tests/fourstate/run.sh --netlist $(FOURSTATE_NETLIST)
	@FOURSTATE_OUT=build/checks/fourstate_gates_case bash tests/fourstate/run.sh --netlist $(FOURSTATE_NETLIST) \
	    tests/cases/fourstate_gates_no_reset.sed > build/checks/fourstate_gates_case.log 2>&1; \
	test $$? -eq 1 || { cat build/checks/fourstate_gates_case.log; echo "gate-level four-state check passed its bad input"; exit 1; }

# Proofs that the surviving mutants change nothing the specification fixes
MUTANT_PROOFS = frame_reset solver_reset weight_gate ring_reset

check-mutant-proofs:
	@for proof in $(MUTANT_PROOFS); do bash tests/formal/run.sh $$proof || exit 1; done

# Final layout: the floorplan check on the final database, utilization and
# the notch in the GDS, and the GDS check on its bad input
LAYOUT_DB  ?= $(FINAL_RESULTS)/6_final.odb
LAYOUT_GDS ?= $(FINAL_RESULTS)/6_final.gds

check-layout:
	@PLACED_DB=$(LAYOUT_DB) $(OPENROAD) tests/floorplan/check_floorplan.tcl
	@$(PYTHON_EXE) scripts/check_layout.py $(LAYOUT_DB) $(LAYOUT_GDS)
	@$(PYTHON_EXE) scripts/check_layout.py --case tests/cases/layout_shape_in_notch.py \
	    --work build/checks/layout_case $(LAYOUT_DB) $(LAYOUT_GDS) > build/checks/layout_case.log 2>&1; \
	test $$? -eq 1 || { cat build/checks/layout_case.log; echo "check_layout.py passed its bad input"; exit 1; }
	@$(PYTHON_EXE) scripts/check_layout.py --case tests/cases/layout_shape_past_outline.py \
	    --work build/checks/outline_case $(LAYOUT_DB) $(LAYOUT_GDS) > build/checks/outline_case.log 2>&1; \
	test $$? -eq 1 || { cat build/checks/outline_case.log; echo "check_layout.py passed its bad input"; exit 1; }

# Clock insertion delay and spread of the final database, one session a
# corner, with the sign-off command's extraction of it (CLOCK_PARASITICS
# holds its SPEF by corner), and the report on its bad inputs. make
# clock-figures gives the figures alone, also of a database before routing
# with the flow's estimate (CLOCK_DB=.../5_1_grt.odb CLOCK_ESTIMATE=global_route).
#
# Corners with the specification's targets (section 12.6, clock insertion
# delay and skew): the latest register clock pin of clk, then the spread of
# the register clock pins, in ns ("-" where the corner has none), and then
# the figures listed for those targets while they are missed, in the same
# order. A listed figure is the best that a sign-off extraction has given,
# and the README lists it: a missed target is reported as a MISSED line,
# and a figure past its listed one fails the report. The listed figures are
# release 1.0's (run clock-10).
CLOCK_CORNERS    = slow:slow_1p08V_125C:2.8:0.30:3.733:0.616 typ:typ_1p20V_25C:-:-:-:- fast:fast_1p32V_m40C:-:0.15:-:0.327
CLOCK_DB        ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_PARASITICS ?= $(SIGNOFF_OUT)/grodno_pimc/parasitics
CLOCK_ESTIMATE  ?=
CLOCK_OUT       ?= build/checks/clock
CLOCK_CASE_SPEF  = tests/cases/clock_spef_without_clock_nets.spef
# A fast target and listed spread that no clock tree reaches, for the
# report's bad input
CLOCK_CASE_LISTED = 0.002

clock-figures:
	@mkdir -p $(CLOCK_OUT)
	@failed=""; \
	for entry in $(CLOCK_CORNERS); do \
	    IFS=: read corner name latest spread latest_listed spread_listed <<< "$$entry"; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) \
	    CLOCK_SPEF=$(if $(CLOCK_ESTIMATE),,$(CLOCK_PARASITICS)/$$name.spef) \
	    CLOCK_LATEST_TARGET=$${latest#-} CLOCK_SPREAD_TARGET=$${spread#-} \
	    CLOCK_LATEST_LISTED=$${latest_listed#-} CLOCK_SPREAD_LISTED=$${spread_listed#-} \
	        $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_OUT)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	    grep -v '^FIGURE' $(CLOCK_OUT)/$$corner.log; echo; \
	done; \
	grep -h '^FIGURE' $(foreach entry,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(firstword $(subst :, ,$(entry))).log); \
	if [ -n "$$failed" ]; then echo "clock report failed at:$$failed"; exit 1; fi

clock-report: clock-figures
	@CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_CASE_SPEF) \
	    $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_OUT)/case_unannotated.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'clock nets are not annotated' $(CLOCK_OUT)/case_unannotated.log; then \
	    echo "clock_report.tcl fails on $(CLOCK_CASE_SPEF), as it should"; \
	else \
	    tail -n 5 $(CLOCK_OUT)/case_unannotated.log; echo "clock_report.tcl passed its SPEF without clock nets"; exit 1; \
	fi
	@CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_CASE_SPEF) CLOCK_SDC=tests/cases/clock_ring_clk_missing.sdc \
	    $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_OUT)/case_sdc.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'clock ring_clk is not defined' $(CLOCK_OUT)/case_sdc.log; then \
	    echo "clock_report.tcl fails on tests/cases/clock_ring_clk_missing.sdc, as it should"; \
	else \
	    tail -n 5 $(CLOCK_OUT)/case_sdc.log; echo "clock_report.tcl passed its SDC without ring_clk"; exit 1; \
	fi
	@CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=fast CLOCK_SPEF=$(CLOCK_PARASITICS)/fast_1p32V_m40C.spef \
	    CLOCK_SPREAD_TARGET=0.001 CLOCK_SPREAD_LISTED=$(CLOCK_CASE_LISTED) \
	    $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_OUT)/case_listed.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'past their listed figure' $(CLOCK_OUT)/case_listed.log; then \
	    echo "clock_report.tcl fails on a fast spread past a listed $(CLOCK_CASE_LISTED) ns, as it should"; \
	else \
	    tail -n 5 $(CLOCK_OUT)/case_listed.log; echo "clock_report.tcl passed a fast spread past a listed $(CLOCK_CASE_LISTED) ns"; exit 1; \
	fi
	@CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=fast CLOCK_SPEF=$(CLOCK_OUT)/no_such_corner.spef \
	    $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_OUT)/case_corner.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q 'no_such_corner.spef is missing' $(CLOCK_OUT)/case_corner.log; then \
	    echo "clock_report.tcl fails on a missing corner's SPEF, as it should"; \
	else \
	    tail -n 5 $(CLOCK_OUT)/case_corner.log; echo "clock_report.tcl passed a missing corner's SPEF"; exit 1; \
	fi

# High-fanout nets through their buffers, and the resets' insertion from the
# ports in shift mode, where they reach every reset pin through the bypass
FANOUT_DB ?= $(RESULTS)/3_place.odb

fanout-report:
	@mkdir -p build/checks
	@FANOUT_DB=$(FANOUT_DB) FANOUT_SDC=constraints/shift.sdc FANOUT_PORTS="rst_n ring_rst_n" \
	    $(OPENROAD) scripts/fanout_report.tcl | tee build/checks/fanout_report.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Figures of the integration notes from a whole sign-off run
# ----------------------------------------------------------------------------
# The worst slack through each group of ports at each corner, with the
# parasitics that the sign-off command extracted (FIGURES_FROM names its
# folder), the antenna diodes on the nets that reach a pin, the power
# check's figures by part of the block, the final GDS's shapes past the
# outline, and the views' timing models against flat timing. One session a
# corner.
FIGURES_FROM    ?= $(SIGNOFF_OUT)/grodno_pimc
FIGURES_OUT      = build/figures
FIGURES_CORNERS  = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

integration-figures:
	@mkdir -p $(FIGURES_OUT)
	@test -f $(FIGURES_FROM)/layout/final.odb || { echo "no final database in $(FIGURES_FROM)"; exit 1; }
	@for pair in $(FIGURES_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair#*:}; \
	    case $$corner in slow) libs="$(SLOW_LIB_FILES)";; typ) libs="$(TYP_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; esac; \
	    PORT_SLACK_DB=$(FIGURES_FROM)/layout/final.odb PORT_SLACK_LIBS="$$libs" \
	    PORT_SLACK_SPEF=$(FIGURES_FROM)/parasitics/$$name.spef PORT_SLACK_SDC=constraints/func.sdc \
	    PORT_SLACK_CORNER=$$corner openroad -no_splash -no_init -threads 1 -exit scripts/port_slack.tcl \
	        > $(FIGURES_OUT)/port_slack_$$corner.log 2>&1 \
	        || { tail -n 20 $(FIGURES_OUT)/port_slack_$$corner.log; exit 1; }; \
	    grep -E '^(slow|typ|fast) ' $(FIGURES_OUT)/port_slack_$$corner.log; \
	done
	@BOUNDARY_DB=$(FIGURES_FROM)/layout/final.odb openroad -no_splash -no_init -threads 1 -exit \
	    scripts/boundary_diodes.tcl | tee $(FIGURES_OUT)/boundary_diodes.log; test $${PIPESTATUS[0]} -eq 0
	@$(PYTHON_EXE) scripts/power_breakdown.py $(FIGURES_FROM) | tee $(FIGURES_OUT)/power_breakdown.log; test $${PIPESTATUS[0]} -eq 0
	@$(PYTHON_EXE) scripts/gds_overhang.py $(VIEWS_GDS) $(DIE_WIDTH) $(DIE_HEIGHT) \
	    | tee $(FIGURES_OUT)/gds_overhang.log; test $${PIPESTATUS[0]} -eq 0
	@$(MAKE) --no-print-directory model-compare

# The views' timing models, the setup and the hold view of each corner,
# against flat timing of the final database with the views' parasitics, as
# make views compares them, one session a side and corner
model-compare:
	@mkdir -p $(FIGURES_OUT)
	@for corner in $(VIEWS_CORNERS); do \
	    case $$corner in slow) libs="$(SLOW_LIB_FILES)";; typ) libs="$(TYP_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; esac; \
	    export DESIGN_NAME=$(DESIGN_NAME) MODEL_CORNER=$$corner MODEL_LIBS="$$libs" MODEL_LEFS="$(VIEWS_MODEL_LEFS)" \
	        MODEL_DB=$(VIEWS_DB) MODEL_SPEF=$(VIEWS_NAME)_$$corner.spef MODEL_SDC=$(VIEWS_NAME)_func.sdc \
	        MODEL_WORK=$(FIGURES_OUT) MODEL_PINS=$(VIEWS_NAME)_pins.txt MODEL_BLOCK_LEF=$(VIEWS_NAME).lef; \
	    $(VIEWS_MODEL_SLACK) $(FIGURES_OUT)/model_slack_flat_$$corner.log flat \
	        $(FIGURES_OUT)/model_slack_flat_$$corner.txt || exit 1; \
	    $(VIEWS_MODEL_SLACK) $(FIGURES_OUT)/model_slack_model_$$corner.log model \
	        $(FIGURES_OUT)/model_slack_model_$$corner.txt $(VIEWS_NAME)_$$corner.lib $(VIEWS_NAME)_$${corner}_hold.lib || exit 1; \
	    $(PYTHON_EXE) scripts/model_compare.py $(VIEWS_MODEL_LIMITS) $$corner $(FIGURES_OUT)/model_slack_flat_$$corner.txt \
	        $(FIGURES_OUT)/model_slack_model_$$corner.txt || exit 1; \
	done | tee $(FIGURES_OUT)/model_compare.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# IR feed points for sign-off, from the floorplan's TopMetal1 straps
# ----------------------------------------------------------------------------
power-sources: floorplan
	@ODB=$(RESULTS)/2_floorplan.odb OUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# The flow's per-layer parasitics, fitted to the last sign-off extraction
# ----------------------------------------------------------------------------
# The base variant's routed wires against the sign-off command's extraction
# of them (make extract-base); LAYER_RC_SOURCE names the run that they come
# from
LAYER_RC_SOURCE ?= $(EXTRACT_OUT)/base

layer-rc:
	@$(PYTHON_EXE) scripts/fit_layer_rc.py --source "$(LAYER_RC_SOURCE)" \
	    $(RESULTS)/6_final.def $(EXTRACT_OUT)/base/grodno_pimc/parasitics/slow_1p08V_125C.spef flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Picture of the block at a stage (IMAGE_STAGE, the placed block by default)
# ----------------------------------------------------------------------------
IMAGES = $(WORK_HOME)/images
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

IMAGE_STAGE ?= 3_place

image:
	@mkdir -p $(IMAGES)
	@echo 'read_db $(RESULTS)/$(IMAGE_STAGE).odb; write_def $(IMAGES)/$(VARIANT)_$(IMAGE_STAGE).def' > $(IMAGES)/write_def.tcl
	@$(OPENROAD) $(IMAGES)/write_def.tcl > /dev/null
	@klayout -zz -rd def=$(IMAGES)/$(VARIANT)_$(IMAGE_STAGE).def -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(IMAGE_LEFS)" -rd out=$(IMAGES)/$(VARIANT)_$(IMAGE_STAGE).png -r flow/image.py 2>&1 | grep -v '^Warning'

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The flow runs through placement on eight threads in two calls, global
# placement and then resizing and detailed placement from its database. The
# early sign-off of the globally placed block and the memory and four-state
# checks run beside the second call, and sign-off's source checks (lint of
# design.json, the testbench on the RTL, coverage and mutants) beside the
# whole flow. The floorplan check and the spare list wait for the legal
# placement, because global placement leaves cells across the notch's edges.
# A failing job does not stop the others, each keeps its log in CI_OUT, and
# the logs are printed in turn.
#
# The second call is told that the floorplan is up to date (-o), since
# otherwise every stage before it is hashed and the constraint checks of
# synthesis run again.
CI_OUT = build/ci
CI_EARLY_DB = $(RESULTS)/3_3_place_gp.odb
CI_DETAIL_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
CI_REPEAT_FILES = base/1_2_yosys.v,base/1_synth.odb,base/2_1_floorplan.odb,base/2_4_floorplan_pdn.odb,base/3_3_place_gp.odb,base/3_4_place_resized.odb,base/3_5_place_dp.odb

ci:
	@mkdir -p $(CI_OUT)
	@failed=""; \
	signoff run signoff/grodno_pimc.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/function > $(CI_OUT)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory place-global NUM_CORES=8 || failed="$$failed place-global"; \
	$(MAKE) --no-print-directory ci-own > $(CI_OUT)/own.log 2>&1 & own=$$!; \
	if [ -z "$$failed" ]; then \
	    signoff run signoff/grodno_pimc.toml --early $(CI_EARLY_DB) --out $(CI_OUT)/early \
	        > $(CI_OUT)/early.log 2>&1 & early=$$!; \
	    $(MAKE) --no-print-directory place -o floorplan NUM_CORES=8 PLACE_STEPS="$(CI_DETAIL_STEPS)" \
	        || failed="$$failed place"; \
	    if [ -z "$$failed" ]; then \
	        $(MAKE) --no-print-directory check-floorplan 2>&1 | tee $(CI_OUT)/floorplan.log; \
	        test $${PIPESTATUS[0]} -eq 0 || failed="$$failed check-floorplan"; \
	        $(MAKE) --no-print-directory check-repeat REPEAT_FILES=$(CI_REPEAT_FILES) 2>&1 | tee $(CI_OUT)/repeat.log; \
	        test $${PIPESTATUS[0]} -eq 0 || failed="$$failed check-repeat"; \
	        $(MAKE) --no-print-directory spare-list SPARE_DB=$(RESULTS)/3_place.odb SPARE_LIST=$(CI_OUT)/spares.txt \
	            2>&1 | tee $(CI_OUT)/spares.log; \
	        test $${PIPESTATUS[0]} -eq 0 || failed="$$failed spare-list"; \
	    else \
	        echo "check-floorplan, check-repeat and spare-list did not run: no legal placement"; \
	        failed="$$failed check-floorplan check-repeat spare-list"; \
	    fi; \
	    wait $$early || failed="$$failed early"; \
	    cat $(CI_OUT)/early.log; \
	else \
	    echo "check-floorplan and the early sign-off did not run: no placed block"; \
	    failed="$$failed check-floorplan early"; \
	fi; \
	wait $$own || failed="$$failed own-checks"; \
	cat $(CI_OUT)/own.log; \
	wait $$function || failed="$$failed function"; \
	cat $(CI_OUT)/function.log; \
	test -z "$$failed" || { echo "make ci: failed:$$failed"; exit 1; }

# The memory check, also on its bad input, the four-state simulation, and
# the view checks on their bad inputs
ci-own:
	@mkdir -p $(CI_OUT)
	@failed=""; \
	$(MAKE) --no-print-directory check-withdrawn > $(CI_OUT)/withdrawn.log 2>&1 || failed="$$failed check-withdrawn"; \
	cat $(CI_OUT)/withdrawn.log; \
	$(PYTHON_EXE) scripts/check_withdrawn.py tests/cases/withdrawn_macro.v > $(CI_OUT)/withdrawn_case.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q "withdrawn macro" $(CI_OUT)/withdrawn_case.log; then \
	    echo "check_withdrawn.py fails on tests/cases/withdrawn_macro.v, as it should"; \
	else \
	    cat $(CI_OUT)/withdrawn_case.log; echo "check_withdrawn.py did not find the macro in its bad input"; \
	    failed="$$failed withdrawn-case"; \
	fi; \
	$(MAKE) --no-print-directory check-fourstate > $(CI_OUT)/fourstate.log 2>&1 || failed="$$failed check-fourstate"; \
	cat $(CI_OUT)/fourstate.log; \
	$(MAKE) --no-print-directory views-lef-case views-checks-case > $(CI_OUT)/views_cases.log 2>&1 \
	    || failed="$$failed views-cases"; \
	cat $(CI_OUT)/views_cases.log; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(STAMPS) \
	    $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
