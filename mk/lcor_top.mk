# ==============================================================================
# lcor_top.mk : top-level flow, checks and hand-off views
# ==============================================================================

TOP_OUT    = $(BUILD)/lcor_top
TOP_FLOW   = flow/lcor_top
TOP_CONFIG = $(TOP_FLOW)/config.mk
TOP_CTS    = $(TOP_FLOW)/cts.mk
TOP_ROUTE  = $(TOP_FLOW)/route.mk
TOP_RTL   := $(shell python3 -c 'import json, sys; top, tile = (json.load(open(name))["files"] for name in sys.argv[1:3]); \
               print(" ".join(name for name in top if name not in tile or name in sys.argv[3:]))' \
               designs/lcor_top.json designs/lcor_tile.json rtl/lcor_pkg.sv rtl/lcor_clock_gate.sv)
TOP_SDC    = $(TOP_FLOW)/lcor_top.sdc constraints/lcor_top_func.sdc constraints/lcor_top_common.sdc
TOP_CORES ?= 12

# Hardened tile views, written by the tile flow (lcor_tile-views)
TOP_TILE_VIEWS ?= $(BUILD)/lcor_tile/views
TOP_TILE_LEF    = $(TOP_TILE_VIEWS)/lcor_tile.lef
TOP_TILE_SLOW   = $(TOP_TILE_VIEWS)/lcor_tile_slow.lib
TOP_TILE_FAST   = $(TOP_TILE_VIEWS)/lcor_tile_fast.lib
TOP_TILE_GDS    = $(TOP_TILE_VIEWS)/lcor_tile.gds
TOP_TILE        = $(TOP_TILE_LEF) $(TOP_TILE_SLOW) $(TOP_TILE_FAST)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin. Synthesis maps to LVT alone, and repair
# later moves the cells of failing paths to SLVT.
TOP_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LEFS     = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(TOP_PLATFORM)/lef/fakeram7_128x64.lef \
               $(TOP_TILE_LEF)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(ROOT)/$(TOP_CONFIG) \
             WORK_HOME=$(ROOT)/$(TOP_OUT) \
             RESULTS_DIR=$(ROOT)/$(TOP_OUT) \
             LOG_DIR=$(ROOT)/$(TOP_OUT)/logs \
             REPORTS_DIR=$(ROOT)/$(TOP_OUT)/reports \
             OBJECTS_DIR=$(ROOT)/$(TOP_OUT)/objects \
             TOP_OUTLINE=$(ROOT)/$(TOP_OUT)/outline.mk \
             TOP_TILE_LEF=$(ROOT)/$(TOP_TILE_LEF) \
             TOP_TILE_SLOW=$(ROOT)/$(TOP_TILE_SLOW) \
             TOP_TILE_FAST=$(ROOT)/$(TOP_TILE_FAST) \
             TOP_TILE_GDS=$(ROOT)/$(TOP_TILE_GDS) \
             TOP_RTL='$(TOP_RTL)' \
             NUM_CORES=$(TOP_CORES)

TOP_STAMPS = $(TOP_OUT)/stamps
TOP_TOOLS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)

