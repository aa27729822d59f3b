# ==============================================================================
# handoff.mk : hand-off views of both levels and their checks
# ==============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_DIR      = $(abspath $(HANDOFF))
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CHECKS   = $(HANDOFF_DIR)/checks

# Routed databases and views of the sign-off build
HANDOFF_TILE_RUN   ?= $(TILE_OUT)
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_TOP_RUN    ?= $(TOP_OUT)
HANDOFF_TOP_VIEWS  ?= $(TOP_VIEWS)

# Flat timing that the top's models are held to, from the sign-off runs
HANDOFF_FLAT_TOP_NETLIST  ?= $(FLAT_TOP_NETLIST)
HANDOFF_FLAT_TOP_SPEF_SS  ?= $(FLAT_TOP_SPEF_SS)
HANDOFF_FLAT_TOP_SPEF_FF  ?= $(FLAT_TOP_SPEF_FF)
HANDOFF_FLAT_TILE_NETLIST ?= $(FLAT_TILE_NETLIST)
HANDOFF_FLAT_TILE_SPEF_SS ?= $(FLAT_TILE_SPEF_SS)
HANDOFF_FLAT_TILE_SPEF_FF ?= $(FLAT_TILE_SPEF_FF)

# Largest difference between a model's port figure and flat timing, in ps
HANDOFF_MODEL_TOLERANCE ?= 10

HANDOFF_TILE_DIR = $(HANDOFF_DIR)/lcor_tile
HANDOFF_TOP_DIR  = $(HANDOFF_DIR)/lcor_top
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift

HANDOFF_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(ROOT)/$(TILE_CONFIG) \
                      WORK_HOME=$(HANDOFF_WORK)/lcor_tile \
                      RESULTS_DIR=$(HANDOFF_WORK)/lcor_tile \
                      LOG_DIR=$(HANDOFF_WORK)/lcor_tile/logs \
                      REPORTS_DIR=$(HANDOFF_WORK)/lcor_tile/reports \
                      OBJECTS_DIR=$(HANDOFF_WORK)/lcor_tile/objects \
                      NUM_CORES=$(HANDOFF_THREADS) \
                      DONT_USE_CELLS='$(TILE_DONT_USE)'

# The top reads the tile's views from the hand-off folder, so that the
# read-back check below runs the top's own flow on exactly those files.
#
# $(call handoff_top_orfs,WORK,OUTLINE)
handoff_top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(ROOT)/$(TOP_CONFIG) \
                     WORK_HOME=$(1) RESULTS_DIR=$(1) LOG_DIR=$(1)/logs \
                     REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects \
                     TOP_OUTLINE=$(or $(2),$(abspath $(HANDOFF_TOP_RUN))/outline.mk) \
                     TOP_TILE_LEF=$(HANDOFF_TILE_DIR)/lcor_tile.lef \
                     TOP_TILE_SLOW=$(HANDOFF_TILE_DIR)/lcor_tile_slow.lib \
                     TOP_TILE_FAST=$(HANDOFF_TILE_DIR)/lcor_tile_fast.lib \
                     TOP_TILE_GDS=$(HANDOFF_TILE_DIR)/lcor_tile.gds \
                     TOP_RTL='$(TOP_RTL)' \
                     NUM_CORES=$(HANDOFF_THREADS) \
                     DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: handoff-views handoff-early-views handoff-check handoff-readback handoff-gds-check \
        handoff-sdc-check handoff-model-check handoff-tile-model-check

# Every check runs even when an earlier one fails, so that a run lists
# every miss.
HANDOFF_CHECK_STEPS = handoff-readback handoff-gds-check handoff-sdc-check handoff-model-check \
                      handoff-tile-model-check

