# ------------------------------------------------------------------
# Makefile   Model, testbench, flow and sign-off targets
# ------------------------------------------------------------------

PYTHON  ?= python3
THREADS ?= 8
SIGNOFF ?= signoff
OUT     := build/signoff

export THREADS

.PHONY: all model cases check-cases bench bench-tile mutants early level-targets flat-timing view-against-flat ci signoff clean \
        checks-release-1.1 checks-release-1.2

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
include flow/eco1_src.mk
include flow/eco1.mk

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
FLAT_TOP_BUILD    ?= build/fafnir_cpr
FLAT_TILE_VIEWS   ?= build/fafnir_tile/views
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_BUILD)/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_VIEWS)/fafnir_tile_final.v
FLAT_OUT          ?= build/checks/flat_timing

# One sta session for each mode and corner, side by side
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; pids=""; \
	for corner in SS FF; do for mode in func shift; do \
	    ( CORNER=$$corner MODE=$$mode THREADS=2 TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      TOP_SPEF=$(FLAT_TOP_BUILD)/recovered_$$corner.spef TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	      TILE_SPEF=$(FLAT_TILE_VIEWS)/fafnir_tile_final_$$corner.spef \
	      REPORT=$(FLAT_OUT)/$${mode}_$$corner.txt \
	      timeout 3600 sta -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 ) & \
	    pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E '^(pass|FAIL|flat timing)' $(FLAT_OUT)/*.log; \
	exit $$status

# Tile clock arrival at the port registers, flat against the views (a
# report, read after flat-timing; not part of make signoff)
VIEW_FLAT_OUT ?= build/checks/view_against_flat
view-against-flat:
	@mkdir -p $(VIEW_FLAT_OUT)
	@status=0; pids=""; \
	for corner in SS FF; do \
	    ( CORNER=$$corner THREADS=2 TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      TOP_SPEF=$(FLAT_TOP_BUILD)/recovered_$$corner.spef TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	      TILE_SPEF=$(FLAT_TILE_VIEWS)/fafnir_tile_final_$$corner.spef \
	      VIEW_CLOCK=$(dir $(FLAT_TILE_VIEWS))reports/views_clock_$$corner.txt \
	      REPORT=$(VIEW_FLAT_OUT)/$$corner.txt \
	      timeout 3600 sta -exit scripts/view_against_flat.tcl > $(VIEW_FLAT_OUT)/$$corner.log 2>&1 ) & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E '^(FAIL|view against)' $(VIEW_FLAT_OUT)/*.log; \
	cat $(VIEW_FLAT_OUT)/*.txt; \
	exit $$status

# ------------------------------------------------------------------
# Whole sign-off of both releases, to GDS
# ------------------------------------------------------------------
# Release 1.2 is release 1.1 with ECO 1 on its tile. Every step runs,
# and make fails at the end if any step failed. The top is made by a
# make of its own, which picks the routed tile's views once they exist.
# The ECO tile and its sign-off run beside the release top's flow, and
# the checks of the two releases beside each other. The ECO's make
# takes the finished tile as it is (-o), so that the two makes never
# rewrite the tile's stamps at the same time.
ECO1_CHECKS := build/checks_eco1
SIGNOFF_LOGS := build/signoff_logs

# Own checks of one release: R1 for release 1.1, R2 for release 1.2
checks-release-1.1:
	@status=0; \
	$(MAKE) -k four-state flat-timing clock-slew || status=1; \
	$(MAKE) scan-shift SCAN_TILE_ODB=build/fafnir_tile/final.odb SCAN_TOP_ODB=build/fafnir_cpr/final.odb || status=1; \
	$(MAKE) level-targets || status=1; \
	JUDGE_UTIL=0 $(MAKE) level-targets TILE_TARGET_ODB=build/fafnir_tile/final.odb TOP_TARGET_ODB=build/fafnir_cpr/final.odb \
	    TILE_TARGET_LIB=build/fafnir_tile/views/fafnir_tile_final_TT.lib || status=1; \
	exit $$status

checks-release-1.2:
	@status=0; \
	$(MAKE) -k four-state flat-timing clock-slew CHECKS_BUILD=$(ECO1_CHECKS) \
	    FOUR_STATE_TILE=$(ECO1_BUILD)/synth.v FLAT_TILE_VIEWS=$(ECO1_BUILD)/views FLAT_OUT=$(ECO1_CHECKS)/flat_timing \
	    CLOCK_SLEW_TILE_VIEWS=$(ECO1_BUILD)/views CLOCK_SLEW_OUT=$(ECO1_CHECKS)/clock_slew || status=1; \
	$(MAKE) scan-shift CHECKS_BUILD=$(ECO1_CHECKS) SCAN_TILE_ODB=$(ECO1_BUILD)/final.odb \
	    SCAN_TOP_ODB=build/fafnir_cpr/final.odb || status=1; \
	JUDGE_UTIL=0 $(MAKE) level-targets TILE_TARGET_ODB=$(ECO1_BUILD)/final.odb TOP_TARGET_ODB=build/fafnir_cpr/final.odb \
	    TILE_TARGET_LIB=$(ECO1_BUILD)/views/fafnir_tile_final_TT.lib || status=1; \
	exit $$status

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) tile-final tile-final-views || status=1; \
	( $(MAKE) top-final top-route > $(SIGNOFF_LOGS)/top.log 2>&1 ) & top=$$!; \
	( status=0; \
	  $(MAKE) -o $(TILE_BUILD)/final.odb -o $(ECO1_START_SPEF) eco1-final eco1-views ECO1_THREADS=4 || status=1; \
	  $(SIGNOFF) run signoff/fafnir_tile.toml --out build/signoff/fafnir_tile || status=1; \
	  $(SIGNOFF) run signoff/fafnir_tile_eco1.toml --out build/signoff/fafnir_tile_eco1 || status=1; \
	  exit $$status ) > $(SIGNOFF_LOGS)/tile.log 2>&1 & tile=$$!; \
	wait $$top || status=1; \
	wait $$tile || status=1; \
	cat $(SIGNOFF_LOGS)/top.log $(SIGNOFF_LOGS)/tile.log; \
	$(MAKE) eco1-top || status=1; \
	( $(SIGNOFF) run signoff/fafnir_cpr.toml --out build/signoff/fafnir_cpr ) > $(SIGNOFF_LOGS)/cpr.log 2>&1 & cpr=$$!; \
	( $(SIGNOFF) run signoff/fafnir_cpr_eco1.toml --out build/signoff/fafnir_cpr_eco1 ) > $(SIGNOFF_LOGS)/cpr_eco1.log 2>&1 & cpr_eco1=$$!; \
	( $(MAKE) checks-release-1.1 ) > $(SIGNOFF_LOGS)/checks_1.1.log 2>&1 & checks_1=$$!; \
	( $(MAKE) checks-release-1.2 ) > $(SIGNOFF_LOGS)/checks_1.2.log 2>&1 & checks_2=$$!; \
	for pid in $$cpr $$cpr_eco1 $$checks_1 $$checks_2; do wait $$pid || status=1; done; \
	cat $(SIGNOFF_LOGS)/cpr.log $(SIGNOFF_LOGS)/cpr_eco1.log $(SIGNOFF_LOGS)/checks_1.1.log $(SIGNOFF_LOGS)/checks_1.2.log; \
	$(MAKE) handoff-1.1 || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
ci:
	bash .ci/run

clean:
	rm -rf build/fafnir_tile build/fafnir_cpr build/signoff
