# ==============================================================================
# Makefile : benches, layout flow, checks and hand-off views
# ==============================================================================

ROOT    := $(CURDIR)
BUILD   := build
THREADS ?= 4

export ROOT BUILD THREADS

.PHONY: all test bench-tile bench-top mutants ci signoff handoff clean

all: test

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

test: bench-tile bench-top

bench-tile:
	signoff run signoff/lcor_tile.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/check/bench-tile

bench-top:
	signoff run signoff/lcor_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/check/bench-top

mutants:
	signoff run signoff/lcor_tile.toml --only mutants -j $(THREADS) --out $(BUILD)/check/mutants-tile
	signoff run signoff/lcor_top.toml --only mutants -j $(THREADS) --out $(BUILD)/check/mutants-top

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

include $(wildcard mk/*.mk)

# ------------------------------------------------------------------------------
# Sign-off and hand-off
# ------------------------------------------------------------------------------

# Every level is built to GDS, the tile first, because the top's levels
# check reads the tile's own run under build/signoff. The project's own
# scripts run after the command, and every one of them runs even when an
# earlier one fails, so that a run lists every miss. SIGNOFF_ARGS goes to
# both sign-off runs: SIGNOFF_ARGS=--record writes their figures into
# runs/signoff.csv, which the record check compares with later runs.
SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS = lcor_tile-check lcor_tile-clock lcor_top-check lcor_top-clock \
                  fourstate scan flat-timing cells

signoff:
	$(MAKE) --no-print-directory lcor_tile
	$(MAKE) --no-print-directory lcor_top
	status=0; \
	signoff run signoff/lcor_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/lcor_top.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || { echo "FAIL $$script"; status=1; }; \
	done; \
	exit $$status

# The views that go to the SoC's integration, for each level, and a check
# of each view (mk/handoff.mk). The top's timing models are held to the
# flat timing of the sign-off build, so that build comes first.
handoff: lcor_tile lcor_top
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

clean:
	rm -rf $(BUILD)/lcor_tile $(BUILD)/lcor_top $(BUILD)/check