handoff-check:
	@status=0; \
	for step in $(HANDOFF_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Files of the flow's views are copied as they are. The kit has one set of
# extraction rules, so the SPEF of a level is the same extraction at every
# corner, written once for each.
HANDOFF_TILE_COPIED = lcor_tile.gds lcor_tile.lef lcor_tile.v \
                      $(HANDOFF_CORNERS:%=lcor_tile_%.lib)
HANDOFF_TOP_COPIED  = lcor_top.gds lcor_top.lef lcor_top.v lcor_top_slow.lib lcor_top_fast.lib \
                      lcor_top_slow.spef lcor_top_fast.spef

handoff-views:
	rm -rf $(HANDOFF_TILE_DIR) $(HANDOFF_TOP_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_TILE_DIR) $(HANDOFF_TOP_DIR) $(HANDOFF_WORK)/logs
	grep -qx 6_final $(HANDOFF_TILE_VIEWS)/stage.txt || \
	  { echo "handoff: the tile's views are not from its final database"; exit 1; }
	cp $(addprefix $(HANDOFF_TILE_VIEWS)/,$(HANDOFF_TILE_COPIED)) $(HANDOFF_TILE_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TILE_VIEWS)/lcor_tile.spef $(HANDOFF_TILE_DIR)/lcor_tile_$$corner.spef || exit 1; \
	done
	cp $(addprefix $(HANDOFF_TOP_VIEWS)/,$(HANDOFF_TOP_COPIED)) $(HANDOFF_TOP_DIR)
	cp $(HANDOFF_TILE_VIEWS)/lcor_tile.v $(HANDOFF_TOP_DIR)
	@echo "Typical leakage and top model"
	HANDOFF_LEVEL=lcor_tile HANDOFF_ODB=$(abspath $(HANDOFF_TILE_RUN))/6_final.odb HANDOFF_DIR=$(HANDOFF_TILE_DIR) \
	  $(HANDOFF_TILE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/handoff_typical.tcl RUN_LOG_NAME_STEM=typical \
	  > $(HANDOFF_WORK)/logs/lcor_tile_typical.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/lcor_tile_typical.log; exit 1; }
	HANDOFF_LEVEL=lcor_top HANDOFF_ODB=$(abspath $(HANDOFF_TOP_RUN))/6_final.odb HANDOFF_DIR=$(HANDOFF_TOP_DIR) \
	  HANDOFF_TILE_TYPICAL=$(HANDOFF_TILE_DIR)/lcor_tile_typical.lib \
	  $(call handoff_top_orfs,$(HANDOFF_WORK)/lcor_top) run RUN_SCRIPT=$(ROOT)/scripts/handoff_typical.tcl \
	  RUN_LOG_NAME_STEM=typical > $(HANDOFF_WORK)/logs/lcor_top_typical.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/logs/lcor_top_typical.log; exit 1; }
	grep -h '^Leakage of' $(HANDOFF_WORK)/logs/lcor_*_typical.log
	@echo "Constraints by mode"
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_ODB=$(abspath $(HANDOFF_TILE_RUN))/6_final.odb HANDOFF_SPEF=$(HANDOFF_TILE_DIR)/lcor_tile_slow.spef \
	    HANDOFF_MODE_SDC=constraints/lcor_tile_$$mode.sdc HANDOFF_OUT_SDC=$(HANDOFF_TILE_DIR)/lcor_tile_$$mode.sdc \
	    $(HANDOFF_TILE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    > $(HANDOFF_WORK)/logs/lcor_tile_sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/lcor_tile_sdc_$$mode.log; exit 1; }; \
	  HANDOFF_ODB=$(abspath $(HANDOFF_TOP_RUN))/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/lcor_top_slow.spef \
	    HANDOFF_MODE_SDC=constraints/lcor_top_$$mode.sdc HANDOFF_OUT_SDC=$(HANDOFF_TOP_DIR)/lcor_top_$$mode.sdc \
	    $(call handoff_top_orfs,$(HANDOFF_WORK)/lcor_top) run RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_$$mode > $(HANDOFF_WORK)/logs/lcor_top_sdc_$$mode.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/logs/lcor_top_sdc_$$mode.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-early-views
	python3 scripts/handoff_notes.py --folder $(HANDOFF_DIR) --commit $$(git describe --always --dirty) \
	  --tile-stage $$(cat $(HANDOFF_TILE_VIEWS)/stage.txt)

# ------------------------------------------------------------------------------
# Early timing models
# ------------------------------------------------------------------------------

# write_timing_model gives each output the arc of its latest path, so each
# level also gets an early model at SS and FF, with every clock-to-output
# arc taken from the earliest path. The SoC reads it as the min library and
# the late model as the max library.
HANDOFF_EARLY_CORNERS = slow fast

