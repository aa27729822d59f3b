# ==============================================================================
# flat.mk : flat timing across the top and its tiles
# ==============================================================================

FLAT_OUT     ?= $(BUILD)/flat
FLAT_THREADS ?= 3

# FLAT_LIMITS may tighten a limit for one run, as in
# FLAT_LIMITS='tile_skew 20', and FLAT_PATH_COUNT sets the paths listed.

# Signed-off layouts of both levels
FLAT_TOP_RUN       ?= $(BUILD)/signoff/lcor_top
FLAT_TILE_RUN      ?= $(BUILD)/signoff/lcor_tile
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF_SS   ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FF   ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_TILE_NETLIST  ?= $(FLAT_TILE_RUN)/layout/final.v
FLAT_TILE_SPEF_SS  ?= $(FLAT_TILE_RUN)/parasitics/SS.spef
FLAT_TILE_SPEF_FF  ?= $(FLAT_TILE_RUN)/parasitics/FF.spef
# The constraints as sign-off resolved them for each mode and corner, in ns,
# so that the port budgets count from sign-off's own reference register
FLAT_SDC_UNITS     ?= ns
flat_sdc            = $(FLAT_TOP_RUN)/timing/$(1)/$(2)/effective.sdc

# Set to 1 where the top SPEF is an estimate, which no verdict may pass on
FLAT_TOP_SPEF_ESTIMATED ?= 0

# Standard cells in both flavours at each corner, and the SRAM's only view
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SRAM = $(FLAT_NLDM)/fakeram7_128x64.lib
flat_libraries = $(foreach flavour,LVT SLVT, \
                   $(FLAT_NLDM)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
                   $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
                   $(FLAT_NLDM)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
                   $(FLAT_NLDM)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
                   $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
                 $(FLAT_SRAM)
FLAT_LIBRARIES_SS = $(call flat_libraries,SS)
FLAT_LIBRARIES_FF = $(call flat_libraries,FF)

FLAT_MODES   = func shift
FLAT_CORNERS = SS FF

.PHONY: flat-timing flat-timing-sessions flat-timing-dev

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One OpenSTA session for each mode and corner. A session that fails leaves
# its verdicts and exit status for the summary, which judges all of them.
#
# $(call flat_session,MODE,CORNER)
define flat_session
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2):
	@rm -rf $(FLAT_OUT)/$(1)/$(2)
	@mkdir -p $(FLAT_OUT)/$(1)/$(2)
	@echo "Flat timing $(1) $(2), log in $(FLAT_OUT)/$(1)/$(2)/flat_timing.log"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SESSION_DIR=$(FLAT_OUT)/$(1)/$(2) \
	  FLAT_SDC=$(or $(FLAT_SDC_$(1)),$(call flat_sdc,$(1),$(2))) FLAT_SDC_UNITS=$(if $(FLAT_SDC_$(1)),ps,$(FLAT_SDC_UNITS)) \
	  FLAT_LIBRARIES='$(FLAT_LIBRARIES_$(2))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	  FLAT_TOP_SPEF_ESTIMATED=$(FLAT_TOP_SPEF_ESTIMATED) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT_OUT)/$(1)/$(2)/flat_timing.log 2>&1; \
	  echo $$$$? > $(FLAT_OUT)/$(1)/$(2)/status; \
	  grep -E '^(PASS|MET|FAIL|SESSION|DEVELOPMENT)' $(FLAT_OUT)/$(1)/$(2)/flat_timing.log || true
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing-sessions: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# The sessions run one after the other, each on FLAT_THREADS threads.
flat-timing:
	@$(MAKE) --no-print-directory -j 1 flat-timing-sessions
	@tclsh scripts/flat_timing_summary.tcl $(FLAT_OUT)

# ------------------------------------------------------------------------------
# Development run before the top is signed off
# ------------------------------------------------------------------------------

# The top's netlist is written from a database of the flow, and its
# parasitics are estimated from placement, so that no verdict can pass.
FLAT_DEV_ODB ?= $(BUILD)/lcor_top/4_cts.odb
FLAT_DEV_OUT  = $(BUILD)/flat/dev

flat-timing-dev:
	@mkdir -p $(FLAT_DEV_OUT)
	@echo "Top netlist and estimated parasitics from $(FLAT_DEV_ODB)"
	@FLAT_SOURCE_ODB=$(FLAT_DEV_ODB) FLAT_NETLIST=$(FLAT_DEV_OUT)/lcor_top.v \
	  FLAT_ESTIMATE_SPEF=$(FLAT_DEV_OUT)/lcor_top_estimate.spef \
	  FLAT_LIBRARIES='$(FLAT_LIBRARIES_SS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing_netlist.tcl \
	  > $(FLAT_DEV_OUT)/netlist.log 2>&1 || { tail -20 $(FLAT_DEV_OUT)/netlist.log; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_DEV_OUT) \
	  FLAT_SDC_func=constraints/lcor_top_func.sdc FLAT_SDC_shift=constraints/lcor_top_shift.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_DEV_OUT)/lcor_top.v \
	  FLAT_TOP_SPEF_SS=$(FLAT_DEV_OUT)/lcor_top_estimate.spef \
	  FLAT_TOP_SPEF_FF=$(FLAT_DEV_OUT)/lcor_top_estimate.spef \
	  FLAT_TOP_SPEF_ESTIMATED=1
