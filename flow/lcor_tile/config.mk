# =============================================================================
# config.mk : flow settings of the correlator tile
# =============================================================================

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT     := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME     = lcor_tile
export DESIGN_NICKNAME = lcor_tile
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

# The file list is the design description's, so that the flow and sign-off
# read the same RTL.
TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $(TILE_ROOT)/designs/lcor_tile.json)

export VERILOG_FILES = $(addprefix $(TILE_ROOT)/,$(TILE_RTL))
export SDC_FILE      = $(TILE_FLOW_DIR)/lcor_tile.sdc

# The flow unsets SDC_FILE after synthesis, and the clock tree step reads
# the constraints again from here.
export TILE_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT is the primary flavour (flops, hold buffers, taps). Repair moves cells
# to SLVT only where a path needs it, and the clock tree is SLVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Without the platform's adder map and Yosys's own ABC pass, the ABC speed
# script maps all logic, adders included, against the clock period.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# floorplan_size.tcl computes the outline from the synthesized area, and
# floorplan.tcl places the fences and pins.
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan.tcl

# The platform's taps stand 25 um apart, inside the kit's 30 um rule.
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL      = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/pdn_check.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.62

# place_global.tcl stitches the scan chains.
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/place_global.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/place_detail.tcl

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# -----------------------------------------------------------------------------
# Later stages
# -----------------------------------------------------------------------------

# The settings of the clock tree and routing stages live in files of their
# own, so that a change there rebuilds only from that stage.
include $(TILE_FLOW_DIR)/cts.mk
include $(TILE_FLOW_DIR)/route.mk
