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

clean:
	rm -rf $(BUILD)/lcor_tile $(BUILD)/lcor_top $(BUILD)/check
