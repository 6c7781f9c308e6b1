# ------------------------------------------------------------------
# Makefile   Model, testbench, flow and sign-off targets
# ------------------------------------------------------------------

PYTHON  ?= python3
THREADS ?= 8
SIGNOFF ?= signoff
OUT     := build/signoff

export THREADS

.PHONY: all model cases check-cases bench bench-tile mutants early level-targets flat-timing view-against-flat ci signoff clean

all: tile-place top-place

# ------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------
model:
	$(PYTHON) model/fafnir_model.py --self-test

cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

# ------------------------------------------------------------------
# Testbench and mutants on the RTL
# ------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/fafnir_cpr.toml --only lock,design,bench --out $(OUT)/bench_top

bench-tile:
	$(SIGNOFF) run signoff/fafnir_tile.toml --only lock,design,bench --out $(OUT)/bench_tile

mutants:
	$(SIGNOFF) run signoff/fafnir_cpr.toml --only mutants --out $(OUT)/mutants_top
	$(SIGNOFF) run signoff/fafnir_tile.toml --only mutants --out $(OUT)/mutants_tile

# ------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------
include flow/tile.mk
include flow/tile_finish.mk
include flow/top.mk
include flow/top_finish.mk
include flow/checks.mk
include flow/handoff.mk

# ------------------------------------------------------------------
# Early sign-off of constraints and taps
# ------------------------------------------------------------------
# The placed tile's views stand in for the routed tile's, which the
# top's configuration names, because they have the same ports and arcs.
early: tile-place tile-views top-synth
	$(SIGNOFF) run signoff/fafnir_tile.toml --early build/fafnir_tile/placed.odb
	mkdir -p build/early_views
	for suffix in .lef _SS.lib _TT.lib _FF.lib; do \
	    ln -sfn ../fafnir_tile/views/fafnir_tile$$suffix build/early_views/fafnir_tile_final$$suffix; \
	done
	$(SIGNOFF) run signoff/fafnir_cpr.toml --early build/fafnir_cpr/synth.v -D tile_views=build/early_views

# ------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ------------------------------------------------------------------
TILE_TARGET_ODB ?= build/fafnir_tile/placed.odb
TOP_TARGET_ODB  ?= build/fafnir_cpr/placed.odb
TILE_TARGET_LIB ?= build/fafnir_tile/views/fafnir_tile_TT.lib

level-targets: tile-place tile-views top-place
	LEVEL=tile ODB=$(TILE_TARGET_ODB) THREADS=2 openroad -exit -no_init scripts/level_targets.tcl
	LEVEL=top ODB=$(TOP_TARGET_ODB) TILE_LIB_TT=$(TILE_TARGET_LIB) \
	    THREADS=2 openroad -exit -no_init scripts/level_targets.tcl

# ------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------
FLAT_TOP_NETLIST  ?= build/fafnir_cpr/final.v
FLAT_TILE_NETLIST ?= build/fafnir_tile/views/fafnir_tile_final.v

# One sta session for each mode and corner, side by side
flat-timing:
	@mkdir -p build/checks/flat_timing
	@status=0; pids=""; \
	for corner in SS FF; do for mode in func shift; do \
	    ( CORNER=$$corner MODE=$$mode THREADS=2 TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      TOP_SPEF=build/fafnir_cpr/recovered_$$corner.spef TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	      TILE_SPEF=build/fafnir_tile/views/fafnir_tile_final_$$corner.spef \
	      REPORT=build/checks/flat_timing/$${mode}_$$corner.txt \
	      timeout 3600 sta -exit scripts/flat_timing.tcl > build/checks/flat_timing/$${mode}_$$corner.log 2>&1 ) & \
	    pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E '^(pass|FAIL|flat timing)' build/checks/flat_timing/*.log; \
	exit $$status

# Tile clock arrival at the port registers, flat against the views (a
# report, read after flat-timing; not part of make signoff)
view-against-flat:
	@mkdir -p build/checks/view_against_flat
	@status=0; pids=""; \
	for corner in SS FF; do \
	    ( CORNER=$$corner THREADS=2 TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      TOP_SPEF=build/fafnir_cpr/recovered_$$corner.spef TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	      TILE_SPEF=build/fafnir_tile/views/fafnir_tile_final_$$corner.spef \
	      VIEW_CLOCK=build/fafnir_tile/reports/views_clock_$$corner.txt \
	      REPORT=build/checks/view_against_flat/$$corner.txt \
	      timeout 3600 sta -exit scripts/view_against_flat.tcl > build/checks/view_against_flat/$$corner.log 2>&1 ) & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E '^(FAIL|view against)' build/checks/view_against_flat/*.log; \
	cat build/checks/view_against_flat/*.txt; \
	exit $$status

# ------------------------------------------------------------------
# Whole sign-off of every level, to GDS
# ------------------------------------------------------------------
# Every step runs, and make fails at the end if any step failed. The top
# is made by a make of its own, which picks the routed tile's views once
# they exist; one make for both levels had built the top on the placed
# tile's views.
signoff:
	@status=0; \
	$(MAKE) tile-final tile-final-views || status=1; \
	$(MAKE) top-final top-route || status=1; \
	$(SIGNOFF) run signoff/fafnir_tile.toml --out build/signoff/fafnir_tile || status=1; \
	$(SIGNOFF) run signoff/fafnir_cpr.toml --out build/signoff/fafnir_cpr || status=1; \
	$(MAKE) -k four-state flat-timing clock-slew || status=1; \
	$(MAKE) scan-shift SCAN_TILE_ODB=build/fafnir_tile/final.odb SCAN_TOP_ODB=build/fafnir_cpr/final.odb || status=1; \
	$(MAKE) level-targets || status=1; \
	JUDGE_UTIL=0 $(MAKE) level-targets TILE_TARGET_ODB=build/fafnir_tile/final.odb TOP_TARGET_ODB=build/fafnir_cpr/final.odb \
	    TILE_TARGET_LIB=build/fafnir_tile/views/fafnir_tile_final_TT.lib || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
ci:
	bash .ci/run

clean:
	rm -rf build/fafnir_tile build/fafnir_cpr build/signoff
