# ------------------------------------------------------------------
# tile_finish.mk   Tile flow from clock tree to GDS and views
# ------------------------------------------------------------------

TILE_FINAL   := $(TILE_BUILD)/final
TILE_FINAL_VIEWS := $(foreach corner,SS TT FF, \
                $(TILE_BUILD)/views/fafnir_tile_final_$(corner).lib $(TILE_BUILD)/views/fafnir_tile_final_$(corner).spef \
                $(TILE_BUILD)/views/fafnir_tile_final_$(corner).port_clock)

.PHONY: tile-cts tile-route tile-recover tile-final tile-final-views

tile-cts:         $(TILE_BUILD)/cts.odb
tile-route:       $(TILE_BUILD)/routed.odb
tile-recover:     $(TILE_BUILD)/recovered.odb
tile-final:       $(TILE_FINAL).gds
tile-final-views: $(TILE_BUILD)/views/fafnir_tile_final.lef $(TILE_BUILD)/views/fafnir_tile_final.v $(TILE_FINAL_VIEWS)

$(eval $(call tile_stamp,cts,flow/tile/cts.tcl flow/tile/port_clock.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/placed.odb))
$(eval $(call tile_stamp,route,flow/tile/route.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/cts.odb))
$(eval $(call tile_stamp,route_eco,flow/tile/route_eco.tcl flow/tile/route.tcl flow/common/eco_route.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/routed_first.odb))
$(eval $(call tile_stamp,recover,flow/tile/recover.tcl flow/common/vt_recover.tcl flow/tile/route_eco.tcl flow/tile/route.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/routed.odb))
$(eval $(call tile_stamp,finish,flow/tile/finish.tcl flow/tile/stream.py $(TILE_COMMON) $(TILE_SDC),$(TILE_BUILD)/recovered.odb))
$(eval $(call tile_stamp,final_views,flow/tile/views_final.tcl flow/tile/view_conditions.tcl flow/tile/views_clock.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_FINAL).odb))

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Each corner has a session of its own: the tree and the repairs at the
# slow corner, hold repair at the fast one, then a check of both.
$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/stamps/cts.sha256
	$(call tile_run,cts_tree,$(TILE_OPENROAD) flow/tile/cts.tcl,CTS_STEP=tree CORNER=SS)
	$(call tile_run,cts_hold,$(TILE_OPENROAD) flow/tile/cts.tcl,CTS_STEP=hold CORNER=FF)
	$(call tile_run,cts_check_ss,$(TILE_OPENROAD) flow/tile/cts.tcl,CTS_STEP=check CORNER=SS)
	$(call tile_run,cts_check_ff,$(TILE_OPENROAD) flow/tile/cts.tcl,CTS_STEP=check CORNER=FF)
	@tail -n 2 $(TILE_BUILD)/reports/cts_clock.txt
	@grep -H -E '^(tns|worst slack)' $(TILE_BUILD)/reports/cts_check_SS.txt $(TILE_BUILD)/reports/cts_check_FF.txt

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Detailed routing starts only if global routing ends without overflow,
# since global_route stops the session otherwise.
$(TILE_BUILD)/routed_first.odb: $(TILE_BUILD)/stamps/route.sha256
	$(call tile_run,route,$(TILE_OPENROAD) flow/tile/route.tcl,ROUTE_STEP=route CORNER=SS)
	@grep -h -A10 'GRT-0096' $(TILE_BUILD)/reports/route_global.txt | grep '^Total'

# Hold at the fast corner and then setup at the slow one are repaired on
# extracted parasitics, and both corners are checked.
$(TILE_BUILD)/routed.odb: $(TILE_BUILD)/stamps/route_eco.sha256
	$(call tile_run,route_extract_ff,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=routed_first CORNER=FF)
	$(call tile_run,route_eco_ff,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=eco CORNER=FF)
	$(call tile_run,route_extract_ss,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=routed_hold CORNER=SS)
	$(call tile_run,route_eco_ss,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=eco CORNER=SS)
	$(call tile_run,route_check_ss,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=routed CORNER=SS)
	$(call tile_run,route_check_ff,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=routed CORNER=FF)
	@grep 'Number of violations' $(TILE_BUILD)/logs/route_eco_ss.log | tail -n 1
	@grep -H -E '^(tns|worst slack)' $(TILE_BUILD)/reports/routed_timing_SS.txt $(TILE_BUILD)/reports/routed_timing_FF.txt

# ------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------

