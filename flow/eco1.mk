# ------------------------------------------------------------------
# eco1.mk   ECO 1 on the routed tile of release 1.1
# ------------------------------------------------------------------

ECO1_BUILD     := build/fafnir_tile_eco1
ECO1_TOP_BUILD := build/fafnir_cpr_eco1
ECO1_START     := $(TILE_BUILD)/final.odb
ECO1_START_SPEF := $(TILE_BUILD)/views/fafnir_tile_final_SS.spef
ECO1_DESIGN    := eco/eco1/fafnir_tile.json
ECO1_REGISTERS := up_slip_reg

# Worst setup slack at SS of release 1.1's tile in its sign-off, in ps
ECO1_REPAIR_TARGET := 2.95
ECO1_THREADS   ?= $(THREADS)

ECO1_ENV := TILE_BUILD=$(ECO1_BUILD) ECO_BUILD=$(ECO1_BUILD) THREADS=$(ECO1_THREADS) FLOW_HOME=$(FLOW_HOME) \
            DESIGN_JSON=$(ECO1_DESIGN) CLOCK_SDC=$(TILE_SDC) START_ODB=$(ECO1_START) START_SPEF=$(ECO1_START_SPEF) ECO_REGISTERS="$(ECO1_REGISTERS)" \
            REPAIR_TARGET=$(ECO1_REPAIR_TARGET)

ECO1_VIEWS := $(ECO1_BUILD)/views/fafnir_tile_final.lef $(ECO1_BUILD)/views/fafnir_tile_final.v \
              $(foreach corner,SS TT FF,$(ECO1_BUILD)/views/fafnir_tile_final_$(corner).lib \
                  $(ECO1_BUILD)/views/fafnir_tile_final_$(corner).spef $(ECO1_BUILD)/views/fafnir_tile_final_$(corner).port_clock)

.PHONY: eco1 eco1-synth eco1-route eco1-final eco1-views eco1-top

eco1:        eco1-final eco1-views eco1-top
eco1-synth:  $(ECO1_BUILD)/synth.v
eco1-route:  $(ECO1_BUILD)/repaired.odb
eco1-final:  $(ECO1_BUILD)/final.gds
eco1-views:  $(ECO1_VIEWS)
eco1-top:    $(ECO1_TOP_BUILD)/final.gds

# Runs one step with its log, time-out and run time.
define eco1_run
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	@echo "eco1: $(1)"
	@start=$$(date +%s); \
	$(ECO1_ENV) $(3) timeout $(TILE_TIMEOUT) $(2) > $(ECO1_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO1_BUILD)/logs/$(1).log; echo "eco1: $(1) failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO1_BUILD)/reports/runtimes.txt
endef

# A step reruns when the content of its inputs changes, as in the tile
# flow.
define eco1_stamp
$(ECO1_BUILD)/stamps/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO1_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))

$(eval $(call eco1_stamp,synth,$(ECO1_DESIGN) $$(ECO1_RTL) flow/tile/synth.tcl flow/common/platform.tcl $(TILE_SDC),))
$(eval $(call eco1_stamp,patch,flow/eco1/patch.tcl $(TILE_COMMON),$(ECO1_BUILD)/synth.v $(ECO1_START)))
$(eval $(call eco1_stamp,route,flow/eco1/route.tcl $(TILE_COMMON) $(TILE_SDC),$(ECO1_BUILD)/patched.odb $(ECO1_START_SPEF)))
$(eval $(call eco1_stamp,repair,flow/eco1/repair.tcl $(TILE_COMMON) $(TILE_SDC),$(ECO1_BUILD)/routed.odb))
$(eval $(call eco1_stamp,finish,flow/eco1/finish.tcl flow/tile/stream.py $(TILE_COMMON),$(ECO1_BUILD)/repaired.odb))
$(eval $(call eco1_stamp,views,flow/tile/views_final.tcl flow/tile/view_conditions.tcl flow/tile/views_clock.tcl $(TILE_COMMON) $(TILE_SDC),$(ECO1_BUILD)/final.odb))

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The release's own synthesis script and settings, on the patched copy
$(ECO1_BUILD)/stamps/synth.sha256: | eco1-src

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/stamps/synth.sha256
	$(call eco1_run,synth,yosys -c flow/tile/synth.tcl)
	@cat $(ECO1_BUILD)/reports/synth_stat.txt

# ------------------------------------------------------------------
# Patch, routing and checks
# ------------------------------------------------------------------

$(ECO1_BUILD)/patched.odb: $(ECO1_BUILD)/stamps/patch.sha256
	$(call eco1_run,patch,$(TILE_OPENROAD) flow/eco1/patch.tcl)
	@grep '^patch:' $(ECO1_BUILD)/logs/patch.log

# A round that leaves rule misses names the nets in them, and the next
# round routes those again. The rounds stop once one ends clean.
$(ECO1_BUILD)/routed.odb: $(ECO1_BUILD)/stamps/route.sha256
	@rm -f $(ECO1_BUILD)/route_next.txt $(ECO1_BUILD)/logs/route_scratch_*.log $(ECO1_BUILD)/logs/route_splice_*.log
	@round=1; \
	until $(MAKE) --no-print-directory eco1-route-round ECO1_ROUND=$$round; do \
	    if [ ! -s $(ECO1_BUILD)/route_next.txt ] || [ $$round -ge 10 ]; then echo "eco1: routing did not end clean"; exit 1; fi; \
	    round=$$((round + 1)); \
	done
	@grep -h '^route:' $(ECO1_BUILD)/logs/route_scratch_*.log $(ECO1_BUILD)/logs/route_splice_*.log
	$(call eco1_run,routed_check_ss,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=routed CORNER=SS)
	$(call eco1_run,routed_check_ff,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=routed CORNER=FF)
	@grep -H -E '^(tns|worst slack)' $(ECO1_BUILD)/reports/routed_timing_SS.txt $(ECO1_BUILD)/reports/routed_timing_FF.txt

