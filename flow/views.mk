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

# Capacitance factor of each corner's SPEF against the kit's one nominal
# model: the sign-off command's maximum and minimum RC corners
export VIEWS_CAP_SCALE ?= slow 1.12 typ 1.0 fast 0.88

VIEWS_CORNERS  = slow typ fast
VIEWS_MODES    = func shift
VIEWS_NAME     = $(VIEWS_OUT)/$(DESIGN_NAME)
VIEWS_STAMPS   = $(VIEWS_WORK)/stamps
VIEWS_LOGS     = $(VIEWS_WORK)/logs
VIEWS_KEY      = $(VIEWS_STAGE) $(VIEWS_DB) $(VIEWS_OUT) $(VIEWS_CAP_SCALE)
VIEWS_SPEF     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef)
VIEWS_OPENROAD = openroad -no_splash -threads $(VIEWS_THREADS) -exit

# VIEWS_RUN LOG SCRIPT: one session, with the log's tail shown if it fails
VIEWS_RUN = sh -c '$(VIEWS_OPENROAD) "$$1" > "$$0" 2>&1 || { tail -n 30 "$$0"; exit 1; }'

# The SDC is read back at the slow corner, which sets the clock
VIEWS_CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
VIEWS_CHECK_LIBS = $(SLOW_LIB_FILES)

# VIEWS_SDC_CHECK LOG SDC NETLIST SPEF: the SDC read back in a new session,
# with its verdict shown and the log's tail if it ends without one
VIEWS_SDC_CHECK = sh -c 'CHECK_SDC="$$1" CHECK_NETLIST="$$2" CHECK_SPEF="$$3" \
    CHECK_LEFS="$(VIEWS_CHECK_LEFS)" CHECK_LIBS="$(VIEWS_CHECK_LIBS)" \
    openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit scripts/check_view_sdc.tcl > "$$0" 2>&1; \
    status=$$?; grep -E "^(FAIL|ok) " "$$0" || tail -n 30 "$$0"; exit $$status'

.PHONY: views views-folders views-layout views-spef views-sdc views-lib views-gds views-lef-case views-checks-case pin-order \
        spare-list

views: views-layout views-sdc views-lib views-gds spare-list
	@$(PYTHON_EXE) scripts/check_withdrawn.py $(VIEWS_NAME).v $(VIEWS_NAME).gds
	@echo "views: hand-off views of $(VIEWS_DB) in $(VIEWS_OUT)"

views-folders:
	@mkdir -p $(VIEWS_OUT) $(VIEWS_STAMPS) $(VIEWS_LOGS)

# ----------------------------------------------------------------------------
# Abstract, netlists and pin order
# ----------------------------------------------------------------------------
# The abstract is checked on every run: nothing outside the L or in the notch,
# and nothing on TopMetal2, which the chip keeps. The pin order must agree
# with it.
views-layout: views-folders
	@STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-layout $(VIEWS_STAMPS)/layout.stamp $(VIEWS_NAME)_pins.txt \
	    $(VIEWS_DB) flow/views.tcl -- \
	    $(VIEWS_RUN) $(VIEWS_LOGS)/layout.log flow/views.tcl
	@$(PYTHON_EXE) scripts/check_lef.py --macro $(DESIGN_NAME) --die $(DIE_WIDTH) $(DIE_HEIGHT) \
	    --free-layer TopMetal2 $(VIEWS_NAME).lef
	@$(PYTHON_EXE) scripts/check_views.py --macro $(DESIGN_NAME) pins $(VIEWS_NAME).lef $(VIEWS_NAME)_pins.txt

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

# Each mode's SDC must read without a warning on the view netlist and
# parasitics alone, and leave no endpoint unconstrained
views-sdc-%: views-spef views-layout
	@STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-sdc-$* $(VIEWS_STAMPS)/sdc_$*.stamp $(VIEWS_NAME)_$*.sdc \
	    $(VIEWS_DB) $(VIEWS_SPEF) constraints flow/views_sdc.tcl -- \
	    env VIEWS_MODE=$* $(VIEWS_RUN) $(VIEWS_LOGS)/sdc_$*.log flow/views_sdc.tcl
	@$(VIEWS_SDC_CHECK) $(VIEWS_LOGS)/sdc_check_$*.log $(VIEWS_NAME)_$*.sdc $(VIEWS_NAME).v $(VIEWS_NAME)_slow.spef

# Timing models of the functional mode only: see views_lib.tcl
views-lib: $(foreach corner,$(VIEWS_CORNERS),views-lib-$(corner))

views-lib-%: views-sdc-func
	@STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-lib-$* $(VIEWS_STAMPS)/lib_$*.stamp $(VIEWS_NAME)_$*.lib \
	    $(VIEWS_DB) $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_$*.spef flow/views_lib.tcl -- \
	    env VIEWS_CORNER=$* $(VIEWS_RUN) $(VIEWS_LOGS)/lib_$*.log flow/views_lib.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The GDS must hold the abstract's die and pins, and metal under its straps
views-gds: views-layout
	@test -f $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)" >&2; exit 1; }
	cp $(VIEWS_GDS) $(VIEWS_NAME).gds
	@$(PYTHON_EXE) scripts/check_views.py --macro $(DESIGN_NAME) gds $(VIEWS_NAME).lef $(VIEWS_NAME).gds

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare of the site table, as the floorplan placed it and with its
# outputs open, listed by place and unit; then the check on its bad input,
# which must report exactly the case's three faults
SPARE_DB   ?= $(VIEWS_DB)
SPARE_LIST ?= $(VIEWS_NAME)_spares.txt
SPARE_CASE  = tests/cases/spare_moved.tcl

