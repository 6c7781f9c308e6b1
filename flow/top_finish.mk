# ------------------------------------------------------------------
# top_finish.mk   Top flow from clock tree to GDS
# ------------------------------------------------------------------

TOP_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
TOP_PLATFORM  := $(TOP_FLOW_HOME)/platforms/asap7
TOP_LEFS      := $(addprefix $(TOP_PLATFORM)/lef/, \
                 asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TILE_GDS      ?= build/fafnir_tile/final.gds

.PHONY: top-cts top-route top-recover top-final

top-cts:     $(TOP_BUILD)/cts.odb
top-route:   $(TOP_BUILD)/recovered.odb $(TOP_BUILD)/reports/route_timing_SS.txt
top-recover: $(TOP_BUILD)/recovered.odb
top-final: $(TOP_BUILD)/final.gds

$(eval $(call top_stamp,cts,flow/top/cts.tcl flow/top/reports.tcl flow/top/views.tcl flow/top/column.tcl $(TOP_COMMON) $(TOP_SDC),$(TOP_BUILD)/placed.odb $(TOP_TILE)))
$(eval $(call top_stamp,route,flow/top/route.tcl flow/top/reports.tcl flow/top/views.tcl flow/top/column.tcl $(TOP_COMMON) $(TOP_SDC),$(TOP_BUILD)/cts.odb $(TOP_TILE)))
$(eval $(call top_stamp,route_eco,flow/top/route_eco.tcl flow/top/route_check.tcl flow/common/eco_route.tcl flow/top/reports.tcl flow/top/views.tcl flow/top/column.tcl $(TOP_COMMON) $(TOP_SDC),$(TOP_BUILD)/routed_first.odb $(TOP_TILE)))
$(eval $(call top_stamp,recover,flow/top/recover.tcl flow/common/vt_recover.tcl flow/top/route_check.tcl flow/top/reports.tcl flow/top/views.tcl flow/top/column.tcl $(TOP_COMMON) $(TOP_SDC),$(TOP_BUILD)/routed.odb $(TOP_TILE)))
$(eval $(call top_stamp,route_check,flow/top/route_check.tcl flow/top/reports.tcl flow/top/views.tcl flow/top/column.tcl $(TOP_COMMON) $(TOP_SDC),$(TOP_BUILD)/recovered.odb $(TOP_TILE)))
$(eval $(call top_stamp,finish,flow/top/finish.tcl flow/top/stream.py flow/top/picture.py $(TOP_COMMON),$(TOP_BUILD)/recovered.odb $(TOP_TILE) $(TILE_GDS)))

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The hand-built column tree, the local trees, the delay chains and the
# setup repair take the slow corner, hold repair the fast one alone, and
# each corner is then checked in a session of its own.
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stamps/cts.sha256
	$(call top_run,cts_tree,env CTS_STEP=tree CORNER=SS openroad -exit -no_init flow/top/cts.tcl,$(TOP_BUILD)/cts_tree.odb)
	$(call top_run,cts_local,env CTS_STEP=local CORNER=SS openroad -exit -no_init flow/top/cts.tcl,$(TOP_BUILD)/cts_local.odb)
	$(call top_run,cts_balance,env CTS_STEP=balance CORNER=SS openroad -exit -no_init flow/top/cts.tcl,$(TOP_BUILD)/cts_balanced.odb)
	$(call top_run,cts_repair,env CTS_STEP=repair CORNER=SS openroad -exit -no_init flow/top/cts.tcl,$(TOP_BUILD)/cts_slow.odb)
	$(call top_run,cts_hold,env CTS_STEP=hold CORNER=FF openroad -exit -no_init flow/top/cts.tcl,$@)
	$(call top_run,cts_check_ss,env CTS_STEP=check CORNER=SS openroad -exit -no_init flow/top/cts.tcl,$@)
	$(call top_run,cts_check_ff,env CTS_STEP=check CORNER=FF openroad -exit -no_init flow/top/cts.tcl,$@)
	@head -n 7 $(TOP_BUILD)/reports/cts_clock_tree_SS.txt $(TOP_BUILD)/reports/cts_clock_tree_FF.txt
	@grep -H -E '^(tns|wns|worst slack)' $(TOP_BUILD)/reports/cts_timing_SS.txt $(TOP_BUILD)/reports/cts_timing_FF.txt

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow,
# since global_route stops the session otherwise, and with the setup
# slack of the global route above the gate in route.tcl.
$(TOP_BUILD)/routed_first.odb: $(TOP_BUILD)/stamps/route.sha256
	$(call top_run,route_global,env ROUTE_STEP=global CORNER=SS openroad -exit -no_init flow/top/route.tcl,$(TOP_BUILD)/route_global.odb)
	@grep -E '^Total' $(TOP_BUILD)/reports/route_global.txt | tail -n 1
	$(call top_run,route_hold,env ROUTE_STEP=hold CORNER=FF openroad -exit -no_init flow/top/route.tcl,$(TOP_BUILD)/route_hold.odb)
	$(call top_run,route_hold_slow,env ROUTE_STEP=hold_slow CORNER=SS openroad -exit -no_init flow/top/route.tcl,$(TOP_BUILD)/route_hold_slow.odb)
	$(call top_run,route_detail,env ROUTE_STEP=detail CORNER=SS openroad -exit -no_init flow/top/route.tcl,$@)

# The clock balance and setup at the slow corner, hold at the fast one,
# then slews and setup at the slow one again, each repaired on the
# parasitics extracted from the database before the round.
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/stamps/route_eco.sha256
	$(call top_run,route_first_check_ss,env ROUTE_DB=routed_first CORNER=SS openroad -exit -no_init flow/top/route_check.tcl,$(TOP_BUILD)/routed_first_SS.spef)
	$(call top_run,route_eco_balance,env ROUTE_STEP=eco ECO_ROUND=balance CORNER=SS openroad -exit -no_init flow/top/route_eco.tcl,$(TOP_BUILD)/routed_balanced.odb)
	$(call top_run,route_balanced_check_ff,env ROUTE_DB=routed_balanced CORNER=FF openroad -exit -no_init flow/top/route_check.tcl,$(TOP_BUILD)/routed_balanced_FF.spef)
	$(call top_run,route_eco_hold,env ROUTE_STEP=eco ECO_ROUND=hold CORNER=FF openroad -exit -no_init flow/top/route_eco.tcl,$(TOP_BUILD)/routed_hold.odb)
	$(call top_run,route_hold_check_ss,env ROUTE_DB=routed_hold CORNER=SS openroad -exit -no_init flow/top/route_check.tcl,$(TOP_BUILD)/routed_hold_SS.spef)
	$(call top_run,route_eco_slew,env ROUTE_STEP=eco ECO_ROUND=slew CORNER=SS openroad -exit -no_init flow/top/route_eco.tcl,$@)
	@grep -H -E '^(tns|wns|worst slack)' $(TOP_BUILD)/reports/route_first_timing_SS.txt \
	    $(TOP_BUILD)/reports/route_balanced_timing_FF.txt $(TOP_BUILD)/reports/route_repaired_hold_timing_SS.txt

# Leakage recovery on the routed check's parasitics at the slow corner.
# Flavours share a footprint, so the wires stay.
$(TOP_BUILD)/recovered.odb: $(TOP_BUILD)/stamps/recover.sha256
	$(call top_run,route_check_routed_ss,env ROUTE_DB=routed CORNER=SS openroad -exit -no_init flow/top/route_check.tcl,$(TOP_BUILD)/routed_SS.spef)
	$(call top_run,recover,env CORNER=SS openroad -exit -no_init flow/top/recover.tcl,$@)

# Timing of the final database on extracted parasitics, one corner a
# session
$(TOP_BUILD)/reports/route_timing_SS.txt $(TOP_BUILD)/reports/route_timing_TT.txt $(TOP_BUILD)/reports/route_timing_FF.txt &: $(TOP_BUILD)/stamps/route_check.sha256
	$(call top_run,route_check_ss,env ROUTE_DB=recovered CORNER=SS openroad -exit -no_init flow/top/route_check.tcl,$(TOP_BUILD)/reports/route_timing_SS.txt)
	$(call top_run,route_check_tt,env ROUTE_DB=recovered CORNER=TT openroad -exit -no_init flow/top/route_check.tcl,$(TOP_BUILD)/reports/route_timing_TT.txt)
	$(call top_run,route_check_ff,env ROUTE_DB=recovered CORNER=FF openroad -exit -no_init flow/top/route_check.tcl,$(TOP_BUILD)/reports/route_timing_FF.txt)
	@grep -H -E '^(tns|wns|worst slack)' $(TOP_BUILD)/reports/route_timing_SS.txt $(TOP_BUILD)/reports/route_timing_FF.txt

# ------------------------------------------------------------------
# Fill, final database, netlist, GDS and picture
# ------------------------------------------------------------------
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/stamps/finish.sha256
	$(call top_run,finish,openroad -exit -no_init flow/top/finish.tcl,$(TOP_BUILD)/final.odb)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TILE_GDS)
	$(call top_run,stream,klayout -zz -r flow/top/stream.py -rd def_file=$(TOP_BUILD)/final.def \
	    -rd gds_file=$@ -rd tile_gds=$(TILE_GDS) -rd platform_dir=$(TOP_PLATFORM) \
	    -rd lefs="$(TOP_LEFS) $(TILE_LEF)",$@)
