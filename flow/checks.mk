# ------------------------------------------------------------------
# checks.mk   Four-state, scan shift and clock slew checks
# ------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_BUILD   := build/checks
CHECKS_TIMEOUT ?= 3600

.PHONY: four-state scan-shift scan-shift-tile scan-shift-top clock-slew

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

# ------------------------------------------------------------------
# Clock slew on the final layout
# ------------------------------------------------------------------

# The top is read with the tile's timing view, so its trees end at the
# tile clock pins.
CLOCK_SLEW_LEVELS      ?= tile top
CLOCK_SLEW_JOBS        ?= 4
CLOCK_SLEW_SDC         ?= constraints
CLOCK_SLEW_TILE_VIEWS  ?= build/fafnir_tile/views
CLOCK_SLEW_TOP_NETLIST ?= build/fafnir_cpr/final.v
CLOCK_SLEW_TOP_SPEF    ?= build/fafnir_cpr/recovered_CORNER.spef
CLOCK_SLEW_OUT         ?= $(CHECKS_BUILD)/clock_slew

CLOCK_SLEW_RUNS    := $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach corner,SS TT FF,$(foreach mode,func shift,$(level)_$(mode)_$(corner))))
CLOCK_SLEW_TARGETS := $(CLOCK_SLEW_RUNS:%=clock-slew-%)

.PHONY: $(CLOCK_SLEW_TARGETS)

clock-slew:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(CLOCK_SLEW_JOBS) $(CLOCK_SLEW_TARGETS) || status=1; \
	echo "clock slew, worst pin of each session:"; \
	for run in $(CLOCK_SLEW_RUNS); do \
	    line=$$(grep -h -E '^(pass|FAIL)' $(CLOCK_SLEW_OUT)/$$run.log 2>/dev/null | tail -n 1); \
	    if [ -z "$$line" ]; then line="FAIL  $$run: no result"; status=1; fi; \
	    echo "$$line"; \
	done; \
	exit $$status

# One sta session for each level, mode and corner
clock_slew_level  = $(word 1,$(subst _, ,$*))
clock_slew_mode   = $(word 2,$(subst _, ,$*))
clock_slew_corner = $(word 3,$(subst _, ,$*))
clock_slew_design = $(if $(filter tile,$(clock_slew_level)),fafnir_tile,fafnir_cpr)

$(CLOCK_SLEW_TARGETS): clock-slew-%:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@rm -f $(CLOCK_SLEW_OUT)/$*.log $(CLOCK_SLEW_OUT)/$*.txt
	@status=0; \
	LEVEL=$(clock_slew_level) MODE=$(clock_slew_mode) CORNER=$(clock_slew_corner) THREADS=2 \
	    SDC=$(CLOCK_SLEW_SDC)/$(clock_slew_design).$(clock_slew_mode).sdc \
	    NETLIST=$(if $(filter tile,$(clock_slew_level)),$(CLOCK_SLEW_TILE_VIEWS)/fafnir_tile_final.v,$(CLOCK_SLEW_TOP_NETLIST)) \
	    SPEF=$(if $(filter tile,$(clock_slew_level)),$(CLOCK_SLEW_TILE_VIEWS)/fafnir_tile_final_$(clock_slew_corner).spef,$(subst CORNER,$(clock_slew_corner),$(CLOCK_SLEW_TOP_SPEF))) \
	    TILE_LIB=$(CLOCK_SLEW_TILE_VIEWS)/fafnir_tile_final_$(clock_slew_corner).lib \
	    REPORT=$(CLOCK_SLEW_OUT)/$*.txt \
	    timeout $(CHECKS_TIMEOUT) sta -exit scripts/clock_slew.tcl > $(CLOCK_SLEW_OUT)/$*.log 2>&1 || status=$$?; \
	grep -h -E '^(pass|FAIL)' $(CLOCK_SLEW_OUT)/$*.log; \
	if [ $$status -eq 0 ] && tail -n 1 $(CLOCK_SLEW_OUT)/$*.log | grep -q '^pass'; then exit 0; fi; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL' $(CLOCK_SLEW_OUT)/$*.log; then \
	    echo "FAIL  $*: session ended early with status $$status, log $(CLOCK_SLEW_OUT)/$*.log" \
	        | tee -a $(CLOCK_SLEW_OUT)/$*.log; \
	fi; \
	exit 1
