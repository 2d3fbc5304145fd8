# ==============================================================================
# config.mk : flow settings of the regenerator block
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT := $(abspath $(FLOW_DIR)/..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM    = ihp-sg13g2
export DESIGN_NAME = regen
export NUM_CORES   = 6

# The metrics' report_checks -from does not end where scan_mode selects a
# clock ahead of its reference pin.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist \
         RM_IHPSG13_1P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS      = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# The platform lists the pad views as well once a footprint script is set.
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(addprefix $(DESIGN_ROOT)/,$(shell $(PYTHON_EXE) -c \
                              'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                              $(DESIGN_ROOT)/design.json))
export REGEN_SDC_FILE     = $(DESIGN_ROOT)/constraints/flow.sdc
export SDC_FILE           = $(FLOW_DIR)/constraints.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# On this kit the area script maps for delay and gives faster logic than the
# speed script. ABC leaves about one buffer for every gate, and the floorplan
# step removes them before repair.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# L outline, a 1.4:1 box less its southeast quarter, counterclockwise from
# the southwest corner. The first six-pair synthesis gave 746,979 um2 of
# cells after scan replacement and tie insertion, and the six SRAMs take
# 452,671 um2, so a starting utilization of 52% (cells and macros over the
# L core) needs 2.307 mm2 of L core. The core lies
# 10.08 um (x) and 11.34 um (y) inside the die, so the L core is
# (W - 20.16)(H - 22.68) - WH/4. The notch corner (W/2, H/2) sits on the
# site (0.48 um) and row (3.78 um) grid, and the smallest such box of 1.4:1
# that holds the need is 2116.80 x 1512.00 um, with 2.322 mm2 of L core
# (51.7% starting utilization).
export DIE_AREA  = 0 0 1058.40 0 1058.40 756.00 2116.80 756.00 2116.80 1512.00 0 1512.00
export CORE_AREA = 10.08 11.34 1048.32 11.34 1048.32 767.34 2106.72 767.34 2106.72 1500.66 10.08 1500.66

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO     = 40 40

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Scan chains are stitched after global placement, so timing-driven placement
# would see a netlist that is about to change.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/detail_place.tcl

# Repair stays 20% inside the slew and capacitance limits, because sign-off's
# extraction loads long nets more than the placement and global-route
# estimates do (r05: 10 pins over 300 fF and 4 over the slew limit).
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The liberty fanout limit of 8 applies to the tree as well. Wire buffers
# every 200 um rather than 100 took the latest clk_core leaf from 3.03 to
# 2.65 ns at the slow corner on the eight-pair placement.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# Repair after the tree and after global routing aims above zero, because
# sign-off extracts with 12% more capacitance at the slow corner and less at
# the fast one. r03 closed at +0.021 ns in the flow and read -0.217 ns setup
# at sign-off.
export SETUP_SLACK_MARGIN = 0.20
export HOLD_SLACK_MARGIN  = 0.08

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