spare-list: views-folders
	@mkdir -p $(dir $(SPARE_LIST)) $(VIEWS_WORK)/cases
	@SPARE_DB=$(SPARE_DB) SPARE_LIST=$(SPARE_LIST) $(VIEWS_OPENROAD) scripts/spare_list.tcl > $(VIEWS_LOGS)/spares.log 2>&1; \
	status=$$?; grep -E "^(FAIL|Spare check)" $(VIEWS_LOGS)/spares.log || tail -n 30 $(VIEWS_LOGS)/spares.log; exit $$status
	@SPARE_DB=$(SPARE_DB) SPARE_LIST=$(VIEWS_WORK)/cases/spares.txt SPARE_CASE=$(SPARE_CASE) \
	    $(VIEWS_OPENROAD) scripts/spare_list.tcl > $(VIEWS_LOGS)/spares_case.log 2>&1; \
	$(VIEWS_EXPECT) $(VIEWS_LOGS)/spares_case.log $$? 3 \
	    "spare_c01_nand2_0 is moved to" \
	    "spare_c02_inv_0/Y drives net spare_case_used" \
	    "spare_c03_xor2_1 (sg13g2_xor2_1, cluster c03) is missing"
	@echo "spare_list.tcl fails on $(SPARE_CASE) with its three faults, as it should"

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

# ----------------------------------------------------------------------------
# The view checks on their bad inputs
# ----------------------------------------------------------------------------
# Each check must fail with status 1 and report exactly its case's faults.
# The SDC cases read the platform copy's libraries (make platform).
VIEWS_CASES      = tests/cases
VIEWS_CASE_LEF   = $(VIEWS_CASES)/views_abstract.lef
VIEWS_CASE_GDS   = $(VIEWS_WORK)/cases/views_gds_faults.gds
VIEWS_CASE_BLOCK = $(VIEWS_CASES)/views_sdc_block

# VIEWS_EXPECT LOG STATUS COUNT FAULT...: the log holds each fault, and no other
VIEWS_EXPECT = sh -c 'log="$$0" status="$$1" count="$$2"; shift 2; grep -E "^(FAIL|ok) " "$$log"; \
    test "$$status" -eq 1 || { echo "$$log: status $$status, 1 expected"; exit 1; }; \
    for fault in "$$@"; do \
        grep -qF -- "$$fault" "$$log" || { echo "$$log: missed: $$fault"; exit 1; }; \
    done; \
    test "$$(grep -c "^FAIL" "$$log")" -eq "$$count" || { echo "$$log: other faults reported"; exit 1; }'

views-checks-case: views-folders
	@mkdir -p $(dir $(VIEWS_CASE_GDS))
	@$(PYTHON_EXE) scripts/check_views.py pins $(VIEWS_CASE_LEF) $(VIEWS_CASES)/views_pins_moved.txt \
	    > $(VIEWS_LOGS)/pins_case.log; \
	$(VIEWS_EXPECT) $(VIEWS_LOGS)/pins_case.log $$? 3 \
	    "rx2_ul_tvalid is moved: listed at (99.640, 80.660)" \
	    "PIN ring_in_valid of the abstract is not in the pin order" \
	    "supply VSS TopMetal1 counts 3 shapes, the abstract has 2"
	@echo "check_views.py pins fails on views_pins_moved.txt with its three faults, as it should"
	@$(PYTHON_EXE) $(VIEWS_CASES)/views_gds_faults.py $(VIEWS_CASE_GDS) > /dev/null
	@$(PYTHON_EXE) scripts/check_views.py gds $(VIEWS_CASE_LEF) $(VIEWS_CASE_GDS) > $(VIEWS_LOGS)/gds_case.log; \
	$(VIEWS_EXPECT) $(VIEWS_LOGS)/gds_case.log $$? 4 \
	    "PIN rx1_dl_tvalid Metal3 is moved in the GDS to Metal3 (0.000 20.560 0.720 20.760)" \
	    "PIN out1_dl_tvalid Metal2 is missing from the GDS" \
	    "extra pin in the GDS: spare_out on Metal2" \
	    "PIN VSS TopMetal1 (170.000 0.000 173.200 58.360) is not covered by TopMetal1 metal"
	@echo "check_views.py gds fails on views_gds_faults.py's GDS with its four faults, as it should"
	@$(VIEWS_SDC_CHECK) $(VIEWS_LOGS)/sdc_case_port.log $(VIEWS_CASES)/views_sdc_missing_port.sdc \
	    $(VIEWS_CASE_BLOCK).v $(VIEWS_CASE_BLOCK).spef > /dev/null; \
	$(VIEWS_EXPECT) $(VIEWS_LOGS)/sdc_case_port.log $$? 1 \
	    "constraints: [WARNING STA-0366] port 'rx1_ul_tvalid' not found."
	@echo "check_view_sdc.tcl fails on views_sdc_missing_port.sdc with its warning, as it should"
	@$(VIEWS_SDC_CHECK) $(VIEWS_LOGS)/sdc_case_source.log $(VIEWS_CASES)/views_sdc_sources_file.sdc \
	    $(VIEWS_CASE_BLOCK).v $(VIEWS_CASE_BLOCK).spef > /dev/null; \
	$(VIEWS_EXPECT) $(VIEWS_LOGS)/sdc_case_source.log $$? 2 \
	    "source reads another file: source /opt/signoff/sdc.tcl" \
	    "names a path of the build machine: /opt/signoff/sdc.tcl"
	@echo "check_view_sdc.tcl fails on views_sdc_sources_file.sdc before reading it, as it should"
