# ==============================================================================
# config.mk : flow settings of the top level
# ==============================================================================

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT     := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = lcor_top
export DESIGN_NICKNAME = lcor_top
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

# The file list is the design description's, less the tile's own RTL: the
# tile is read from its Liberty view as a hardened block. The package and the
# clock gate wrapper serve both levels.
TOP_RTL ?= $(shell python3 -c 'import json, sys; top, tile = (json.load(open(name))["files"] for name in sys.argv[1:3]); \
             print(" ".join(name for name in top if name not in tile or name in sys.argv[3:]))' \
             $(TOP_ROOT)/designs/lcor_top.json $(TOP_ROOT)/designs/lcor_tile.json rtl/lcor_pkg.sv rtl/lcor_clock_gate.sv)

export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(TOP_RTL))
export SDC_FILE      = $(TOP_FLOW_DIR)/lcor_top.sdc

# The flow unsets SDC_FILE after synthesis, and the clock tree step reads
# the constraints again from here.
export TOP_SDC_FILE = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Hardened views
# ------------------------------------------------------------------------------

TOP_TILE_VIEWS ?= $(TOP_ROOT)/build/lcor_tile/views
TOP_TILE_LEF   ?= $(TOP_TILE_VIEWS)/lcor_tile.lef
TOP_TILE_SLOW  ?= $(TOP_TILE_VIEWS)/lcor_tile_slow.lib
TOP_TILE_FAST  ?= $(TOP_TILE_VIEWS)/lcor_tile_fast.lib
TOP_TILE_GDS   ?= $(TOP_TILE_VIEWS)/lcor_tile.gds

TOP_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS  = $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
export ADDITIONAL_LIBS  = $(TOP_SRAM_LIB) $(TOP_TILE_SLOW)
export SYNTH_BLACKBOXES = lcor_tile

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT is the primary flavour (flops, clock and hold buffers, taps); repair
# moves cells to SLVT only where a path needs it.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# The SRAM's one typical view serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_TILE_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_TILE_FAST)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export SYNTH_HIERARCHICAL = 0

# The tile broadcasts' registers, one for each column, kept from merging.
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, computed from the tile's LEF by outline.tcl.
include $(TOP_OUTLINE)

export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl

# The stock macro placer still runs after macro_place.tcl. With its default
# halo of 10 um it stops with MPL-0065, although every macro is fixed.
export MACRO_PLACE_HALO  = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_check.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# strip.tcl fences the strip's units for global placement, and
# place_check.tcl removes the fences and stitches the scan chains.
export PLACE_DENSITY         = 0.50
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/strip.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_check.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_check.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(TOP_FLOW_DIR)/fastroute.tcl

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

# The clock tree's and the routing's settings live in files of their own,
# so that a change there rebuilds only from that stage.
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