# Data cells move toward RVT where the slow corner's setup slack allows,
# on the parasitics of the routed check. Flavours share a footprint, so
# the wires stay, and every corner is checked again.
$(TILE_BUILD)/recovered.odb: $(TILE_BUILD)/stamps/recover.sha256
	$(call tile_run,recover,$(TILE_OPENROAD) flow/tile/recover.tcl,CORNER=SS)
	$(call tile_run,recovered_check_ss,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=recovered CORNER=SS)
	$(call tile_run,recovered_check_tt,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=recovered CORNER=TT)
	$(call tile_run,recovered_check_ff,$(TILE_OPENROAD) flow/tile/route_eco.tcl,ROUTE_STEP=check ROUTE_DB=recovered CORNER=FF)
	@grep -H -E '^(tns|worst slack)' $(TILE_BUILD)/reports/recovered_timing_SS.txt \
	    $(TILE_BUILD)/reports/recovered_timing_TT.txt $(TILE_BUILD)/reports/recovered_timing_FF.txt

# ------------------------------------------------------------------
# Fill, final database and GDS
# ------------------------------------------------------------------

$(TILE_FINAL).odb $(TILE_FINAL).def $(TILE_FINAL).v &: $(TILE_BUILD)/stamps/finish.sha256
	$(call tile_run,finish,$(TILE_OPENROAD) flow/tile/finish.tcl)

$(TILE_FINAL).gds: $(TILE_FINAL).def
	$(call tile_run,stream,klayout -zz -r flow/tile/stream.py -rd def_file=$(TILE_FINAL).def \
	    -rd gds_file=$(TILE_FINAL).gds -rd platform_dir=$(FLOW_HOME)/platforms/asap7 -rd lefs="$(TILE_LEFS)")
	$(call tile_run,picture_routed,klayout -zz -r flow/tile/picture.py -rd def_file=$(TILE_FINAL).def \
	    -rd png_file=$(TILE_BUILD)/reports/routed.png -rd width=1600 -rd lefs="$(TILE_LEFS)")

# ------------------------------------------------------------------
# Views of the final layout, one corner a session
# ------------------------------------------------------------------
# The clock arrival at the port registers is read on the netlist that
# the slow corner's session writes, so the other corners wait for it.

$(TILE_BUILD)/views/fafnir_tile_final.lef $(TILE_BUILD)/views/fafnir_tile_final.v \
$(TILE_BUILD)/views/fafnir_tile_final_SS.lib $(TILE_BUILD)/views/fafnir_tile_final_SS.spef \
$(TILE_BUILD)/views/fafnir_tile_final_SS.port_clock &: $(TILE_BUILD)/stamps/final_views.sha256
	$(call tile_run,final_views_ss,$(TILE_OPENROAD) flow/tile/views_final.tcl,CORNER=SS)
	$(call tile_run,views_clock_ss,sta -exit flow/tile/views_clock.tcl,CORNER=SS)

$(TILE_BUILD)/views/fafnir_tile_final_TT.lib $(TILE_BUILD)/views/fafnir_tile_final_TT.spef \
$(TILE_BUILD)/views/fafnir_tile_final_TT.port_clock &: $(TILE_BUILD)/stamps/final_views.sha256 \
| $(TILE_BUILD)/views/fafnir_tile_final.v
	$(call tile_run,final_views_tt,$(TILE_OPENROAD) flow/tile/views_final.tcl,CORNER=TT)
	$(call tile_run,views_clock_tt,sta -exit flow/tile/views_clock.tcl,CORNER=TT)

$(TILE_BUILD)/views/fafnir_tile_final_FF.lib $(TILE_BUILD)/views/fafnir_tile_final_FF.spef \
$(TILE_BUILD)/views/fafnir_tile_final_FF.port_clock &: $(TILE_BUILD)/stamps/final_views.sha256 \
| $(TILE_BUILD)/views/fafnir_tile_final.v
	$(call tile_run,final_views_ff,$(TILE_OPENROAD) flow/tile/views_final.tcl,CORNER=FF)
	$(call tile_run,views_clock_ff,sta -exit flow/tile/views_clock.tcl,CORNER=FF)

# ------------------------------------------------------------------
# Placement picture by unit
# ------------------------------------------------------------------

.PHONY: tile-picture-units
tile-picture-units: $(TILE_BUILD)/reports/placed_units.png

$(TILE_BUILD)/reports/placed_units.png: $(TILE_BUILD)/placed.odb flow/tile/picture_units.py
	$(call tile_run,picture_units,klayout -zz -r flow/tile/picture_units.py -rd def_file=$(TILE_BUILD)/placed.def \
	    -rd png_file=$@ -rd width=1600 -rd lefs="$(TILE_LEFS)")
	@cat $(TILE_BUILD)/logs/picture_units.log
