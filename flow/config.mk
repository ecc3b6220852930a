# Layout settings for ascoli_rnnt

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME = ascoli_rnnt
export DESIGN_NICKNAME = ascoli_rnnt
export PLATFORM = asap7

# Libraries
# SLVT serves the data cells that synthesis and the repairs choose. LVT comes first because the first
# threshold named gives the tap and tie cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl

# Constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Floorplan
# The outline is frozen at the size that 54% utilization and the 1.6:1 aspect gave at RTL freeze, so that
# later changes in synthesis no longer move it. The core starts on the first row and site of the grid.
export DIE_AREA = 0 0 331.869 207.418
export CORE_AREA = 3.24 2.16 328.644 205.2
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/taps.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/feed_blockage.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spares.tcl
export SPARE_SLVT_MAP = $(PROJECT_ROOT)/flow/slvt_map.txt
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/report_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The cells fill about 40% of the room that the macros leave, so a target density of 0.62 keeps each unit
# together near the wall and the frame buffer and still leaves room for the tree and hold buffers.
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1