handoff-early-views:
	mkdir -p $(HANDOFF_WORK)/logs
	for corner in $(HANDOFF_EARLY_CORNERS); do \
	  HANDOFF_LEVEL=lcor_tile HANDOFF_CORNER=$$corner HANDOFF_ODB=$(abspath $(HANDOFF_TILE_RUN))/6_final.odb \
	    HANDOFF_DIR=$(HANDOFF_TILE_DIR) HANDOFF_SESSION_DIR=$(HANDOFF_WORK)/lcor_tile/early_$$corner \
	    $(HANDOFF_TILE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/handoff_early.tcl RUN_LOG_NAME_STEM=early_$$corner \
	    > $(HANDOFF_WORK)/logs/lcor_tile_early_$$corner.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/logs/lcor_tile_early_$$corner.log; exit 1; }; \
	  HANDOFF_LEVEL=lcor_top HANDOFF_CORNER=$$corner HANDOFF_ODB=$(abspath $(HANDOFF_TOP_RUN))/6_final.odb \
	    HANDOFF_DIR=$(HANDOFF_TOP_DIR) HANDOFF_SESSION_DIR=$(HANDOFF_WORK)/lcor_top/early_$$corner \
	    HANDOFF_TILE_EARLY=$(HANDOFF_TILE_DIR)/lcor_tile_$${corner}_early.lib \
	    $(call handoff_top_orfs,$(HANDOFF_WORK)/lcor_top) run RUN_SCRIPT=$(ROOT)/scripts/handoff_early.tcl \
	    RUN_LOG_NAME_STEM=early_$$corner > $(HANDOFF_WORK)/logs/lcor_top_early_$$corner.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/logs/lcor_top_early_$$corner.log; exit 1; }; \
	done
	grep -h '^Early model of' $(HANDOFF_WORK)/logs/lcor_*_early_*.log

# ------------------------------------------------------------------------------
# Constraints check
# ------------------------------------------------------------------------------

handoff_view_corner_SS = slow
handoff_view_corner_FF = fast

# Each mode's SDC of each level is read alone by OpenSTA at both corners.
#
# $(call handoff_sdc_session,LEVEL,MODE,CORNER,NETLISTS,LIBRARIES)
define handoff_sdc_session
HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc HANDOFF_DESIGN=$(1) HANDOFF_NETLISTS='$(4)' \
  HANDOFF_LIBRARIES='$(5)' sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl \
  > $(HANDOFF_CHECKS)/sdc_$(1)_$(2)_$(3).log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|  )' $(HANDOFF_CHECKS)/sdc_$(1)_$(2)_$(3).log | sed 's/^/$(3): /';
endef

handoff-sdc-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF, \
	  $(call handoff_sdc_session,lcor_tile,$(mode),$(corner),$(HANDOFF_TILE_DIR)/lcor_tile.v, \
	    $(call flat_libraries,$(corner))) \
	  $(call handoff_sdc_session,lcor_top,$(mode),$(corner),$(HANDOFF_TOP_DIR)/lcor_top.v, \
	    $(call flat_libraries,$(corner)) $(HANDOFF_TILE_DIR)/lcor_tile_$(handoff_view_corner_$(corner)).lib))) \
	exit $$status

# ------------------------------------------------------------------------------
# Timing model check
# ------------------------------------------------------------------------------

# Each level's late and early models at SS and FF against flat timing of
# the signed-off netlists, port by port, and a table of the differences by
# interface. The tile is timed alone, on its own netlist and SPEF.
#
# $(call handoff_flat_session,CORNER)
define handoff_flat_session
HANDOFF_SIDE=flat HANDOFF_DESIGN=lcor_top HANDOFF_LIBRARIES='$(call flat_libraries,$(1))' \
  HANDOFF_NETLIST='$(HANDOFF_FLAT_TILE_NETLIST) $(HANDOFF_FLAT_TOP_NETLIST)' \
  HANDOFF_SPEF=$(HANDOFF_FLAT_TOP_SPEF_$(1)) HANDOFF_BLOCK=lcor_tile HANDOFF_BLOCK_SPEF=$(HANDOFF_FLAT_TILE_SPEF_$(1)) \
  HANDOFF_OUT=$(HANDOFF_CHECKS)/model_flat_$(1).tsv \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_model_check.tcl \
  > $(HANDOFF_CHECKS)/model_flat_$(1).log 2>&1 || { tail -5 $(HANDOFF_CHECKS)/model_flat_$(1).log; exit 1; }
