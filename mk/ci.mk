# ==============================================================================
# ci.mk : checks made on every landing
# ==============================================================================

CI_OUT = $(BUILD)/ci

.PHONY: ci ci-function-tile ci-function-top ci-coverage ci-layout

# ------------------------------------------------------------------------------
# All checks, side by side
# ------------------------------------------------------------------------------

ci:
	$(MAKE) --no-print-directory -j 5 ci-function-tile ci-function-top ci-coverage ci-layout fourstate

# ------------------------------------------------------------------------------
# Benches and mutants
# ------------------------------------------------------------------------------

ci-function-tile:
	signoff run signoff/lcor_tile.toml --only lock,design,bench,mutants -j 2 --out $(CI_OUT)/function-tile

# One mutant run on six cores stopped inside signoff itself (FileNotFoundError
# on a proof file that another job had removed), and a second one passed.
# The top's mutants take about 14 minutes on four cores, the longest job of
# the landing, so they get five.
ci-function-top:
	signoff run signoff/lcor_top.toml --only lock,design,bench,mutants -j 5 --out $(CI_OUT)/function-top

# Coverage of both levels, beside the mutants
ci-coverage:
	signoff run signoff/lcor_tile.toml --only coverage -j 1 --out $(CI_OUT)/coverage-tile
	signoff run signoff/lcor_top.toml --only coverage -j 2 --out $(CI_OUT)/coverage-top

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------

# The tile is placed first, its chains are shifted in simulation, and the
# top is placed against the tile's views from that placed database. The
# flow's stage targets run one at a time, so these makes take no jobs from
# the one above. This chain is the longest job of the landing (1,355 s of
# 1,355 on a clean clone of 0ee68ae beside a flow run), and the flow's
# metrics reports, which no check reads, took about 5 minutes of it: they
# are skipped here (SKIP_REPORT_METRICS). The top's placement starts about
# when the mutant runs end. On a clean clone of f19774a this chain held
# the landing to 1,175 s, with every flow step 40 to 75% slower than on a
# clean clone of 78dd795 (816 s in all), so the tile's placement now takes
# six cores, and the tile's scan shift runs beside the top's placement,
# which takes eight, instead of ahead of it.
ci-layout: export SKIP_REPORT_METRICS = 1
ci-layout:
	$(MAKE) -j 1 --no-print-directory lcor_tile-ci TILE_CORES=6
	$(MAKE) -j 1 --no-print-directory lcor_tile-views TILE_VIEW_STAGE=3_place TILE_CORES=6
	$(MAKE) -j 2 --no-print-directory ci-scan-tile ci-top-place

.PHONY: ci-scan-tile ci-top-place
ci-scan-tile:
	$(MAKE) -j 1 --no-print-directory scan-tile SCAN_THREADS=2

ci-top-place:
	$(MAKE) -j 1 --no-print-directory lcor_top-ci TOP_CORES=8
