# ------------------------------------------------------------------
# tile.mk   Tile flow from synthesis to placement and views
# ------------------------------------------------------------------

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
TILE_TIMEOUT ?= 3600

TILE_BUILD   := build/fafnir_tile
TILE_DESIGN  := designs/fafnir_tile.json
TILE_SDC     := constraints/fafnir_tile.func.sdc
TILE_SHIFT   := constraints/fafnir_tile.shift.sdc
TILE_COMMON  := flow/common/platform.tcl flow/common/openroad.tcl flow/common/design_setup.tcl flow/tile/settings.tcl
TILE_RTL      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))

TILE_ENV     := TILE_BUILD=$(TILE_BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
                DESIGN_JSON=$(TILE_DESIGN) CLOCK_SDC=$(TILE_SDC)
TILE_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-views tile-ci tile-clean FORCE

tile-synth:     $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/pdn.odb
tile-pdn:       $(TILE_BUILD)/pdn.odb
tile-place:     $(TILE_BUILD)/placed.odb
tile-views:     $(TILE_BUILD)/views/fafnir_tile.lef $(TILE_BUILD)/views/fafnir_tile_SS.lib \
                $(TILE_BUILD)/views/fafnir_tile_TT.lib $(TILE_BUILD)/views/fafnir_tile_FF.lib

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which is rewritten only
# when their content changes, so a new date alone reruns nothing. The
# checkpoint of the stage before is built first. A missing input stops
# make at the stamp.
define tile_stamp
$(TILE_BUILD)/stamps/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs one stage with its log, time-out and run time.
define tile_run
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "tile: $(1)"
	@start=$$(date +%s); \
	$(TILE_ENV) $(3) timeout $(TILE_TIMEOUT) $(2) > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(TILE_BUILD)/logs/$(1).log; echo "tile: $(1) failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TILE_BUILD)/reports/runtimes.txt
endef

TILE_OPENROAD := openroad -no_init -exit

$(eval $(call tile_stamp,synth,$(TILE_DESIGN) $$(TILE_RTL) flow/tile/synth.tcl flow/common/platform.tcl $(TILE_SDC),))
$(eval $(call tile_stamp,floorplan,flow/tile/floorplan.tcl flow/tile/scan_swap.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/synth.v))
$(eval $(call tile_stamp,pdn,flow/tile/pdn.tcl $(TILE_COMMON),$(TILE_BUILD)/floorplan.odb))
$(eval $(call tile_stamp,global_place,flow/tile/global_place.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/pdn.odb))
$(eval $(call tile_stamp,place,flow/tile/place.tcl flow/tile/scan_stitch.tcl flow/tile/scan_enable_tree.tcl flow/tile/picture.py $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/global.odb))
$(eval $(call tile_stamp,views,flow/tile/views.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/placed.odb))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/stamps/synth.sha256
	$(call tile_run,synth,yosys -c flow/tile/synth.tcl)
	@cat $(TILE_BUILD)/reports/synth_stat.txt

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/stamps/floorplan.sha256
	$(call tile_run,floorplan,$(TILE_OPENROAD) flow/tile/floorplan.tcl)
	@grep '^floorplan:' $(TILE_BUILD)/logs/floorplan.log

$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/stamps/pdn.sha256
	$(call tile_run,pdn,$(TILE_OPENROAD) flow/tile/pdn.tcl)

$(TILE_BUILD)/global.odb: $(TILE_BUILD)/stamps/global_place.sha256
	$(call tile_run,global_place,$(TILE_OPENROAD) flow/tile/global_place.tcl)

$(TILE_BUILD)/placed.odb: $(TILE_BUILD)/stamps/place.sha256
	$(call tile_run,place,$(TILE_OPENROAD) flow/tile/place.tcl)
	$(call tile_run,picture,klayout -zz -r flow/tile/picture.py -rd def_file=$(TILE_BUILD)/placed.def \
	    -rd png_file=$(TILE_BUILD)/reports/placed.png -rd width=1600 -rd lefs="$(TILE_LEFS)")
	@sed -n '/^tns/,/^worst slack min/p' $(TILE_BUILD)/reports/place_timing.txt

$(TILE_BUILD)/views/fafnir_tile.lef $(TILE_BUILD)/views/fafnir_tile_SS.lib &: $(TILE_BUILD)/stamps/views.sha256
	$(call tile_run,views_ss,$(TILE_OPENROAD) flow/tile/views.tcl,CORNER=SS)

$(TILE_BUILD)/views/fafnir_tile_TT.lib: $(TILE_BUILD)/stamps/views.sha256
	$(call tile_run,views_tt,$(TILE_OPENROAD) flow/tile/views.tcl,CORNER=TT)

$(TILE_BUILD)/views/fafnir_tile_FF.lib: $(TILE_BUILD)/stamps/views.sha256
	$(call tile_run,views_ff,$(TILE_OPENROAD) flow/tile/views.tcl,CORNER=FF)

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

tile-ci: $(TILE_BUILD)/placed.odb
	$(call tile_run,check_func,$(TILE_OPENROAD) scripts/check_tile_floorplan.tcl,PLACED_ODB=$(TILE_BUILD)/placed.odb CHECK_SDC=$(TILE_SDC))
	@grep -E ' (ok|MISS)$$|^note:' $(TILE_BUILD)/logs/check_func.log
	$(call tile_run,check_shift,$(TILE_OPENROAD) scripts/check_tile_floorplan.tcl,PLACED_ODB=$(TILE_BUILD)/placed.odb CHECK_SDC=$(TILE_SHIFT) TILE_CHECKS=constraints)
	@grep -E ' (ok|MISS)$$|^note:' $(TILE_BUILD)/logs/check_shift.log

tile-clean:
	rm -rf $(TILE_BUILD)/stamps $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/views \
	    $(TILE_BUILD)/synth.v $(TILE_BUILD)/floorplan.* $(TILE_BUILD)/pdn.odb $(TILE_BUILD)/global.odb $(TILE_BUILD)/placed.*

FORCE:

# ------------------------------------------------------------------
# Width trials
# ------------------------------------------------------------------

# Synthesizes the tile with FOURTH_POWER_BITS set to the value in the
# target name (tile-width-5, tile-width-7) from a copy of the package,
# so the chosen width in rtl/ is left as it is.
TILE_WIDTH_BUILD := build/fafnir_tile_width

tile-width-%: FORCE
	@mkdir -p $(TILE_WIDTH_BUILD)/$*/rtl
	sed -E 's/(localparam int FOURTH_POWER_BITS *= *)[0-9]+;/\1$*;/' rtl/fafnir_pkg.sv > $(TILE_WIDTH_BUILD)/$*/rtl/fafnir_pkg.sv
	grep -q 'FOURTH_POWER_BITS = $*;' $(TILE_WIDTH_BUILD)/$*/rtl/fafnir_pkg.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] if f.endswith("fafnir_pkg.sv") else f for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(TILE_DESIGN) $(TILE_WIDTH_BUILD)/$*/rtl/fafnir_pkg.sv $(TILE_WIDTH_BUILD)/$*/design.json
	@echo "tile: synthesis with FOURTH_POWER_BITS = $*"
	TILE_BUILD=$(TILE_WIDTH_BUILD)/$* THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) DESIGN_JSON=$(TILE_WIDTH_BUILD)/$*/design.json \
	    CLOCK_SDC=$(TILE_SDC) timeout $(TILE_TIMEOUT) yosys -c flow/tile/synth.tcl > $(TILE_WIDTH_BUILD)/$*/synth.log 2>&1 \
	    || { tail -n 40 $(TILE_WIDTH_BUILD)/$*/synth.log; exit 1; }
	@cat $(TILE_WIDTH_BUILD)/$*/reports/synth_stat.txt
