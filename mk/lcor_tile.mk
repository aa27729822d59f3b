# =============================================================================
# lcor_tile.mk : tile flow targets through placement
# =============================================================================

TILE_OUT    = $(BUILD)/lcor_tile
TILE_FLOW   = flow/lcor_tile
TILE_CONFIG = $(TILE_FLOW)/config.mk
TILE_LIB    = $(wildcard flow/lib/*.tcl)
TILE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lcor_tile.json"))["files"]))')
TILE_SDC    = $(TILE_FLOW)/lcor_tile.sdc constraints/lcor_tile_common.sdc
TILE_CORES  = 4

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
              NUM_CORES=$(TILE_CORES)

.PHONY: lcor_tile-synth lcor_tile-floorplan lcor_tile-place lcor_tile-repair \
        lcor_tile-check lcor_tile-early lcor_tile-ci lcor_tile-clean

lcor_tile-synth:     $(TILE_OUT)/1_synth.odb
lcor_tile-floorplan: $(TILE_OUT)/2_floorplan.odb
lcor_tile-place:     $(TILE_OUT)/3_place.odb
lcor_tile-repair:    $(TILE_OUT)/3_6_place_repair_timing.odb

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each stage depends on its own scripts, so make restarts from the stage that
# changed. ORFS's do- targets run a step without its own dependency checks.
$(TILE_OUT)/1_synth.odb: $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG) flow/lib/checks.tcl
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	TILE_ODB=$@ openroad -no_init -exit -threads $(TILE_CORES) \
	  scripts/report_tile_cells.tcl > $(TILE_OUT)/reports/synth_cells.txt
	cat $(TILE_OUT)/reports/synth_cells.txt

$(TILE_OUT)/2_floorplan.odb: $(TILE_OUT)/1_synth.odb $(TILE_LIB) \
                             $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/floorplan_size.tcl \
                             $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/scan.tcl \
                             $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/pdn_check.tcl
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan

$(TILE_OUT)/3_3_place_gp.odb: $(TILE_OUT)/2_floorplan.odb $(TILE_FLOW)/place_global.tcl
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_OUT)/3_place.odb: $(TILE_OUT)/3_3_place_gp.odb $(TILE_FLOW)/place_detail.tcl
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_OUT)/3_6_place_repair_timing.odb: $(TILE_OUT)/3_place.odb $(TILE_FLOW)/place_repair.tcl
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-3_6_place_repair_timing

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

lcor_tile-check: $(TILE_OUT)/3_place.odb
	TILE_FLOORPLAN_ODB=$(TILE_OUT)/2_floorplan.odb TILE_PLACED_ODB=$(TILE_OUT)/3_place.odb \
	  openroad -no_init -exit -threads $(TILE_CORES) scripts/check_tile_floorplan.tcl

lcor_tile-early: $(TILE_OUT)/3_place.odb
	signoff run signoff/lcor_tile.toml --early $(TILE_OUT)/3_place.odb --out $(TILE_OUT)/early

lcor_tile-ci: lcor_tile-check lcor_tile-early

lcor_tile-clean:
	rm -rf $(TILE_OUT)
