# ============================================================================
# config.mk : design, library and synthesis settings for grodno_pimc
# ============================================================================
# The root Makefile sets PLATFORM_DIR (the run-time platform copy), SRAM_VIEWS,
# FLOW_DIR (the checkout), VERILOG_FILES, WORK_HOME and NUM_CORES.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = grodno_pimc
export DESIGN_NICKNAME     = grodno_pimc
export PLATFORM            = ihp-sg13g2

export SRAM                = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_COUNT          = 8

export SDC_FILE            = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The SRAM's Liberty comes from SRAM_VIEWS, where make_sram_views.sh fixes
# its output load limit
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS      = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS     = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                             $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, which sets the clock
export LIB_FILES           = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND  = slang
export ABC_AREA            = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS  = 1

# The NCO's sine table (512 x 15 bits) is a constant array that synthesis
# maps to logic; the guard against flop memories stays at that size
export SYNTH_MEMORY_MAX_BITS = 8192

# ----------------------------------------------------------------------------
# Floorplan, placement, clock tree and routing
# ----------------------------------------------------------------------------
include $(FLOW_DIR)/flow/layout.mk
