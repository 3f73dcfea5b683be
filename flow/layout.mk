# ============================================================================
# layout.mk : floorplan, placement, clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# One number sizes the block: the 3:2 rectangle's width that gives 52%
# utilization over the L with the frozen netlist's cells after scan, the
# clock tree and the hold repair (run record freeze). The width is rounded to an even
# number of sites and the height to an even number of rows, so that the
# notch's corner falls on the site and row grid.
export BLOCK_WIDTH         ?= 3370
export DIE_WIDTH           := $(shell awk 'BEGIN { printf "%.2f", int($(BLOCK_WIDTH) / 0.96 + 0.5) * 0.96 }')
export DIE_HEIGHT          := $(shell awk 'BEGIN { printf "%.2f", 2 * int($(DIE_WIDTH) / 3 / 3.78 + 0.5) * 3.78 }')
export DIE_AREA            = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# The kit's cells draw NWell 0.24 um past their sides and their rails' Activ,
# pSD and Metal1 up to 0.22 um past their top and bottom, and the straps' via
# stacks on an edge rail reach 0.63 um further on TopMetal1. The rows stand
# one site in from the west and east edges and one row in from the south and
# north edges, so that nothing is drawn past the outline and the notch's
# corner stays on the site and row grid.
export CORE_INSET_X        = 0.48
export CORE_INSET_Y        = 3.78
export CORE_AREA           = $(CORE_INSET_X) $(CORE_INSET_Y) \
                             $(shell awk 'BEGIN { printf "%.2f %.2f", $(DIE_WIDTH) - $(CORE_INSET_X), $(DIE_HEIGHT) - $(CORE_INSET_Y) }')

# Utilization over the L. Before the clock tree the placed cell area is
# raised by TREE_ALLOWANCE percent for the tree and the hold buffers; the
# repairs made during placement are already in it.
export UTILIZATION_TARGET  = 52
export UTILIZATION_MARGIN  = 2
export TREE_ALLOWANCE      = 12

export REGION_MIN_HEIGHT   = 220
export MACRO_HALO          = 20
export INNER_CORNER_KEEPOUT = 150
export INNER_CORNER_DENSITY = 30

export MAKE_TRACKS         = $(FLOW_DIR)/flow/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/flow/pins.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/flow/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/flow/post_pdn.tcl

# Scan: eight chains, flops replaced before the grid is built
export SCAN_CHAINS         = 8

# TopMetal1 supply straps: one pair every STRAP_PITCH
export STRAP_PITCH         = 75

# ----------------------------------------------------------------------------
# Parasitic estimates and repair margins
# ----------------------------------------------------------------------------
# The platform's per-layer values put Metal5 at 0.086 fF/um where the sign-off
# extraction of run signoff-01 gives 0.20 fF/um (slow corner), so placement
# and global routing repaired against loads up to half too light: 112 pins
# over the capacitance limit and 103 over the slew limit at sign-off. The
# flow uses values fitted to that extraction instead (make layer-rc), and
# repairs with margins for the fit's spread (median 13%, 95th percentile 34%
# on a net's capacitance) and for the global router's guides.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/flow/layer_rc.tcl
export CAP_MARGIN          = 20
export SLEW_MARGIN         = 20
export SETUP_SLACK_MARGIN  = 0.1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.60

# The placer's congestion estimate counts the obstructed notch and the banks
# as overflow (37% of tiles on the first layout, without change over its
# iterations), and asking the global router instead (-routability_use_grt)
# ends in a floating-point exception in the detailed placer on this build.
# Placement is therefore not routability-driven, and congestion is judged at
# global routing.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/flow/detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A sg13g2_buf_16 on the tree's wire takes 0.114 ns a stage at a 200 um
# pitch and 0.150 ns at 500 um (slow corner, run clock-09), so a buffer every
# 400 um needs fewer stages over the same distance. It took the registers'
# mean from 3.036 to 2.727 ns at global route (run clock-12). Trunk nets that
# now span over 400 um are cut by the spread mend of the tree step.
export CTS_CLUSTER_SIZE    = 8
export CTS_BUF_DISTANCE    = 400

# The tree builder clusters the clock gates and banks in fours within 1,569
# um of its own choosing, so one buffer drove gates up to 1.5 mm apart, and a
# gated branch's offset from the mean followed the arrival at its gate (run
# clock-10). Clusters within 200 um keep each gate near its buffer. CTS_ARGS
# replaces the flow's own flags, so they are repeated here.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets \
                             -distance_between_buffers $(CTS_BUF_DISTANCE) \
                             -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                             -macro_clustering_size 4 -macro_clustering_max_diameter 200
# The fanout limit of the tree, under a name of the project's own, which
# the global-route stage keeps for its balance of the gated branches
export CLOCK_FANOUT_LIMIT  = $(CTS_CLUSTER_SIZE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(FLOW_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN   = 0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/flow/global_route.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Fill only: the kit's decap cells are left out of the fill
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
