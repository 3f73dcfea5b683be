# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================
# The views are of the final variant, the last of the ECO chain. Before
# routing, they can be tried on a placed database with
# VIEWS_STAGE=placed VIEWS_DB=... (placement parasitics, ideal clocks, no GDS).

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
export VIEWS_STAGE    ?= routed
export VIEWS_DB       ?= $(FINAL_RESULTS)/6_final.odb
export VIEWS_OUT      ?= $(WORK_HOME)/views_out
export VIEWS_WORK     ?= $(FLOW_DIR)/build/views
VIEWS_GDS             ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_THREADS         ?= 2

# RC factor of each corner's SPEF against the kit's one nominal model
export VIEWS_RC_SCALE ?= slow 1.0 typ 1.0 fast 1.0

VIEWS_CORNERS  = slow typ fast
VIEWS_MODES    = func shift
VIEWS_NAME     = $(VIEWS_OUT)/$(DESIGN_NAME)
VIEWS_STAMPS   = $(VIEWS_WORK)/stamps
VIEWS_LOGS     = $(VIEWS_WORK)/logs
VIEWS_KEY      = $(VIEWS_STAGE) $(VIEWS_DB) $(VIEWS_OUT) $(VIEWS_RC_SCALE)
VIEWS_SPEF     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef)
VIEWS_OPENROAD = openroad -no_splash -threads $(VIEWS_THREADS) -exit

# VIEWS_RUN LOG SCRIPT: one session, with the log's tail shown if it fails
VIEWS_RUN = sh -c '$(VIEWS_OPENROAD) "$$1" > "$$0" 2>&1 || { tail -n 30 "$$0"; exit 1; }'

.PHONY: views views-folders views-layout views-spef views-sdc views-lib views-gds views-lef-case pin-order

views: views-layout views-sdc views-lib views-gds
	@$(PYTHON_EXE) scripts/check_withdrawn.py $(VIEWS_NAME).v $(VIEWS_NAME).gds
	@echo "views: hand-off views of $(VIEWS_DB) in $(VIEWS_OUT)"

views-folders:
	@mkdir -p $(VIEWS_OUT) $(VIEWS_STAMPS) $(VIEWS_LOGS)

# ----------------------------------------------------------------------------
# Abstract, netlists and pin order
# ----------------------------------------------------------------------------
# The abstract is checked on every run: nothing outside the L or in the notch,
# and nothing on TopMetal2, which the chip keeps.
views-layout: views-folders
	@STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-layout $(VIEWS_STAMPS)/layout.stamp $(VIEWS_NAME)_pins.txt \
	    $(VIEWS_DB) flow/views.tcl -- \
	    $(VIEWS_RUN) $(VIEWS_LOGS)/layout.log flow/views.tcl
	@$(PYTHON_EXE) scripts/check_lef.py --macro $(DESIGN_NAME) --die $(DIE_WIDTH) $(DIE_HEIGHT) \
	    --free-layer TopMetal2 $(VIEWS_NAME).lef

# The pin order is also committed. Sign-off compares the committed copy with
# the one just written ([[rebuilt]]), so a change of pins fails there until
# make pin-order copies the new order in and it is committed.
PIN_ORDER = views/$(DESIGN_NAME)_pins.txt

pin-order: views-layout
	@mkdir -p $(dir $(PIN_ORDER))
	cp $(VIEWS_NAME)_pins.txt $(PIN_ORDER)

# ----------------------------------------------------------------------------
# Parasitics by corner, constraints by mode, timing models by corner
# ----------------------------------------------------------------------------
views-spef: views-folders
	@STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-spef $(VIEWS_STAMPS)/spef.stamp $(VIEWS_NAME)_fast.spef \
	    $(VIEWS_DB) flow/views_spef.tcl -- \
	    $(VIEWS_RUN) $(VIEWS_LOGS)/spef.log flow/views_spef.tcl

views-sdc: $(foreach mode,$(VIEWS_MODES),views-sdc-$(mode))

views-sdc-%: views-spef
	@STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-sdc-$* $(VIEWS_STAMPS)/sdc_$*.stamp $(VIEWS_NAME)_$*.sdc \
	    $(VIEWS_DB) $(VIEWS_SPEF) constraints flow/views_sdc.tcl -- \
	    env VIEWS_MODE=$* $(VIEWS_RUN) $(VIEWS_LOGS)/sdc_$*.log flow/views_sdc.tcl

# Timing models of the functional mode only: see views_lib.tcl
views-lib: $(foreach corner,$(VIEWS_CORNERS),views-lib-$(corner))

views-lib-%: views-sdc-func
	@STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-lib-$* $(VIEWS_STAMPS)/lib_$*.stamp $(VIEWS_NAME)_$*.lib \
	    $(VIEWS_DB) $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_$*.spef flow/views_lib.tcl -- \
	    env VIEWS_CORNER=$* $(VIEWS_RUN) $(VIEWS_LOGS)/lib_$*.log flow/views_lib.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
views-gds: views-folders
	@test -f $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)" >&2; exit 1; }
	cp $(VIEWS_GDS) $(VIEWS_NAME).gds

# ----------------------------------------------------------------------------
# The abstract check on its bad input
# ----------------------------------------------------------------------------
VIEWS_LEF_CASE = tests/cases/notch_abstract.lef

views-lef-case: views-folders
	@$(PYTHON_EXE) scripts/check_lef.py --die 200 120 --free-layer TopMetal2 $(VIEWS_LEF_CASE) \
	    > $(VIEWS_LOGS)/lef_case.log; status=$$?; cat $(VIEWS_LOGS)/lef_case.log; \
	if [ $$status -ne 1 ]; then echo "check_lef.py gave status $$status on $(VIEWS_LEF_CASE), 1 expected"; exit 1; fi; \
	for fault in "PIN rx2_ul_tvalid Metal3 RECT reaches into the notch" "PIN VDD TopMetal1 RECT reaches into the notch" \
	             "OBS Metal2 RECT reaches into the notch" "OBS TopMetal2 RECT is on TopMetal2"; do \
	    grep -q "$$fault" $(VIEWS_LOGS)/lef_case.log || { echo "check_lef.py missed: $$fault"; exit 1; }; \
	done; \
	test $$(grep -c '^FAIL' $(VIEWS_LOGS)/lef_case.log) -eq 4 || { echo "check_lef.py reported other faults"; exit 1; }; \
	echo "check_lef.py fails on $(VIEWS_LEF_CASE) with its four faults, as it should"
