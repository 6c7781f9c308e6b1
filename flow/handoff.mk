# ------------------------------------------------------------------
# handoff.mk   Hand-off views of the tile and the top
# ------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_TILE    ?= build/fafnir_tile
HANDOFF_TOP     ?= build/fafnir_cpr
HANDOFF_SDC     ?= constraints
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600
HANDOFF_FLOW    ?= $(or $(FLOW_HOME),/opt/orfs/flow)

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

.PHONY: handoff handoff-views

# The views are made by a make of their own that knows no flow rule, so
# that it never rebuilds a database that is out of date, and a missing
# one stops it before any session starts.
handoff:
	@$(MAKE) --no-print-directory -f flow/handoff.mk handoff-views

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

handoff_views := \
    $(HANDOFF_DIR)/gds/fafnir_cpr.gds $(HANDOFF_DIR)/gds/fafnir_tile.gds \
    $(HANDOFF_DIR)/lef/fafnir_cpr.lef $(HANDOFF_DIR)/lef/fafnir_tile.lef \
    $(HANDOFF_DIR)/verilog/fafnir_cpr.v $(HANDOFF_DIR)/verilog/fafnir_tile.v \
    $(foreach level,fafnir_cpr fafnir_tile,$(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
    $(foreach level,fafnir_cpr fafnir_tile,$(foreach mode,$(HANDOFF_MODES), \
        $(HANDOFF_DIR)/sdc/$(level).$(mode).sdc))

handoff-views: $(HANDOFF_DIR)/manifest.txt

# One session with its log and time-out. A failed session leaves none of
# its views behind.
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/lef
	@echo "handoff: $(1)"
	@$(3) THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) \
	    timeout $(HANDOFF_TIMEOUT) $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	    || { rm -f $(4); tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff: $(1) failed"; exit 1; }
endef

define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ------------------------------------------------------------------
# Tile, copied from its final views
# ------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_TILE)/final.gds,$(HANDOFF_DIR)/gds/fafnir_tile.gds))
$(eval $(call handoff_copy,$(HANDOFF_TILE)/views/fafnir_tile_final.lef,$(HANDOFF_DIR)/lef/fafnir_tile.lef))
$(eval $(call handoff_copy,$(HANDOFF_TILE)/views/fafnir_tile_final.v,$(HANDOFF_DIR)/verilog/fafnir_tile.v))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(HANDOFF_TILE)/views/fafnir_tile_final_$(corner).lib,$(HANDOFF_DIR)/lib/fafnir_tile_$(corner).lib)) \
    $(eval $(call handoff_copy,$(HANDOFF_TILE)/views/fafnir_tile_final_$(corner).spef,$(HANDOFF_DIR)/spef/fafnir_tile_$(corner).spef)))

# ------------------------------------------------------------------
# Constraints of both levels
# ------------------------------------------------------------------

$(foreach level,fafnir_cpr fafnir_tile,$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_copy,$(HANDOFF_SDC)/$(level).$(mode).sdc,$(HANDOFF_DIR)/sdc/$(level).$(mode).sdc))))

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_TOP)/final.v,$(HANDOFF_DIR)/verilog/fafnir_cpr.v))

# The merged GDS is handed off only if it holds the tile's own layout
$(HANDOFF_DIR)/gds/fafnir_cpr.gds: $(HANDOFF_TOP)/final.gds $(HANDOFF_DIR)/gds/fafnir_tile.gds flow/handoff/gds_check.py
	$(call handoff_run,gds_check,klayout -zz -r flow/handoff/gds_check.py -rd top_gds=$< \
	    -rd tile_gds=$(HANDOFF_DIR)/gds/fafnir_tile.gds,,$@)
	@grep -E '^(pass|FAIL)' $(HANDOFF_DIR)/logs/gds_check.log
	cp $< $@

# Liberty and SPEF at each corner, one session each, on the tile's view
# of the same corner. The slow session writes the abstract too.
define handoff_top_corner
$(HANDOFF_DIR)/lib/fafnir_cpr_$(1).lib $(HANDOFF_DIR)/spef/fafnir_cpr_$(1).spef $(2) &: \
        $(HANDOFF_TOP)/final.odb $(HANDOFF_DIR)/lib/fafnir_tile_$(1).lib $(HANDOFF_SDC)/fafnir_cpr.func.sdc \
        flow/handoff/top_views.tcl flow/top/views.tcl flow/common/openroad.tcl flow/common/design_setup.tcl
	$$(call handoff_run,top_views_$(1),openroad -exit -no_init flow/handoff/top_views.tcl, \
	    CORNER=$(1) TOP_BUILD=$(HANDOFF_TOP) TOP_ODB=$(HANDOFF_TOP)/final.odb \
	    TILE_LIB_$(1)=$(HANDOFF_DIR)/lib/fafnir_tile_$(1).lib TOP_SDC=$(HANDOFF_SDC)/fafnir_cpr.func.sdc, \
	    $(HANDOFF_DIR)/lib/fafnir_cpr_$(1).lib $(HANDOFF_DIR)/spef/fafnir_cpr_$(1).spef $(2))
endef

$(eval $(call handoff_top_corner,SS,$(HANDOFF_DIR)/lef/fafnir_cpr.lef))
$(eval $(call handoff_top_corner,TT,))
$(eval $(call handoff_top_corner,FF,))

# ------------------------------------------------------------------
# Checks and manifest
# ------------------------------------------------------------------

# The top's abstract and models are read back and their pins held to
# the ports of the top netlist.
$(HANDOFF_DIR)/manifest.txt: $(handoff_views) flow/handoff/check_lef.tcl flow/handoff/check_lib.tcl
	$(call handoff_run,check_lef,openroad -exit -no_init flow/handoff/check_lef.tcl, \
	    TOP_LEF=$(HANDOFF_DIR)/lef/fafnir_cpr.lef TILE_LEF=$(HANDOFF_DIR)/lef/fafnir_tile.lef \
	    TOP_NETLIST=$(HANDOFF_DIR)/verilog/fafnir_cpr.v,$@)
	@grep -E '^(pass|FAIL|      )' $(HANDOFF_DIR)/logs/check_lef.log
	$(call handoff_run,check_lib,sta -exit flow/handoff/check_lib.tcl, \
	    TOP_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/fafnir_cpr_$(corner).lib)" \
	    TILE_LIB=$(HANDOFF_DIR)/lib/fafnir_tile_SS.lib TOP_NETLIST=$(HANDOFF_DIR)/verilog/fafnir_cpr.v,$@)
	@grep -E '^(pass|FAIL|      )' $(HANDOFF_DIR)/logs/check_lib.log
	@cd $(HANDOFF_DIR) && for view in $(patsubst $(HANDOFF_DIR)/%,%,$(handoff_views)); do \
	    test -s $$view || { echo "handoff: $$view is empty"; exit 1; }; \
	    printf '%-28s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	done > manifest.txt.new && mv manifest.txt.new manifest.txt
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF_DIR)"
