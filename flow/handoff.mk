# ------------------------------------------------------------------
# handoff.mk   Hand-off views of the tile and the top
# ------------------------------------------------------------------

HANDOFF_RELEASE ?= 1.2
HANDOFF_ROOT    ?= build/handoff
HANDOFF_TOP     ?= build/fafnir_cpr
HANDOFF_SDC     ?= constraints
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600
HANDOFF_FLOW    ?= $(or $(FLOW_HOME),/opt/orfs/flow)

HANDOFF_CORNERS   := SS TT FF
HANDOFF_SDC_MODES := func shift

# Release 1.2 is release 1.1 with ECO 1 on the tile. The top's database
# is that of release 1.1, timed on the ECO tile's models, and its merged
# GDS is streamed again with the ECO tile's layout. Release 1.1 is
# written as it was released, with the top's models in the functional
# mode alone.
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_TILE    ?= build/fafnir_tile
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP)/final.gds
HANDOFF_MODES   := func
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_TILE    ?= build/fafnir_tile_eco1
HANDOFF_TOP_GDS ?= build/fafnir_cpr_eco1/final.gds
HANDOFF_MODES   := func shift
HANDOFF_BASE    ?= $(HANDOFF_ROOT)/release-1.1
else
$(error HANDOFF_RELEASE must be 1.1 or 1.2, not $(HANDOFF_RELEASE))
endif
HANDOFF_DIR ?= $(HANDOFF_ROOT)/release-$(HANDOFF_RELEASE)

.PHONY: handoff handoff-1.1 handoff-views

# The views are made by a make of their own that knows no flow rule, so
# that it never rebuilds a database that is out of date, and a missing
# one stops it before any session starts.
handoff:
	@$(MAKE) --no-print-directory -f flow/handoff.mk handoff-views HANDOFF_RELEASE=1.2

handoff-1.1:
	@$(MAKE) --no-print-directory -f flow/handoff.mk handoff-views HANDOFF_RELEASE=1.1

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Functional models keep the names of release 1.1
handoff_top_lib = $(HANDOFF_DIR)/lib/fafnir_cpr$(if $(filter-out func,$(1)),_$(1))_$(2).lib

handoff_views := \
    $(HANDOFF_DIR)/gds/fafnir_cpr.gds $(HANDOFF_DIR)/gds/fafnir_tile.gds \
    $(HANDOFF_DIR)/lef/fafnir_cpr.lef $(HANDOFF_DIR)/lef/fafnir_tile.lef \
    $(HANDOFF_DIR)/verilog/fafnir_cpr.v $(HANDOFF_DIR)/verilog/fafnir_tile.v \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_lib,$(mode),$(corner)))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/fafnir_tile_$(corner).lib) \
    $(foreach level,fafnir_cpr fafnir_tile,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
    $(foreach level,fafnir_cpr fafnir_tile,$(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/sdc/$(level).$(mode).sdc))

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

$(foreach level,fafnir_cpr fafnir_tile,$(foreach mode,$(HANDOFF_SDC_MODES), \
    $(eval $(call handoff_copy,$(HANDOFF_SDC)/$(level).$(mode).sdc,$(HANDOFF_DIR)/sdc/$(level).$(mode).sdc))))

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_TOP)/final.v,$(HANDOFF_DIR)/verilog/fafnir_cpr.v))

# The merged GDS is handed off only if it holds the tile's own layout
$(HANDOFF_DIR)/gds/fafnir_cpr.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/gds/fafnir_tile.gds flow/handoff/gds_check.py
	$(call handoff_run,gds_check,klayout -zz -r flow/handoff/gds_check.py -rd top_gds=$< \
	    -rd tile_gds=$(HANDOFF_DIR)/gds/fafnir_tile.gds,,$@)
	@grep -E '^(pass|FAIL)' $(HANDOFF_DIR)/logs/gds_check.log
	cp $< $@

top_view_inputs := $(HANDOFF_TOP)/final.odb flow/handoff/top_views.tcl flow/top/views.tcl \
    flow/common/openroad.tcl flow/common/design_setup.tcl