# Every stage after synthesis reads these, the tile's views among them. The
# clock tree and routing stages read their own settings too.
TOP_COMMON = $(TOP_CONFIG) $(TOP_SDC) $(TOP_TILE) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/units.tcl \
             $(TOP_FLOW)/floorplan_plan.tcl $(filter-out flow/lib/clock.tcl flow/lib/abstract.tcl flow/lib/fold_derates.tcl,$(sort $(wildcard flow/lib/*.tcl)))
TOP_LATER  = $(TOP_COMMON) $(TOP_CTS) $(TOP_ROUTE) flow/lib/clock.tcl $(TOP_FLOW)/clock_setup.tcl \
             $(TOP_FLOW)/fastroute.tcl

.PHONY: lcor_top lcor_top-synth lcor_top-floorplan lcor_top-place lcor_top-cts lcor_top-grt \
        lcor_top-route lcor_top-eco lcor_top-final lcor_top-views lcor_top-check lcor_top-clock lcor_top-early lcor_top-rc \
        lcor_top-image lcor_top-ci lcor_top-clean lcor_top-inputs

# The hand-off views of a full run come from the final database.
lcor_top: lcor_top-views lcor_top-image

lcor_top-synth:     $(TOP_OUT)/1_synth.odb
lcor_top-floorplan: $(TOP_OUT)/2_floorplan.odb
lcor_top-place:     $(TOP_OUT)/3_place.odb
lcor_top-cts:       $(TOP_OUT)/4_cts.odb
lcor_top-grt:       $(TOP_OUT)/5_1_grt.odb
lcor_top-route:     $(TOP_OUT)/5_route.odb
lcor_top-eco:       $(TOP_OUT)/5_eco_flavour.odb
lcor_top-final:     $(TOP_OUT)/6_final.odb

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

# A checkout gives every file a new date while build/ survives, so a stage
# depends on the checksums of its inputs rather than on their dates. Each
# stamp holds the checksums of a stage's scripts, settings, views and tools,
# and of the previous stage's database and constraints. It is rewritten, and
# so becomes newer than the stage's outputs, only when that content changes.
# The previous stage is an order-only prerequisite, so it is brought up to
# date before its database is summed.
#
# $(call top_stamp,STAGE,FILES,PREVIOUS,SETTINGS)
define top_stamp
$(TOP_STAMPS)/$(1).sum: lcor_top-inputs | $(3)
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(strip $(4))' '$(strip $(TOP_TOOLS))'; \
	   md5sum $(2) $(3) $$(wildcard $(patsubst %.odb,%.sdc,$(filter %.odb,$(3)))); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; \
	 else mv $$@.new $$@; echo "Inputs of lcor_top $(1) changed"; fi
endef

lcor_top-inputs:

$(eval $(call top_stamp,outline,$(TOP_TILE_LEF) $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan_plan.tcl))

$(eval $(call top_stamp,synth,$(TOP_RTL) designs/lcor_top.json designs/lcor_tile.json $(TOP_CONFIG) $(TOP_FLOW)/synth_keep.tcl \
         $(TOP_SDC) $(TOP_TILE) flow/lib/checks.tcl,$(TOP_OUT)/outline.mk,$(TOP_SYNTH_DONT_USE)))

$(eval $(call top_stamp,floorplan,$(TOP_COMMON) $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan.tcl \
         $(TOP_FLOW)/macro_place.tcl $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/pdn.tcl \
         $(TOP_FLOW)/pdn_check.tcl $(TOP_FLOW)/fastroute.tcl,$(TOP_OUT)/1_synth.odb,$(TOP_DONT_USE)))

$(eval $(call top_stamp,place_global,$(TOP_COMMON) $(TOP_FLOW)/strip.tcl $(TOP_FLOW)/place_check.tcl \
         $(TOP_FLOW)/scan_chains.tcl $(TOP_FLOW)/fastroute.tcl,$(TOP_OUT)/2_floorplan.odb,$(TOP_DONT_USE)))

$(eval $(call top_stamp,place,$(TOP_COMMON) $(TOP_FLOW)/detail_check.tcl $(TOP_FLOW)/fastroute.tcl, \
         $(TOP_OUT)/3_3_place_gp.odb,$(TOP_DONT_USE)))

$(eval $(call top_stamp,cts,$(TOP_LATER) $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_repair.tcl, \
         $(TOP_OUT)/3_place.odb,$(TOP_DONT_USE)))

$(eval $(call top_stamp,grt,$(TOP_LATER) $(TOP_FLOW)/grt_setup.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/grt_check.tcl, \
         $(TOP_OUT)/4_cts.odb,$(TOP_DONT_USE)))

$(eval $(call top_stamp,route,$(TOP_LATER) $(TOP_FLOW)/route_setup.tcl $(TOP_FLOW)/route_check.tcl, \
         $(TOP_OUT)/5_1_grt.odb,$(TOP_DONT_USE)))

# How round 1 of the ECO routes (eco.tcl). "reroute" takes out the wires of
# every signal net, keeps their guides, and routes the whole top again with
# obstructions on V6 along the tiles' edges (tile_edges.tcl), so that no
# net is held and the router judges every wire by all its rules. "held"
# lends the unchanged nets' wiring to the router as fixed shapes (runs
# top-eco-2 and top-route-5: 72 markers left beside it), and "full" keeps it
# as their own (run top-route-6: DRT-1231 in its third pass). The setting
# is passed on the command line, so it wins over the older TOP_ECO_ROUTE
# line of route.mk, which is summed into the stamps from the clock tree on
# and changes only with the next rebuild of those stages.
TOP_ECO_ROUTE ?= reroute

$(eval $(call top_stamp,eco,$(TOP_LATER) $(TOP_FLOW)/eco_extract.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/clock_windows.tcl $(TOP_FLOW)/eco_check.tcl $(TOP_FLOW)/eco_round.tcl $(TOP_FLOW)/eco_lib.tcl $(TOP_FLOW)/layer_rc.tcl \
         $(TOP_FLOW)/route_setup.tcl $(TOP_FLOW)/tile_edges.tcl,$(TOP_OUT)/5_route.odb,$(TOP_DONT_USE) TOP_ECO_ROUTE=$(TOP_ECO_ROUTE)))

$(eval $(call top_stamp,eco_hold,$(TOP_LATER) $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/clock_windows.tcl $(TOP_FLOW)/eco_lib.tcl $(TOP_FLOW)/layer_rc.tcl \
         $(TOP_FLOW)/route_setup.tcl,$(TOP_OUT)/5_eco.odb,$(TOP_DONT_USE)))

$(eval $(call top_stamp,eco_flavour,$(TOP_LATER) $(TOP_FLOW)/eco_flavour.tcl $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/clock_windows.tcl $(TOP_FLOW)/eco_lib.tcl $(TOP_FLOW)/layer_rc.tcl, \
         $(TOP_OUT)/5_eco_hold.odb,$(TOP_DONT_USE)))

$(eval $(call top_stamp,final,$(TOP_LATER) $(TOP_FLOW)/final_setup.tcl $(TOP_TILE_GDS), \
         $(TOP_OUT)/5_eco_flavour.odb,$(TOP_DONT_USE)))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(TOP_OUT)/outline.mk: $(TOP_STAMPS)/outline.sum
	mkdir -p $(TOP_OUT)
	TOP_LEFS='$(TOP_LEFS)' TOP_OUTLINE=$@ openroad -no_init -exit $(TOP_FLOW)/outline.tcl

# The tile broadcasts' registers are counted in the gate netlist, one for
# each column (synth_keep.tcl).
$(TOP_OUT)/1_synth.odb: $(TOP_STAMPS)/synth.sum
	rm -f $@
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	python3 scripts/check_broadcasts.py $(TOP_OUT)/1_2_yosys.v
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-1_synth

$(TOP_OUT)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan

# The strip's units are fenced for global placement, and the scan chains are
# stitched at its end.
$(TOP_OUT)/3_3_place_gp.odb: $(TOP_STAMPS)/place_global.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_OUT)/3_place.odb: $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The trunk and H-tree are built by script and the strip's branches by the
# tree builder.
$(TOP_OUT)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-4_1_cts do-4_cts

$(TOP_OUT)/5_1_grt.odb: $(TOP_STAMPS)/grt.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_1_grt

# The detailed router takes its layers from route_setup.tcl (route.mk).
$(TOP_OUT)/5_route.odb: $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage repairs the setup, hold, slew and capacitance misses left on
# the routed top and routes again only the nets that it changes, with every
# other net's wiring held (runs/top-eco-1.rst, runs/top-route-4.rst). Each
# routing round is a session of its own (eco.tcl, then eco_round.tcl), and
# a round that leaves router markers frees the nets at them for the next.
# The router's check of every net follows each round in a session of its
# own (eco_check.tcl). The round with the fewest markers is the result once
# a round mends no more of them, or after five rounds, and sign-off judges
# the markers left (reports/5_eco_markers.rpt). The stage stops with an error
# on an unrouted net.
$(TOP_OUT)/5_eco.odb: $(TOP_STAMPS)/eco.sum
	rm -f $@ $(TOP_OUT)/5_eco.sdc $(TOP_OUT)/5_eco_*.odb $(TOP_OUT)/5_eco_held_*.txt $(TOP_OUT)/reports/5_eco_check_*.txt $(TOP_OUT)/reports/5_eco_markers.rpt $(TOP_OUT)/objects/5_eco_before.spef
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_eco_0 > $(TOP_OUT)/logs/5_eco.out 2>&1 || { tail -30 $(TOP_OUT)/logs/5_eco.out; exit 1; }
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_ECO_ROUTE=$(TOP_ECO_ROUTE) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_eco_1 >> $(TOP_OUT)/logs/5_eco.out 2>&1 || { tail -30 $(TOP_OUT)/logs/5_eco.out; exit 1; }
	for round in 2 3 4 5 6; do \
	  test -f $@ && break; \
	  ECO_ROUND=$$round $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run \
	    RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_check.tcl RUN_LOG_NAME_STEM=5_eco_check_$$round \
	    >> $(TOP_OUT)/logs/5_eco.out 2>&1 || { tail -30 $(TOP_OUT)/logs/5_eco.out; exit 1; }; \
	  ECO_ROUND=$$round $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run \
	    RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_round.tcl RUN_LOG_NAME_STEM=5_eco_$$round \
	    >> $(TOP_OUT)/logs/5_eco.out 2>&1 || { tail -30 $(TOP_OUT)/logs/5_eco.out; exit 1; }; \
	done
	grep '^ECO' $(TOP_OUT)/logs/5_eco.out
	test -f $@

# Hold is repaired once more on the extraction of the ECO's result, and
# only the nets that this changes are routed, with every other net's
# wiring held (eco_hold.tcl). A round that leaves markers of the router's
# check frees the nets at them for the next, and the round with the fewest
# is the result once a round mends no more of them, or after round 4.
$(TOP_OUT)/5_eco_hold.odb: $(TOP_STAMPS)/eco_hold.sum
	rm -f $@ $(TOP_OUT)/5_eco_hold.sdc $(TOP_OUT)/5_eco_hold_*.odb $(TOP_OUT)/5_eco_hold_held_*.txt \
	  $(TOP_OUT)/reports/5_eco_hold_check_*.txt $(TOP_OUT)/objects/5_eco_hold_before.spef $(TOP_OUT)/logs/5_eco_hold.out
	for step in extract repair; do \
	  ECO_HOLD_STEP=$$step $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run \
	    RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold_$$step \
	    >> $(TOP_OUT)/logs/5_eco_hold.out 2>&1 || { tail -30 $(TOP_OUT)/logs/5_eco_hold.out; exit 1; }; \
	done
	for round in 2 3 4 5; do \
	  test -f $@ && break; \
	  for step in check round; do \
	    ECO_HOLD_STEP=$$step ECO_HOLD_ROUND=$$round $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run \
	      RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold_$${step}_$$round \
	      >> $(TOP_OUT)/logs/5_eco_hold.out 2>&1 || { tail -30 $(TOP_OUT)/logs/5_eco_hold.out; exit 1; }; \
	  done; \
	done
	grep '^ECO' $(TOP_OUT)/logs/5_eco_hold.out
	test -f $@

# The H-tree's buffers move between Vt flavours of their size on the hold
# ECO's extraction, to bring the clock windows within their limits, with
# no net routed again (eco_flavour.tcl).
$(TOP_OUT)/5_eco_flavour.odb: $(TOP_STAMPS)/eco_flavour.sum
	rm -f $@ $(TOP_OUT)/5_eco_flavour.sdc $(TOP_OUT)/objects/5_eco_flavour_before.spef $(TOP_OUT)/logs/5_eco_flavour.out
	for step in extract swap; do \
	  ECO_FLAVOUR_STEP=$$step $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run \
	    RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_flavour.tcl RUN_LOG_NAME_STEM=5_eco_flavour_$$step \
	    >> $(TOP_OUT)/logs/5_eco_flavour.out 2>&1 || { tail -30 $(TOP_OUT)/logs/5_eco_flavour.out; exit 1; }; \
	done
	grep '^ECO' $(TOP_OUT)/logs/5_eco_flavour.out
	test -f $@

# The final stage starts from the ECO's database. Density fill is off on this
# platform, so the flow's fill step would only copy 5_route.odb: the copy is
# made here from 5_eco_flavour.odb instead. The GDS is streamed by the flow's
# KLayout script from the final DEF, with the tiles' GDS merged in.
$(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds &: $(TOP_STAMPS)/final.sum
	cp $(TOP_OUT)/5_eco_flavour.odb $(TOP_OUT)/6_1_fill.odb
	cp $(TOP_OUT)/5_eco_flavour.sdc $(TOP_OUT)/6_1_fill.sdc
	cp $(TOP_OUT)/5_eco_flavour.sdc $(TOP_OUT)/6_final.sdc
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-6_report
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-gds

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own, into a folder that then
# takes the old one's place.
TOP_VIEWS        = $(TOP_OUT)/views
TOP_VIEW_CORNERS = slow fast

$(eval $(call top_stamp,views,$(TOP_LATER) $(TOP_FLOW)/views.tcl flow/lib/abstract.tcl flow/lib/fold_derates.tcl,$(TOP_OUT)/6_final.odb))

$(TOP_VIEWS)/lcor_top.lef $(TOP_VIEW_CORNERS:%=$(TOP_VIEWS)/lcor_top_%.lib) &: $(TOP_STAMPS)/views.sum
	rm -rf $(TOP_VIEWS).new
	mkdir -p $(TOP_VIEWS).new
	for corner in $(TOP_VIEW_CORNERS); do \
	  TOP_VIEW_CORNER=$$corner TOP_VIEW_ODB=$(ROOT)/$(TOP_OUT)/6_final.odb TOP_VIEW_DIR=$(ROOT)/$(TOP_VIEWS).new \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    > $(TOP_OUT)/logs/views_$$corner.log 2>&1 || { tail -20 $(TOP_OUT)/logs/views_$$corner.log; exit 1; }; \
	  grep '^Views of' $(TOP_OUT)/logs/views_$$corner.log; \
	done
	cp $(TOP_OUT)/6_final.gds $(TOP_VIEWS).new/lcor_top.gds
	cp $(TOP_OUT)/6_final.v   $(TOP_VIEWS).new/lcor_top.v
	rm -rf $(TOP_VIEWS)
	mv $(TOP_VIEWS).new $(TOP_VIEWS)

lcor_top-views: $(TOP_VIEWS)/lcor_top.lef

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

lcor_top-check: $(TOP_OUT)/3_place.odb
	TOP_PLACED_ODB=$(TOP_OUT)/3_place.odb \
	  openroad -no_init -exit -threads $(TOP_CORES) scripts/check_top_floorplan.tcl

# Clock latencies to the tiles' pins and the strip's registers at both
# corners, against the tree's targets.
TOP_CLOCK_STAGE ?= $(or $(lastword $(basename $(notdir $(wildcard \
                     $(addprefix $(TOP_OUT)/,4_cts.odb 5_route.odb 6_final.odb))))),4_cts)

lcor_top-clock: $(TOP_OUT)/$(TOP_CLOCK_STAGE).odb
	TOP_CLOCK_ODB=$(ROOT)/$< \
	  $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/report_top_clock.tcl RUN_LOG_NAME_STEM=clock_tree

# Global routing's parasitics at SS against sign-off's extraction of the
# routed top, net by net. The factors of layer_rc.tcl come from this, with
# the platform's layer values (TOP_RC_LAYERS empty); naming layer_rc.tcl
# there shows what is left after the scaling.
TOP_RC_OUT    = $(TOP_OUT)/rc
TOP_RC_LAYERS ?=

lcor_top-rc: $(TOP_OUT)/5_1_grt.odb
	mkdir -p $(TOP_RC_OUT)
	RC_GRT_ODB=$(ROOT)/$< RC_ESTIMATE_SPEF=$(ROOT)/$(TOP_RC_OUT)/estimate.spef \
	  RC_LAYER_FILE=$(if $(TOP_RC_LAYERS),$(ROOT)/$(TOP_RC_LAYERS)) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/rc_correlation.tcl RUN_LOG_NAME_STEM=rc_correlation \
	  > $(TOP_RC_OUT)/estimate.log 2>&1 || { tail -20 $(TOP_RC_OUT)/estimate.log; exit 1; }
	scripts/rc_correlation.py $(TOP_RC_OUT)/estimate.spef $(BUILD)/signoff/lcor_top/parasitics/SS.spef 10

lcor_top-early: $(TOP_OUT)/3_place.odb
	signoff run signoff/lcor_top.toml --early $(TOP_OUT)/3_place.odb -j $(TOP_CORES) \
	  -D tile_views=$(TOP_TILE_VIEWS) --out $(TOP_OUT)/early

lcor_top-ci: lcor_top-check lcor_top-early

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The picture is drawn from the newest database.
TOP_IMAGE_STAGE ?= $(or $(lastword $(basename $(notdir $(wildcard \
                     $(addprefix $(TOP_OUT)/,3_place.odb 4_cts.odb 6_final.odb))))),3_place)

lcor_top-image: $(TOP_OUT)/lcor_top.png

$(TOP_OUT)/lcor_top.png: $(TOP_OUT)/$(TOP_IMAGE_STAGE).odb $(TOP_FLOW)/image.tcl
	TOP_IMAGE_ODB=$(ROOT)/$(TOP_OUT)/$(TOP_IMAGE_STAGE).odb TOP_IMAGE=$(ROOT)/$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui $(TOP_FLOW)/image.tcl \
	  > $(TOP_OUT)/logs/image.log 2>&1

lcor_top-clean:
	rm -rf $(TOP_OUT)
