# ==============================================================================
# checks.mk : project checks run outside signoff
# ==============================================================================

.PHONY: fourstate

# Four-state run of the block from reset
fourstate:
	FOURSTATE_OUT=$(ROOT)/$(BUILD)/fourstate scripts/fourstate.sh