# Paths that the ECO left below the release's worst setup at SS get a
# faster flavour on one cell each, and both corners are checked again.
$(ECO1_BUILD)/repaired.odb: $(ECO1_BUILD)/stamps/repair.sha256
	$(call eco1_run,repair,$(TILE_OPENROAD) flow/eco1/repair.tcl,CORNER=SS)
	@grep '^repair:' $(ECO1_BUILD)/logs/repair.log
	$(call eco1_run,repaired_check_ss,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=repaired CORNER=SS)
	$(call eco1_run,repaired_check_ff,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=repaired CORNER=FF)
	@grep -H -E '^(tns|worst slack)' $(ECO1_BUILD)/reports/repaired_timing_SS.txt $(ECO1_BUILD)/reports/repaired_timing_FF.txt

.PHONY: eco1-route-round
eco1-route-round:
	$(call eco1_run,route_scratch_$(ECO1_ROUND),$(TILE_OPENROAD) flow/eco1/route.tcl,ROUTE_STEP=scratch ROUTE_ROUND=$(ECO1_ROUND))
	$(call eco1_run,route_splice_$(ECO1_ROUND),$(TILE_OPENROAD) flow/eco1/route.tcl,ROUTE_STEP=splice ROUTE_ROUND=$(ECO1_ROUND))

# ------------------------------------------------------------------
# Fill, final database, GDS and views
# ------------------------------------------------------------------

$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v &: $(ECO1_BUILD)/stamps/finish.sha256
	$(call eco1_run,finish,$(TILE_OPENROAD) flow/eco1/finish.tcl)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def
	$(call eco1_run,stream,klayout -zz -r flow/tile/stream.py -rd def_file=$(ECO1_BUILD)/final.def \
	    -rd gds_file=$(ECO1_BUILD)/final.gds -rd platform_dir=$(FLOW_HOME)/platforms/asap7 -rd lefs="$(TILE_LEFS)")
	$(call eco1_run,picture_routed,klayout -zz -r flow/tile/picture.py -rd def_file=$(ECO1_BUILD)/final.def \
	    -rd png_file=$(ECO1_BUILD)/reports/routed.png -rd width=1600 -rd lefs="$(TILE_LEFS)")

# One corner a session, as for the release tile
$(ECO1_BUILD)/views/fafnir_tile_final.lef $(ECO1_BUILD)/views/fafnir_tile_final.v \
$(ECO1_BUILD)/views/fafnir_tile_final_SS.lib $(ECO1_BUILD)/views/fafnir_tile_final_SS.spef \
$(ECO1_BUILD)/views/fafnir_tile_final_SS.port_clock &: $(ECO1_BUILD)/stamps/views.sha256
	$(call eco1_run,final_views_ss,$(TILE_OPENROAD) flow/tile/views_final.tcl,CORNER=SS)
	$(call eco1_run,views_clock_ss,sta -exit flow/tile/views_clock.tcl,CORNER=SS)

$(ECO1_BUILD)/views/fafnir_tile_final_TT.lib $(ECO1_BUILD)/views/fafnir_tile_final_TT.spef \
$(ECO1_BUILD)/views/fafnir_tile_final_TT.port_clock &: $(ECO1_BUILD)/stamps/views.sha256 \
| $(ECO1_BUILD)/views/fafnir_tile_final.v
	$(call eco1_run,final_views_tt,$(TILE_OPENROAD) flow/tile/views_final.tcl,CORNER=TT)
	$(call eco1_run,views_clock_tt,sta -exit flow/tile/views_clock.tcl,CORNER=TT)

$(ECO1_BUILD)/views/fafnir_tile_final_FF.lib $(ECO1_BUILD)/views/fafnir_tile_final_FF.spef \
$(ECO1_BUILD)/views/fafnir_tile_final_FF.port_clock &: $(ECO1_BUILD)/stamps/views.sha256 \
| $(ECO1_BUILD)/views/fafnir_tile_final.v
	$(call eco1_run,final_views_ff,$(TILE_OPENROAD) flow/tile/views_final.tcl,CORNER=FF)
	$(call eco1_run,views_clock_ff,sta -exit flow/tile/views_clock.tcl,CORNER=FF)

# ------------------------------------------------------------------
# Top GDS with the ECO tile
# ------------------------------------------------------------------

# The top's layout is release 1.1's, streamed again with the ECO tile.
$(ECO1_TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/views/fafnir_tile_final.lef flow/top/stream.py
	@mkdir -p $(ECO1_TOP_BUILD)/logs
	@echo "eco1: top stream"
	@timeout $(TILE_TIMEOUT) klayout -zz -r flow/top/stream.py -rd def_file=$(TOP_BUILD)/final.def \
	    -rd gds_file=$@ -rd tile_gds=$(ECO1_BUILD)/final.gds -rd platform_dir=$(TOP_PLATFORM) \
	    -rd lefs="$(TOP_LEFS) $(ECO1_BUILD)/views/fafnir_tile_final.lef" \
	    > $(ECO1_TOP_BUILD)/logs/stream.log 2>&1 \
	    || { tail -n 30 $(ECO1_TOP_BUILD)/logs/stream.log; echo "eco1: top stream failed"; exit 1; }
