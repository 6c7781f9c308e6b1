# ------------------------------------------------------------------
# route.tcl   Top global and detailed routing on M2 to M7
# ------------------------------------------------------------------
source flow/top/views.tcl
source flow/top/reports.tcl
set step $::env(ROUTE_STEP)
file mkdir $build/reports

# The constraints come before the parasitics, since set_load on a
# supply port crashed the timer once parasitics were estimated.
proc open_checkpoint {odb} {
    read_db $odb
    uplevel #0 source flow/common/design_setup.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set ::clock_tree_built 1
    read_checked_sdc $::env(TOP_SDC)
}

# ------------------------------------------------------------------
# Global route, setup repair and congestion at the slow corner
# ------------------------------------------------------------------
if {$step eq "global"} {
    open_checkpoint $build/cts.odb

    # The strip and the channels keep a margin on M2 and M3 for pin
    # access. The layers above keep their full capacity, since the power
    # straps already take a quarter of M6 and M7 and a margin there left
    # overflow beside them.
    set_global_routing_layer_adjustment M2-M3 0.2
    set_global_routing_layer_adjustment M4-M7 0.0

    # The column nets must end on M6 and M7. Without the resistance
    # aware layer assignment the router took eq_valid down the side strip
    # on M3 and M5, 150 ps slower to tile 12.
    tee -quiet -file $build/reports/route_global.txt [list global_route -resistance_aware \
        -congestion_report_file $build/reports/route_congestion.rpt -verbose]

    # The hold buffers come from the fast corner, which this session
    # cannot see, so setup repair may not remove buffers.
    estimate_parasitics -global_routing
    report_corner_timing $build/reports/route_global_timing_before.txt
    repair_design
    allow_tile_setup_variation
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
    global_connect
    estimate_parasitics -global_routing
    report_corner_timing $build/reports/route_global_timing_SS.txt
    write_db $build/route_global.odb
}

# ------------------------------------------------------------------
# Hold on global route parasitics at the fast corner alone
# ------------------------------------------------------------------
if {$step eq "hold"} {
    open_checkpoint $build/route_global.odb
    set_global_routing_layer_adjustment M2-M3 0.2
    set_global_routing_layer_adjustment M4-M7 0.0
    global_route -resistance_aware
    estimate_parasitics -global_routing
    report_corner_timing $build/reports/route_global_timing_FF_before.txt
    # scan_en is freed of its case analysis for the repair, so that its
    # paths to the scan flops of the shift mode get hold buffers too.
    unset_case_analysis [get_ports scan_en]
    allow_tile_hold_variation
    repair_timing -hold -hold_margin 3
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
    report_corner_timing $build/reports/route_global_timing_FF.txt
    write_db $build/route_hold.odb
}

# ------------------------------------------------------------------
# Hold of the shift mode at the slow corner alone
# ------------------------------------------------------------------
# The clock reaches the top's registers some 490 ps after the pin at
# the slow corner, and scan_en, timed from the mean arrival with its
# case analysis freed, missed hold into their SE pins there by 55 ps
# in an earlier run, though not at the fast corner.
if {$step eq "hold_slow"} {
    open_checkpoint $build/route_hold.odb
    set_global_routing_layer_adjustment M2-M3 0.2
    set_global_routing_layer_adjustment M4-M7 0.0
    global_route -resistance_aware
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports scan_en]
    allow_tile_hold_variation
    repair_timing -hold -hold_margin 3
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
    report_corner_timing $build/reports/route_global_timing_SS_hold.txt
    write_db $build/route_hold_slow.odb
}

# ------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------
# Detailed routing starts only when global routing left no overflow,
# which global_route itself enforces, and the slow corner's setup slack
# is no worse than the gate below.
if {$step eq "detail"} {
    set setup_gate -20.0
    set channel [open $build/reports/route_global_timing_SS.txt]
    set text [read $channel]
    close $channel
    if {![regexp {worst slack max (-?[0-9.]+)} $text -> worst]} {
        error "no setup slack in the global route report"
    }
    if {$worst < $setup_gate} {
        error "setup slack $worst ps after global route is below $setup_gate ps"
    }

    open_checkpoint $build/route_hold_slow.odb
    set_global_routing_layer_adjustment M2-M3 0.2
    set_global_routing_layer_adjustment M4-M7 0.0
    global_route -resistance_aware
    set route_arguments [list -output_drc $build/reports/route_drc.rpt -verbose 1]
    detailed_route {*}$route_arguments
    if {[check_antennas -report_file $build/reports/route_antennas.txt]} {
        repair_antennas -jumper_only
        detailed_route {*}$route_arguments
        check_antennas -report_file $build/reports/route_antennas.txt
    }

    # The database is written before extraction, which drops the
    # router's patches.
    write_db $build/routed_first.odb
}
