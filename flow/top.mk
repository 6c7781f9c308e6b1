# ------------------------------------------------------------------
# top.mk   Top flow from synthesis through placement
# ------------------------------------------------------------------

TOP_THREADS ?= 6
TOP_TIMEOUT ?= 3600

TOP_BUILD   := build/fafnir_cpr
TOP_SDC     := constraints/fafnir_cpr.func.sdc
TOP_COMMON  := flow/common/platform.tcl flow/common/openroad.tcl flow/common/design_setup.tcl
TOP_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The tile's abstract and timing views; the tile flow builds them. The
# views of the routed tile take the place of those of the placed tile
# once they exist.
TILE_VIEWS  ?= build/fafnir_tile/views
tile_view    = $(firstword $(wildcard $(TILE_VIEWS)/fafnir_tile_final$(1)) $(TILE_VIEWS)/fafnir_tile$(1))
TILE_LEF    ?= $(call tile_view,.lef)
TILE_LIB_SS ?= $(call tile_view,_SS.lib)
TILE_LIB_TT ?= $(call tile_view,_TT.lib)
TILE_LIB_FF ?= $(call tile_view,_FF.lib)
# The mean clock arrival at the tile's port registers, which the top's
# tree balances its registers to, comes beside the final views.
TILE_PORT_CLOCK ?= $(wildcard $(TILE_VIEWS)/fafnir_tile_final_*.port_clock)
TOP_TILE    := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_PORT_CLOCK)

TOP_ENV     := TOP_BUILD=$(TOP_BUILD) THREADS=$(TOP_THREADS) TOP_SDC=$(TOP_SDC) \
               TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_TT=$(TILE_LIB_TT) TILE_LIB_FF=$(TILE_LIB_FF)

.PHONY: top-synth top-floorplan top-place top-check top-ci top-clean FORCE

top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place:     $(TOP_BUILD)/placed.odb
top-ci:        top-place top-check

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# A stage reruns when the content of an input changes. Its stamp holds
# the inputs' checksums and is rewritten only when they differ, so a new
# date alone reruns nothing. A missing input stops make at the stamp.
define top_stamp
$(TOP_BUILD)/stamps/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# One stage with its log, time-out and run time. A failed stage leaves
# no checkpoint behind.
define top_run
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: $(1)"
	@start=$$(date +%s); \
	$(TOP_ENV) timeout $(TOP_TIMEOUT) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	    || { rm -f $(3); tail -n 40 $(TOP_BUILD)/logs/$(1).log; echo "top: $(1) failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/reports/runtimes.txt
endef

$(eval $(call top_stamp,synth,design.json $$(TOP_RTL) flow/top/synth.tcl flow/common/platform.tcl $(TOP_SDC),))
$(eval $(call top_stamp,floorplan,flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/views.tcl flow/top/column.tcl $(TOP_COMMON) $(TOP_SDC),$(TOP_BUILD)/synth.v $(TOP_TILE)))
$(eval $(call top_stamp,pdn,flow/top/pdn.tcl flow/top/views.tcl flow/top/column.tcl $(TOP_COMMON),$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stamp,place,flow/top/place.tcl flow/top/wrap_repeaters.tcl flow/top/scan_stitch.tcl flow/top/picture.py flow/top/views.tcl flow/top/column.tcl $(TOP_COMMON) $(TOP_SDC),$(TOP_BUILD)/pdn.odb $(TOP_TILE)))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sha256
	$(call top_run,synth,yosys -c flow/top/synth.tcl,$@)
	@cat $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha256
	$(call top_run,floorplan,openroad -exit -no_init flow/top/floorplan.tcl,$@)
	@cat $(TOP_BUILD)/reports/floorplan.txt

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/stamps/pdn.sha256
	$(call top_run,pdn,openroad -exit -no_init flow/top/pdn.tcl,$@)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/stamps/place.sha256
	$(call top_run,place,openroad -exit -no_init flow/top/place.tcl,$@)
	@sed -n '/^setup WNS/,/^column down/p' $(TOP_BUILD)/reports/place_timing.txt

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------
top-check: $(TOP_BUILD)/placed.odb
	$(call top_run,check,openroad -exit -no_init scripts/check_top_floorplan.tcl,)
	@grep -E '^(FAIL|top floorplan)' $(TOP_BUILD)/logs/check.log

top-clean:
	rm -rf $(TOP_BUILD)/stamps $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/synth.v \
	    $(TOP_BUILD)/abc.constr $(TOP_BUILD)/tile_instances.il $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def

FORCE:
