# ------------------------------------------------------------------
# route_check.tcl   Routed top timing and clock balance, one corner
# ------------------------------------------------------------------
source flow/top/views.tcl
source flow/top/reports.tcl

read_db $build/routed.odb
source flow/common/design_setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)

# The extracted parasitics go through a SPEF, because the timer saw
# none of them when extraction followed the constraints in one session.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/routed_$corner.spef
read_spef $build/routed_$corner.spef
tee -quiet -file $build/reports/route_annotation_$corner.txt [list report_parasitic_annotation]

set_max_transition 320 [current_design]
report_corner_timing $build/reports/route_timing_$corner.txt
report_clock_balance $build/reports/route_clock_tree_$corner.txt
