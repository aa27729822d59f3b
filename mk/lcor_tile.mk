# =============================================================================
# lcor_tile.mk : tile flow, checks and hand-off views
# =============================================================================

TILE_OUT    = $(BUILD)/lcor_tile
TILE_STAMPS = $(TILE_OUT)/stamps
TILE_VIEWS  = $(TILE_OUT)/views
TILE_FLOW   = flow/lcor_tile
TILE_CONFIG = $(TILE_FLOW)/config.mk
TILE_CTS    = $(TILE_FLOW)/cts.mk
TILE_ROUTE  = $(TILE_FLOW)/route.mk
TILE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lcor_tile.json"))["files"]))')
TILE_SDC    = $(TILE_FLOW)/lcor_tile.sdc constraints/lcor_tile_common.sdc
TILE_CORES ?= 6

# Every stage after synthesis reads these. The clock tree and routing stages
# read their own settings too.
TILE_COMMON = $(TILE_CONFIG) $(TILE_SDC) $(TILE_FLOW)/setup.tcl \
              $(filter-out flow/lib/clock.tcl flow/lib/abstract.tcl flow/lib/fold_derates.tcl,$(sort $(wildcard flow/lib/*.tcl)))
TILE_LATER  = $(TILE_COMMON) flow/lib/clock.tcl $(TILE_CTS) $(TILE_ROUTE)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin. Synthesis maps to LVT alone, and repair
# later moves the cells of failing paths to SLVT.
TILE_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_SYNTH_DONT_USE = $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(ROOT)/$(TILE_CONFIG) \
              WORK_HOME=$(ROOT)/$(TILE_OUT) \
              RESULTS_DIR=$(ROOT)/$(TILE_OUT) \
              LOG_DIR=$(ROOT)/$(TILE_OUT)/logs \
              REPORTS_DIR=$(ROOT)/$(TILE_OUT)/reports \
              OBJECTS_DIR=$(ROOT)/$(TILE_OUT)/objects \
              NUM_CORES=$(TILE_CORES) \
              DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_TOOLS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null; klayout -v 2>/dev/null)

.PHONY: lcor_tile lcor_tile-synth lcor_tile-floorplan lcor_tile-place lcor_tile-cts \
        lcor_tile-grt lcor_tile-route lcor_tile-final lcor_tile-views lcor_tile-image \
        lcor_tile-check lcor_tile-clock lcor_tile-early lcor_tile-ci lcor_tile-clean \
        lcor_tile-inputs

# The hand-off views of a full run come from the final database.
lcor_tile: lcor_tile-final
	$(MAKE) --no-print-directory lcor_tile-views lcor_tile-image TILE_VIEW_STAGE=6_final

lcor_tile-synth:     $(TILE_OUT)/1_synth.odb
lcor_tile-floorplan: $(TILE_OUT)/2_floorplan.odb
lcor_tile-place:     $(TILE_OUT)/3_place.odb
lcor_tile-cts:       $(TILE_OUT)/4_cts.odb
lcor_tile-grt:       $(TILE_OUT)/5_1_grt.odb
lcor_tile-route:     $(TILE_OUT)/5_route.odb
lcor_tile-final:     $(TILE_OUT)/6_final.odb

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

# A checkout gives every file a new date while build/ survives, so a stage
# depends on the checksums of its inputs rather than on their dates. Each
# stamp holds the checksums of a stage's scripts, settings and tools, and of
# the previous stage's database and constraints. It is rewritten, and so
# becomes newer than the stage's outputs, only when that content changes.
# The previous stage is an order-only prerequisite, so it is brought up to
# date before its database is summed.
#
# $(call tile_stamp,STAGE,FILES,PREVIOUS,SETTINGS)
define tile_stamp
$(TILE_STAMPS)/$(1).sum: lcor_tile-inputs | $(3)
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(strip $(4))' '$(strip $(TILE_TOOLS))'; \
	   md5sum $(2) $(3) $$(wildcard $(3:.odb=.sdc)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; \
	 else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

lcor_tile-inputs:

$(eval $(call tile_stamp,synth,$(TILE_RTL) designs/lcor_tile.json $(TILE_CONFIG) $(TILE_SDC) \
         flow/lib/checks.tcl,,$(TILE_DONT_USE) $(TILE_SYNTH_DONT_USE)))

$(eval $(call tile_stamp,floorplan,$(TILE_COMMON) $(TILE_FLOW)/floorplan_size.tcl \
         $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/scan.tcl $(TILE_FLOW)/pdn.tcl \
         $(TILE_FLOW)/pdn_check.tcl,$(TILE_OUT)/1_synth.odb,$(TILE_DONT_USE)))

$(eval $(call tile_stamp,place_global,$(TILE_COMMON) $(TILE_FLOW)/place_global.tcl \
         $(TILE_FLOW)/scan_chains.tcl,$(TILE_OUT)/2_floorplan.odb,$(TILE_DONT_USE)))

$(eval $(call tile_stamp,place,$(TILE_COMMON) $(TILE_FLOW)/place_detail.tcl, \
         $(TILE_OUT)/3_3_place_gp.odb,$(TILE_DONT_USE)))

$(eval $(call tile_stamp,cts,$(TILE_COMMON) flow/lib/clock.tcl $(TILE_CTS) \
         $(TILE_FLOW)/cts_setup.tcl $(TILE_FLOW)/cts_repair.tcl,$(TILE_OUT)/3_place.odb,$(TILE_DONT_USE)))

$(eval $(call tile_stamp,grt,$(TILE_LATER) $(TILE_FLOW)/grt_setup.tcl $(TILE_FLOW)/grt_check.tcl, \
         $(TILE_OUT)/4_cts.odb,$(TILE_DONT_USE)))

$(eval $(call tile_stamp,route,$(TILE_LATER) $(TILE_FLOW)/route_check.tcl, \
         $(TILE_OUT)/5_1_grt.odb,$(TILE_DONT_USE)))

$(eval $(call tile_stamp,final,$(TILE_LATER),$(TILE_OUT)/5_route.odb,$(TILE_DONT_USE)))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(TILE_OUT)/1_synth.odb: $(TILE_STAMPS)/synth.sum
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	TILE_ODB=$@ openroad -no_init -exit -threads $(TILE_CORES) \
	  scripts/report_tile_cells.tcl > $(TILE_OUT)/reports/synth_cells.txt
	cat $(TILE_OUT)/reports/synth_cells.txt

$(TILE_OUT)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sum
	$(TILE_ORFS) do-floorplan

# The scan chains are stitched at the end of global placement.
$(TILE_OUT)/3_3_place_gp.odb: $(TILE_STAMPS)/place_global.sum
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_OUT)/3_place.odb: $(TILE_STAMPS)/place.sum
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_OUT)/4_cts.odb: $(TILE_STAMPS)/cts.sum
	$(TILE_ORFS) do-4_1_cts do-4_cts

$(TILE_OUT)/5_1_grt.odb: $(TILE_STAMPS)/grt.sum
	$(TILE_ORFS) do-5_1_grt

$(TILE_OUT)/5_route.odb: $(TILE_STAMPS)/route.sum
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The GDS is streamed by the flow's KLayout script with the platform's layer
# map, from the final DEF, with the cells kept as instances.
$(TILE_OUT)/6_final.odb $(TILE_OUT)/6_final.gds &: $(TILE_STAMPS)/final.sum
	$(TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TILE_ORFS) do-gds

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The newest of the stages named, or the last of them where none is built.
#
# $(call tile_newest,STAGES)
tile_newest = $(or $(lastword $(basename $(notdir $(wildcard \
                $(addprefix $(TILE_OUT)/,$(addsuffix .odb,$(1))))))),$(lastword $(1)))

# The views come from the newest database, so that the top can start from a
# placed tile, or from the one named in TILE_VIEW_STAGE. Each corner is
# written in a session of its own.
TILE_VIEW_STAGE  ?= $(call tile_newest,3_place 4_cts 5_route 6_final)
TILE_VIEW_ODB     = $(TILE_OUT)/$(TILE_VIEW_STAGE).odb
TILE_VIEW_CORNERS = slow typical fast

$(eval $(call tile_stamp,views,$(TILE_LATER) $(TILE_FLOW)/views.tcl flow/lib/abstract.tcl flow/lib/fold_derates.tcl,$(TILE_VIEW_ODB)))

# The views are written to a folder of their own and then take the old
# one's place, so that a top run in progress never finds them half written.
$(TILE_VIEWS)/lcor_tile.lef $(TILE_VIEW_CORNERS:%=$(TILE_VIEWS)/lcor_tile_%.lib) &: $(TILE_STAMPS)/views.sum
	rm -rf $(TILE_VIEWS).new
	mkdir -p $(TILE_VIEWS).new
	for corner in $(TILE_VIEW_CORNERS); do \
	  TILE_VIEW_CORNER=$$corner TILE_VIEW_ODB=$(ROOT)/$(TILE_VIEW_ODB) TILE_VIEW_DIR=$(ROOT)/$(TILE_VIEWS).new \
	    $(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/$(TILE_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    > $(TILE_OUT)/logs/views_$$corner.log 2>&1 || { tail -20 $(TILE_OUT)/logs/views_$$corner.log; exit 1; }; \
	  grep '^Views of' $(TILE_OUT)/logs/views_$$corner.log; \
	done
	if [ $(TILE_VIEW_STAGE) = 6_final ]; then \
	  cp $(TILE_OUT)/6_final.gds $(TILE_VIEWS).new/lcor_tile.gds; \
	  cp $(TILE_OUT)/6_final.v   $(TILE_VIEWS).new/lcor_tile.v; \
	fi
	echo $(TILE_VIEW_STAGE) > $(TILE_VIEWS).new/stage.txt
	rm -rf $(TILE_VIEWS)
	mv $(TILE_VIEWS).new $(TILE_VIEWS)

lcor_tile-views: $(TILE_VIEWS)/lcor_tile.lef

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

lcor_tile-check: $(TILE_OUT)/3_place.odb
	TILE_FLOORPLAN_ODB=$(TILE_OUT)/2_floorplan.odb TILE_PLACED_ODB=$(TILE_OUT)/3_place.odb \
	  openroad -no_init -exit -threads $(TILE_CORES) scripts/check_tile_floorplan.tcl

# Insertion and skew of the tile's clock tree at both corners, on the newest
# database from the tree on or the one named in TILE_CLOCK_STAGE.
TILE_CLOCK_STAGE ?= $(call tile_newest,4_cts 5_route 6_final)

lcor_tile-clock: $(TILE_OUT)/$(TILE_CLOCK_STAGE).odb
	TILE_CLOCK_ODB=$(ROOT)/$< \
	  $(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree

lcor_tile-early: $(TILE_OUT)/3_place.odb
	signoff run signoff/lcor_tile.toml --early $(TILE_OUT)/3_place.odb --out $(TILE_OUT)/early

lcor_tile-ci: lcor_tile-check lcor_tile-early

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

lcor_tile-image: $(TILE_OUT)/lcor_tile.png

$(eval $(call tile_stamp,image,$(TILE_FLOW)/image.py,$(TILE_OUT)/6_final.gds))

# Drawn by KLayout from the GDS, with the platform's layer properties.
$(TILE_OUT)/lcor_tile.png: $(TILE_STAMPS)/image.sum
	klayout -zz -rd gds=$(TILE_OUT)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$@ -r $(TILE_FLOW)/image.py

lcor_tile-clean:
	rm -rf $(TILE_OUT)
