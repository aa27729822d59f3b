# ==============================================================================
# checks.mk : project checks run outside signoff
# ==============================================================================

.PHONY: fourstate

# Four-state run of the block from reset
fourstate:
	FOURSTATE_OUT=$(ROOT)/$(BUILD)/fourstate scripts/fourstate.sh

# Cell census and threshold mix of the final databases
.PHONY: cells

cells:
	CELLS_TILE_ODB=$(BUILD)/lcor_tile/6_final.odb CELLS_TOP_ODB=$(BUILD)/lcor_top/6_final.odb \
	  openroad -no_init -exit scripts/check_cells.tcl
