# ------------------------------------------------------------------
# route.tcl   Tile global and detailed routing on M2 to M5
# ------------------------------------------------------------------

source flow/common/platform.tcl
set out_dir $::env(TILE_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir
set step $::env(ROUTE_STEP)

# Writes the slack figures of this session's corner.
proc report_corner_timing {file} {
    tee -quiet -file $file [list report_units]
    tee -append -file $file [list report_tns -digits 1]
    tee -append -file $file [list report_wns -digits 1]
    tee -append -file $file [list report_worst_slack -max -digits 1]
    tee -append -file $file [list report_worst_slack -min -digits 1]
    tee -quiet -append -file $file [list report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1]
    tee -quiet -append -file $file [list report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1]
}

if {$step eq "route"} {
    read_db $out_dir/cts.odb
    source flow/common/openroad.tcl
    source flow/common/design_setup.tcl
    set clock_tree_built 1
    estimate_parasitics -placement
    read_checked_sdc $::env(CLOCK_SDC)

    # ------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------

    # Nothing of the tile may be above M5, where the top drops its M6
    # onto the straps.
    set_routing_layers -signal M2-M5 -clock M4-M5
    set_global_routing_layer_adjustment M2-M5 0.25
    pin_access
    tee -quiet -file $report_dir/route_global.txt [list global_route \
        -congestion_report_file $report_dir/route_congestion.rpt -verbose]

    # ------------------------------------------------------------------
    # Repair on global route parasitics
    # ------------------------------------------------------------------

    # The hold buffers come from the fast corner, which this session
    # cannot see, so setup repair may not remove buffers.
    estimate_parasitics -global_routing
    report_corner_timing $report_dir/route_global_timing_before.txt
    repair_design
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
    repair_timing -hold -hold_margin 0
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
    global_connect
    estimate_parasitics -global_routing
    report_corner_timing $report_dir/route_global_timing.txt

    # ------------------------------------------------------------------
    # Detailed route and antennas
    # ------------------------------------------------------------------

    set route_args [list -output_drc $report_dir/route_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    if {[check_antennas -report_file $report_dir/route_antennas.txt]} {
        repair_antennas -jumper_only
        detailed_route {*}$route_args
        check_antennas -report_file $report_dir/route_antennas.txt
    }

    write_db $out_dir/routed_first.odb
}
