# ==============================================================================
# scan.mk : scan chain trace and shift simulation
# ==============================================================================

SCAN_OUT          = $(BUILD)/scan
SCAN_TILE_NETLIST ?= $(BUILD)/lcor_tile/views/lcor_tile.v
SCAN_TOP_NETLIST  ?= $(BUILD)/lcor_top/6_final.v
SCAN_THREADS      ?= 3
SCAN_TILE_LIMIT   ?= 600
SCAN_TOP_LIMIT    ?= 5400

.PHONY: scan scan-tile scan-top scan-netlist scan-faults

scan: scan-tile scan-top

scan-tile:
	python3 scripts/scan_shift.py --tile $(SCAN_TILE_NETLIST) --out $(SCAN_OUT)/tile \
	  --patterns 3 --threads $(SCAN_THREADS) --time-limit $(SCAN_TILE_LIMIT)

scan-top:
	python3 scripts/scan_shift.py --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) --out $(SCAN_OUT)/top \
	  --patterns 2 --threads $(SCAN_THREADS) --time-limit $(SCAN_TOP_LIMIT)

# ------------------------------------------------------------------------------
# Top netlist from a database
# ------------------------------------------------------------------------------

# Until the top is routed, its netlist is written from the newest database,
# for example with SCAN_TOP_ODB=$(BUILD)/lcor_top/4_cts.odb, and the run is
# given SCAN_TOP_NETLIST=$(SCAN_OUT)/lcor_top.v.
SCAN_TOP_ODB      ?= $(BUILD)/lcor_top/4_cts.odb
SCAN_TILE_LEF     ?= $(dir $(SCAN_TILE_NETLIST))lcor_tile.lef

scan-netlist:
	mkdir -p $(SCAN_OUT)
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_TILE_LEF=$(SCAN_TILE_LEF) SCAN_NETLIST=$(SCAN_OUT)/lcor_top.v \
	  openroad -no_init -exit -threads 1 scripts/scan_netlist.tcl

# ------------------------------------------------------------------------------
# Faulty tiles
# ------------------------------------------------------------------------------

# Each faulty copy of the tile netlist must fail the tile run.
SCAN_FAULTS = scan-enable-register scan-enable-tied broken-chain unreadable-line

scan-faults:
	mkdir -p $(SCAN_OUT)/faults
	for fault in $(SCAN_FAULTS); do \
	  python3 scripts/scan_mutant.py $$fault $(SCAN_TILE_NETLIST) $(SCAN_OUT)/faults/$$fault.v || exit 1; \
	  if python3 scripts/scan_shift.py --tile $(SCAN_OUT)/faults/$$fault.v --out $(SCAN_OUT)/faults/$$fault \
	       --patterns 1 --threads $(SCAN_THREADS) --time-limit $(SCAN_TILE_LIMIT) \
	       > $(SCAN_OUT)/faults/$$fault.log 2>&1; then \
	    echo "$$fault: passed, so the check missed it"; exit 1; \
	  fi; \
	  echo "$$fault: $$(tail -n 1 $(SCAN_OUT)/faults/$$fault.log)"; \
	done
