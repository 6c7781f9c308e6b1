# ------------------------------------------------------------------
# route_check.tcl   Routed top timing and clock balance, one corner
# ------------------------------------------------------------------
source flow/top/views.tcl
source flow/top/reports.tcl

# The recovered database, or an earlier one of the repair rounds
set database recovered
if {[info exists ::env(ROUTE_DB)]} { set database $::env(ROUTE_DB) }
read_db $build/$database.odb
source flow/common/design_setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)

# The extracted parasitics go through a SPEF, because the timer saw
# none of them when extraction followed the constraints in one session.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/${database}_$corner.spef
read_spef $build/${database}_$corner.spef
set prefix [dict get {recovered route routed route_routed routed_first route_first routed_balanced route_balanced routed_hold route_repaired_hold} $database]
tee -quiet -file $build/reports/${prefix}_annotation_$corner.txt [list report_parasitic_annotation]

report_corner_timing $build/reports/${prefix}_timing_$corner.txt
report_clock_balance $build/reports/${prefix}_clock_tree_$corner.txt
