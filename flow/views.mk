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

.PHONY: views views-folders views-layout views-pg views-spef views-sdc views-lib views-gds views-lef-case views-checks-case pin-order \
        spare-list

views: views-layout views-pg views-sdc views-lib views-gds spare-list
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

# The netlist with supplies is elaborated on the kit's own cell and memory
# models, and every instance must have each supply pin on its rail
PG_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PG_LEFS   = $(PG_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(PG_KIT)/sg13g2_sram/lef/$(SRAM).lef
PG_MODELS = $(PG_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PG_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(PG_KIT)/sg13g2_sram/verilog/$(SRAM).v $(PG_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# PG_CHECK WORK NETLIST: the check of one netlist with supplies
PG_CHECK = $(PYTHON_EXE) scripts/check_pg_netlist.py $(foreach lef,$(PG_LEFS),--lef $(lef)) \
    $(foreach model,$(PG_MODELS),--model $(model)) --work

views-pg: views-layout
	@STAGE_KEY="$(VIEWS_KEY) $(PG_LEFS) $(PG_MODELS)" $(STAGE) views-pg $(VIEWS_STAMPS)/pg.stamp $(VIEWS_LOGS)/pg.log \
	    $(VIEWS_NAME)_pg.v scripts/check_pg_netlist.py -- \
	    sh -c '$(PG_CHECK) $(VIEWS_WORK)/pg $(VIEWS_NAME)_pg.v $(DESIGN_NAME) > $(VIEWS_LOGS)/pg.log; \
	        status=$$?; cat $(VIEWS_LOGS)/pg.log; exit $$status'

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

# Timing models of the functional mode only: see views_lib.tcl. Each
# corner's raw model is timed against the flat block, model_fit.py makes
# the setup and hold views from it, and these must agree with flat timing
# within VIEWS_MODEL_LIMITS at every port.
views-lib: $(foreach corner,$(VIEWS_CORNERS),views-lib-$(corner))

VIEWS_MODEL_LIMITS = --optimistic 0.020 --pessimistic 0.100
VIEWS_LIBS_slow    = $(SLOW_LIB_FILES)
VIEWS_LIBS_typ     = $(TYP_LIB_FILES)
VIEWS_LIBS_fast    = $(FAST_LIB_FILES)
VIEWS_MODEL_LEFS   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# VIEWS_MODEL_SLACK LOG SIDE OUT [SETUP_LIB [HOLD_LIB]]: model_slack.tcl in
# one session, with the rest of its settings in the environment
VIEWS_MODEL_SLACK = sh -c 'MODEL_SIDE="$$1" MODEL_OUT="$$2" MODEL_MAX_LIB="$${3:-}" MODEL_MIN_LIB="$${4:-}" \
    openroad -no_splash -no_init -threads 1 -exit scripts/model_slack.tcl > "$$0" 2>&1 || { tail -n 20 "$$0"; exit 1; }'

views-lib-%: views-sdc-func
	@STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-lib-$* $(VIEWS_STAMPS)/lib_$*.stamp $(VIEWS_WORK)/$(DESIGN_NAME)_$*_raw.lib \
	    $(VIEWS_DB) $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_$*.spef flow/views_lib.tcl -- \
	    env VIEWS_CORNER=$* $(VIEWS_RUN) $(VIEWS_LOGS)/lib_$*.log flow/views_lib.tcl
	@export DESIGN_NAME=$(DESIGN_NAME) MODEL_CORNER=$* MODEL_LIBS="$(VIEWS_LIBS_$*)" MODEL_LEFS="$(VIEWS_MODEL_LEFS)" \
	    MODEL_DB=$(VIEWS_DB) MODEL_SPEF=$(VIEWS_NAME)_$*.spef MODEL_SDC=$(VIEWS_NAME)_func.sdc MODEL_WORK=$(VIEWS_WORK) \
	    MODEL_PINS=$(VIEWS_NAME)_pins.txt MODEL_BLOCK_LEF=$(VIEWS_NAME).lef; \
	STAGE_KEY="$(VIEWS_KEY)" $(STAGE) views-flat-$* $(VIEWS_STAMPS)/flat_$*.stamp $(VIEWS_WORK)/model_flat_$*.txt \
	    $(VIEWS_DB) $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_$*.spef scripts/model_slack.tcl -- \
	    $(VIEWS_MODEL_SLACK) $(VIEWS_LOGS)/model_flat_$*.log flat $(VIEWS_WORK)/model_flat_$*.txt || exit 1; \
	$(VIEWS_MODEL_SLACK) $(VIEWS_LOGS)/model_raw_$*.log model $(VIEWS_WORK)/model_raw_$*.txt \
	    $(VIEWS_WORK)/$(DESIGN_NAME)_$*_raw.lib || exit 1; \
	$(PYTHON_EXE) scripts/model_fit.py --sdc $(VIEWS_NAME)_func.sdc $(VIEWS_WORK)/$(DESIGN_NAME)_$*_raw.lib \
	    $(VIEWS_WORK)/model_flat_$*.txt $(VIEWS_WORK)/model_raw_$*.txt $(VIEWS_NAME)_$*.lib $(VIEWS_NAME)_$*_hold.lib || exit 1; \
	$(VIEWS_MODEL_SLACK) $(VIEWS_LOGS)/model_views_$*.log model $(VIEWS_WORK)/model_views_$*.txt \
	    $(VIEWS_NAME)_$*.lib $(VIEWS_NAME)_$*_hold.lib || exit 1; \
	$(PYTHON_EXE) scripts/model_compare.py $(VIEWS_MODEL_LIMITS) $* $(VIEWS_WORK)/model_flat_$*.txt \
	    $(VIEWS_WORK)/model_views_$*.txt | tee $(VIEWS_LOGS)/model_compare_$*.log; test $${PIPESTATUS[0]} -eq 0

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
	@mkdir -p $(VIEWS_WORK)/cases
	@export DESIGN_NAME=$(DESIGN_NAME) MODEL_CORNER=slow MODEL_LIBS="$(SLOW_LIB_FILES)" MODEL_LEFS="$(VIEWS_MODEL_LEFS)" \
	    MODEL_NETLIST=$(VIEWS_CASE_BLOCK).v MODEL_SPEF=$(VIEWS_CASE_BLOCK).spef MODEL_SDC=constraints/func.sdc \
	    MODEL_WORK=$(VIEWS_WORK)/cases MODEL_PINS=$(VIEWS_CASES)/views_model_pins.txt \
	    MODEL_BLOCK_LEF=$(VIEWS_CASES)/views_model_block.lef; \
	$(VIEWS_MODEL_SLACK) $(VIEWS_LOGS)/model_case_flat.log flat $(VIEWS_WORK)/cases/model_flat.txt || exit 1; \
	$(VIEWS_MODEL_SLACK) $(VIEWS_LOGS)/model_case_model.log model $(VIEWS_WORK)/cases/model_bad.txt \
	    $(VIEWS_CASES)/views_model_bad.lib || exit 1; \
	$(PYTHON_EXE) scripts/model_compare.py $(VIEWS_MODEL_LIMITS) slow $(VIEWS_WORK)/cases/model_flat.txt \
	    $(VIEWS_WORK)/cases/model_bad.txt > $(VIEWS_LOGS)/model_case.log; \
	$(VIEWS_EXPECT) $(VIEWS_LOGS)/model_case.log $$? 5 \
	    "rx1_dl_tvalid hold rise: model optimistic by 0.300 ns" \
	    "out1_dl_tvalid setup fall: model pessimistic by 0.210 ns" \
	    "out1_dl_tvalid hold fall: model optimistic by 0.190 ns" \
	    "ring_in_valid setup rise: timed on one side only" \
	    "ring_in_valid setup fall: timed on one side only"
	@echo "model_compare.py fails on views_model_bad.lib with its five faults, as it should"
	@$(PG_CHECK) $(VIEWS_WORK)/cases/pg_unpowered $(VIEWS_CASES)/pg_netlist_unpowered.v $(DESIGN_NAME) \
	    > $(VIEWS_LOGS)/pg_case_unpowered.log; \
	$(VIEWS_EXPECT) $(VIEWS_LOGS)/pg_case_unpowered.log $$? 4 \
	    "instance u_no_power VDD is z, 1 expected" \
	    "instance u_swapped VDD is 0, 1 expected" \
	    "instance u_swapped VSS is 1, 0 expected" \
	    "instance u_bank VDDARRAY! is z, 1 expected"
	@echo "check_pg_netlist.py fails on pg_netlist_unpowered.v with its four faults, as it should"
	@$(PG_CHECK) $(VIEWS_WORK)/cases/pg_unknown_cell $(VIEWS_CASES)/pg_netlist_unknown_cell.v $(DESIGN_NAME) \
	    > $(VIEWS_LOGS)/pg_case_unknown_cell.log; \
	$(VIEWS_EXPECT) $(VIEWS_LOGS)/pg_case_unknown_cell.log $$? 1 \
	    "cell sg13g2_buf_32 has no model in the kit"
	@echo "check_pg_netlist.py fails on pg_netlist_unknown_cell.v, as it should"
