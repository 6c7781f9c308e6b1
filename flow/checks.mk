# ------------------------------------------------------------------
# checks.mk   Four-state and scan shift simulations of the netlists
# ------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_BUILD   := build/checks
CHECKS_TIMEOUT ?= 3600

.PHONY: four-state scan-shift scan-shift-tile scan-shift-top

# The checks read the flow's results and never build them, so a missing
# netlist, database or log fails the check instead of starting a stage.

# ------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------

FOUR_STATE_TOP  ?= build/fafnir_cpr/synth.v
FOUR_STATE_TILE ?= build/fafnir_tile/synth.v

four-state:
	@TOP_NETLIST=$(FOUR_STATE_TOP) TILE_NETLIST=$(FOUR_STATE_TILE) CELL_MODELS=$(CELL_MODELS) \
	    OUT_DIR=$(CHECKS_BUILD)/four_state TIME_LIMIT=$(CHECKS_TIMEOUT) bash tests/four_state/run.sh

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

# The netlists are written from the placed databases unless
# SCAN_TILE_NETLIST or SCAN_TOP_NETLIST names one.
SCAN_TILE_ODB     ?= build/fafnir_tile/placed.odb
SCAN_TOP_ODB      ?= build/fafnir_cpr/placed.odb
SCAN_TILE_LOG     ?= build/fafnir_tile/logs/place.log
SCAN_TOP_LOG      ?= build/fafnir_cpr/logs/place.log
SCAN_TILE_NETLIST ?=
SCAN_TOP_NETLIST  ?=

SCAN_ENV := TILE_ODB=$(SCAN_TILE_ODB) TOP_ODB=$(SCAN_TOP_ODB) \
            TILE_STITCH_LOG=$(SCAN_TILE_LOG) TOP_STITCH_LOG=$(SCAN_TOP_LOG) \
            TILE_NETLIST=$(SCAN_TILE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) CELL_MODELS=$(CELL_MODELS) \
            OUT_DIR=$(CHECKS_BUILD)/scan_shift TIME_LIMIT=$(CHECKS_TIMEOUT)

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	@$(SCAN_ENV) bash tests/scan_shift/run.sh tile

scan-shift-top:
	@$(SCAN_ENV) bash tests/scan_shift/run.sh top