endef

# $(call handoff_model_session,CORNER,LATE MODEL,EARLY MODEL,OUT[,LEVEL])
define handoff_model_session
HANDOFF_SIDE=model HANDOFF_DESIGN=$(or $(5),lcor_top) HANDOFF_LIBRARIES='$(call flat_libraries,$(1))' \
  HANDOFF_MODEL_LATE=$(2) HANDOFF_MODEL_EARLY=$(3) \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(or $(5),lcor_top)/$(or $(5),lcor_top).v HANDOFF_OUT=$(4) \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_model_check.tcl \
  > $(basename $(4)).log 2>&1 || { tail -5 $(basename $(4)).log; exit 1; }
endef

HANDOFF_TOP_MODEL = $(HANDOFF_TOP_DIR)/lcor_top

handoff-model-check:
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_flat_session,SS)
	$(call handoff_flat_session,FF)
	$(call handoff_model_session,SS,$(HANDOFF_TOP_MODEL)_slow.lib,$(HANDOFF_TOP_MODEL)_slow_early.lib,$(HANDOFF_CHECKS)/model_lib_SS.tsv)
	$(call handoff_model_session,FF,$(HANDOFF_TOP_MODEL)_fast.lib,$(HANDOFF_TOP_MODEL)_fast_early.lib,$(HANDOFF_CHECKS)/model_lib_FF.tsv)
	python3 scripts/handoff_model_table.py --tolerance $(HANDOFF_MODEL_TOLERANCE) \
	  --out $(HANDOFF_CHECKS)/model_table.rst \
	  SS $(HANDOFF_CHECKS)/model_flat_SS.tsv $(HANDOFF_CHECKS)/model_lib_SS.tsv \
	  FF $(HANDOFF_CHECKS)/model_flat_FF.tsv $(HANDOFF_CHECKS)/model_lib_FF.tsv

# $(call handoff_tile_flat_session,CORNER)
define handoff_tile_flat_session
HANDOFF_SIDE=flat HANDOFF_DESIGN=lcor_tile HANDOFF_LIBRARIES='$(call flat_libraries,$(1))' \
  HANDOFF_NETLIST=$(HANDOFF_FLAT_TILE_NETLIST) HANDOFF_SPEF=$(HANDOFF_FLAT_TILE_SPEF_$(1)) \
  HANDOFF_OUT=$(HANDOFF_CHECKS)/tile_flat_$(1).tsv \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_model_check.tcl \
  > $(HANDOFF_CHECKS)/tile_flat_$(1).log 2>&1 || { tail -5 $(HANDOFF_CHECKS)/tile_flat_$(1).log; exit 1; }
endef

HANDOFF_TILE_MODEL = $(HANDOFF_TILE_DIR)/lcor_tile

handoff-tile-model-check:
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_tile_flat_session,SS)
	$(call handoff_tile_flat_session,FF)
	$(call handoff_model_session,SS,$(HANDOFF_TILE_MODEL)_slow.lib,$(HANDOFF_TILE_MODEL)_slow_early.lib,$(HANDOFF_CHECKS)/tile_lib_SS.tsv,lcor_tile)
	$(call handoff_model_session,FF,$(HANDOFF_TILE_MODEL)_fast.lib,$(HANDOFF_TILE_MODEL)_fast_early.lib,$(HANDOFF_CHECKS)/tile_lib_FF.tsv,lcor_tile)
	python3 scripts/handoff_model_table.py --level lcor_tile --tolerance $(HANDOFF_MODEL_TOLERANCE) \
	  --out $(HANDOFF_CHECKS)/tile_model_table.rst \
	  SS $(HANDOFF_CHECKS)/tile_flat_SS.tsv $(HANDOFF_CHECKS)/tile_lib_SS.tsv \
	  FF $(HANDOFF_CHECKS)/tile_flat_FF.tsv $(HANDOFF_CHECKS)/tile_lib_FF.tsv

# ------------------------------------------------------------------------------
# Tile views read back into the top
# ------------------------------------------------------------------------------

