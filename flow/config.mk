# Tunduru-L1D flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = tunduru_l1d
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/flow.sdc

# SRAM macros, with a typical view only
MACRO_MASTERS = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries, corners and parasitics
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/setup.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

# Scan
export SCAN_CHAINS = 16
export SCAN_FABRIC_CHAINS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TARGET_UTILIZATION = 52
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# Clock nets on M5 to M7
# The routing layers are set with the floorplan. With clock nets from M4 up, global route needed 24
# extra iterations (19 minutes) to clear its overflow, and from M5 up it needed 5 minutes.
export MIN_CLK_ROUTING_LAYER = M5

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/power_grid.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/power_grid_post.tcl
export BUMP_PITCH = 50

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/place_early.tcl
# Cells of the L2 request outputs in an east strip at this density, for global placement only
export L2_OUTPUT_REGION_DENSITY = 0.5
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_release.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Settings for the clock tree stage on, kept apart so that changing them leaves placement standing
include $(PROJECT_ROOT)/flow/late.mk