# Liberty at each corner and mode, one session each, on the tile's model
# of the same corner. The functional session extracts the corner's SPEF,
# and the slow one writes the abstract too.
define handoff_top_func
$(call handoff_top_lib,func,$(1)) $(HANDOFF_DIR)/spef/fafnir_cpr_$(1).spef $(2) &: \
        $(top_view_inputs) $(HANDOFF_DIR)/lib/fafnir_tile_$(1).lib $(HANDOFF_SDC)/fafnir_cpr.func.sdc
	$$(call handoff_run,top_views_func_$(1),openroad -exit -no_init flow/handoff/top_views.tcl, \
	    MODE=func CORNER=$(1) TOP_BUILD=$(HANDOFF_TOP) TOP_ODB=$(HANDOFF_TOP)/final.odb \
	    TILE_LIB_$(1)=$(HANDOFF_DIR)/lib/fafnir_tile_$(1).lib TOP_SDC=$(HANDOFF_SDC)/fafnir_cpr.func.sdc \
	    TOP_LIB=$(call handoff_top_lib,func,$(1)) $(if $(2),TOP_LEF=$(2)), \
	    $(call handoff_top_lib,func,$(1)) $(HANDOFF_DIR)/spef/fafnir_cpr_$(1).spef $(2))
endef

define handoff_top_mode
$(call handoff_top_lib,$(2),$(1)): $(top_view_inputs) $(HANDOFF_DIR)/spef/fafnir_cpr_$(1).spef \
        $(HANDOFF_DIR)/lib/fafnir_tile_$(1).lib $(HANDOFF_SDC)/fafnir_cpr.$(2).sdc
	$$(call handoff_run,top_views_$(2)_$(1),openroad -exit -no_init flow/handoff/top_views.tcl, \
	    MODE=$(2) CORNER=$(1) TOP_BUILD=$(HANDOFF_TOP) TOP_ODB=$(HANDOFF_TOP)/final.odb \
	    TILE_LIB_$(1)=$(HANDOFF_DIR)/lib/fafnir_tile_$(1).lib TOP_SDC=$(HANDOFF_SDC)/fafnir_cpr.$(2).sdc \
	    TOP_LIB=$(call handoff_top_lib,$(2),$(1)),$$@)
endef

$(eval $(call handoff_top_func,SS,$(HANDOFF_DIR)/lef/fafnir_cpr.lef))
$(eval $(call handoff_top_func,TT,))
$(eval $(call handoff_top_func,FF,))
$(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_top_mode,$(corner),$(mode)))))

# ------------------------------------------------------------------
# Checks and manifest
# ------------------------------------------------------------------

define handoff_check_lib
	$(call handoff_run,check_lib_$(1),sta -exit flow/handoff/check_lib.tcl, \
	    MODE=$(1) TOP_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_lib,$(1),$(corner)))" \
	    TILE_LIB=$(HANDOFF_DIR)/lib/fafnir_tile_SS.lib TOP_NETLIST=$(HANDOFF_DIR)/verilog/fafnir_cpr.v,$@)
	@grep -E '^(pass|FAIL|      )' $(HANDOFF_DIR)/logs/check_lib_$(1).log
endef

# The top's abstract and the models of each mode are read back and their
# pins held to the ports of the top netlist. A later release must keep
# the LEF of both levels byte for byte.
$(HANDOFF_DIR)/manifest.txt: $(handoff_views) flow/handoff/check_lef.tcl flow/handoff/check_lib.tcl \
        flow/handoff/compare_lef.sh
	$(call handoff_run,check_lef,openroad -exit -no_init flow/handoff/check_lef.tcl, \
	    TOP_LEF=$(HANDOFF_DIR)/lef/fafnir_cpr.lef TILE_LEF=$(HANDOFF_DIR)/lef/fafnir_tile.lef \
	    TOP_NETLIST=$(HANDOFF_DIR)/verilog/fafnir_cpr.v,$@)
	@grep -E '^(pass|FAIL|      )' $(HANDOFF_DIR)/logs/check_lef.log
	$(call handoff_check_lib,func)
	$(if $(filter shift,$(HANDOFF_MODES)),$(call handoff_check_lib,shift))
	$(if $(HANDOFF_BASE),@flow/handoff/compare_lef.sh $(HANDOFF_BASE)/lef $(HANDOFF_DIR)/lef || { rm -f $@; exit 1; })
	@cd $(HANDOFF_DIR) && for view in $(patsubst $(HANDOFF_DIR)/%,%,$(handoff_views)); do \
	    test -s $$view || { echo "handoff: $$view is empty"; exit 1; }; \
	    printf '%-30s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	done > manifest.txt.new && mv manifest.txt.new manifest.txt
	@echo "handoff: $(words $(handoff_views)) views of release $(HANDOFF_RELEASE) in $(HANDOFF_DIR)"