# The top's outline is computed again from the hand-off abstract, and the
# top's floorplan, macro placement and grid are run on its synthesized
# netlist with that abstract, so that the grid check sees the tile's supply
# pins joined. The abstract is then held to the tile and to the pins that
# the routed top was wired to.
HANDOFF_READBACK = $(HANDOFF_WORK)/readback
HANDOFF_TOP_LEFS = $(filter-out $(TOP_TILE_LEF),$(TOP_LEFS)) $(HANDOFF_TILE_DIR)/lcor_tile.lef

handoff-readback:
	rm -rf $(HANDOFF_READBACK)
	mkdir -p $(HANDOFF_READBACK)/logs $(HANDOFF_CHECKS)
	cp $(HANDOFF_TOP_RUN)/1_2_yosys.v $(HANDOFF_TOP_RUN)/1_2_yosys.sdc $(HANDOFF_READBACK)
	TOP_LEFS='$(HANDOFF_TOP_LEFS)' TOP_OUTLINE=$(HANDOFF_READBACK)/outline.mk \
	  openroad -no_init -exit -threads $(HANDOFF_THREADS) $(TOP_FLOW)/outline.tcl > $(HANDOFF_CHECKS)/readback.log 2>&1
	cmp $(HANDOFF_READBACK)/outline.mk $(HANDOFF_TOP_RUN)/outline.mk || \
	  { echo "FAIL the abstract gives the top another outline"; exit 1; }
	$(call handoff_top_orfs,$(HANDOFF_READBACK),$(HANDOFF_READBACK)/outline.mk) do-1_synth do-floorplan \
	  >> $(HANDOFF_CHECKS)/readback.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/readback.log; exit 1; }
	HANDOFF_FLOORPLAN_ODB=$(HANDOFF_READBACK)/2_floorplan.odb HANDOFF_ROUTED_ODB=$(HANDOFF_TOP_RUN)/6_final.odb \
	  HANDOFF_TILE_ODB=$(HANDOFF_TILE_RUN)/6_final.odb HANDOFF_TILE_LEF=$(HANDOFF_TILE_DIR)/lcor_tile.lef \
	  openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_readback.tcl > $(HANDOFF_CHECKS)/readback_pins.log 2>&1; \
	  status=$$?; grep -v '^\[' $(HANDOFF_CHECKS)/readback_pins.log | tail -20; exit $$status

# ------------------------------------------------------------------------------
# GDS check
# ------------------------------------------------------------------------------

handoff-gds-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@$(PYTHON_EXE) scripts/handoff_gds_check.py \
	  --tile-gds $(HANDOFF_TILE_DIR)/lcor_tile.gds --tile-lef $(HANDOFF_TILE_DIR)/lcor_tile.lef \
	  --top-gds $(HANDOFF_TOP_DIR)/lcor_top.gds --top-lef $(HANDOFF_TOP_DIR)/lcor_top.lef \
	  > $(HANDOFF_CHECKS)/gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECKS)/gds.log; exit $$status

# ------------------------------------------------------------------------------
# Faulty views
# ------------------------------------------------------------------------------

# Each check is run once on a faulty copy of its view and must fail: an SDC
# that names a port the top does not have, the committed mode SDC that
# still sources the installed script, a tile abstract with a signal pin
# moved by 0.5 um, a tile GDS with one shape taken out, a slow model with
# one setup arc 20 ps longer, and an early slow model that is the late one
# under another library name. The two models are held to the flat timing of
# the last run of handoff-model-check. The slower arc must show a miss that
# the unchanged model does not.
HANDOFF_FAULTS = $(HANDOFF_DIR)/faults

# $(call handoff_expect_failure,NAME,COMMAND)
define handoff_expect_failure
if $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
  echo "$(1): passed, so the check missed it"; exit 1; \
fi; \
echo "$(1): $$(grep -B2 '^FAIL' $(HANDOFF_FAULTS)/$(1).log | tail -3 | tr -s ' \n' ' ')"
endef

# $(call handoff_faulty_copy,NAME,LEVEL,FILE)
define handoff_faulty_copy
mkdir -p $(HANDOFF_FAULTS)/$(1)/lcor_tile $(HANDOFF_FAULTS)/$(1)/lcor_top; \
for level in lcor_tile lcor_top; do \
  ln -sf $(HANDOFF_DIR)/$$level/* $(HANDOFF_FAULTS)/$(1)/$$level/ || exit 1; \
done; \
rm $(HANDOFF_FAULTS)/$(1)/$(2)/$(3); \
$(PYTHON_EXE) scripts/handoff_fault.py $(1) $(HANDOFF_DIR)/$(2)/$(3) $(HANDOFF_FAULTS)/$(1)/$(2)/$(3)
endef

handoff-faults:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff_fault.py unmatched-port $(HANDOFF_TOP_DIR)/lcor_top_func.sdc $(HANDOFF_FAULTS)/unmatched-port.sdc
	@$(call handoff_expect_failure,unmatched-port,HANDOFF_SDC=$(HANDOFF_FAULTS)/unmatched-port.sdc \
	  HANDOFF_DESIGN=lcor_top HANDOFF_NETLISTS=$(HANDOFF_TOP_DIR)/lcor_top.v \
	  HANDOFF_LIBRARIES='$(call flat_libraries,SS) $(HANDOFF_TILE_DIR)/lcor_tile_slow.lib' \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl)
	@$(call handoff_expect_failure,installed-script,HANDOFF_SDC=constraints/lcor_top_func.sdc \
	  HANDOFF_DESIGN=lcor_top HANDOFF_NETLISTS=$(HANDOFF_TOP_DIR)/lcor_top.v \
	  HANDOFF_LIBRARIES='$(call flat_libraries,SS) $(HANDOFF_TILE_DIR)/lcor_tile_slow.lib' \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl)
	$(call handoff_faulty_copy,moved-pin,lcor_tile,lcor_tile.lef)
	@$(call handoff_expect_failure,moved-pin,$(MAKE) --no-print-directory handoff-readback \
	  HANDOFF=$(HANDOFF_FAULTS)/moved-pin)
	$(call handoff_faulty_copy,removed-shape,lcor_tile,lcor_tile.gds)
	@$(call handoff_expect_failure,removed-shape,$(MAKE) --no-print-directory handoff-gds-check \
	  HANDOFF=$(HANDOFF_FAULTS)/removed-shape)
	$(call handoff_faulty_copy,slower-arc,lcor_top,lcor_top_slow.lib)
	@$(call handoff_model_session,SS,$(HANDOFF_FAULTS)/slower-arc/lcor_top/lcor_top_slow.lib,$(HANDOFF_TOP_MODEL)_slow_early.lib,$(HANDOFF_FAULTS)/slower-arc/model_lib_SS.tsv)
	@for model in unchanged slower-arc; do \
	  lib=$(HANDOFF_FAULTS)/slower-arc/model_lib_SS.tsv; \
	  [ $$model = unchanged ] && lib=$(HANDOFF_CHECKS)/model_lib_SS.tsv; \
	  python3 scripts/handoff_model_table.py --tolerance $(HANDOFF_MODEL_TOLERANCE) \
	    --out $(HANDOFF_FAULTS)/slower-arc/$$model.rst SS $(HANDOFF_CHECKS)/model_flat_SS.tsv $$lib \
	    > $(HANDOFF_FAULTS)/slower-arc/$$model.log 2>&1; \
	done; \
	missed=$$(grep -vxF -f $(HANDOFF_FAULTS)/slower-arc/unchanged.log $(HANDOFF_FAULTS)/slower-arc/slower-arc.log | \
	          grep 'differs by'); \
	if [ -z "$$missed" ]; then echo "slower-arc: no new miss, so the check missed it"; exit 1; fi; \
	echo "slower-arc: $$missed"
	mkdir -p $(HANDOFF_FAULTS)/late-as-early
	sed '1s/^library (lcor_top_slow)/library (lcor_top_slow_early)/' $(HANDOFF_TOP_MODEL)_slow.lib \
	  > $(HANDOFF_FAULTS)/late-as-early/lcor_top_slow_early.lib
	@$(call handoff_model_session,SS,$(HANDOFF_TOP_MODEL)_slow.lib,$(HANDOFF_FAULTS)/late-as-early/lcor_top_slow_early.lib,$(HANDOFF_FAULTS)/late-as-early/model_lib_SS.tsv)
	@$(call handoff_expect_failure,late-as-early,python3 scripts/handoff_model_table.py \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --out $(HANDOFF_FAULTS)/late-as-early/table.rst \
	  SS $(HANDOFF_CHECKS)/model_flat_SS.tsv $(HANDOFF_FAULTS)/late-as-early/model_lib_SS.tsv)
