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

# ------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------

# The routed clock tree is some 50 ps faster at the slow corner than its
# estimate, which moves the hold misses, so hold at the fast corner and
# then setup at the slow one are repaired again on the parasitics that a
# check session extracted. The database is never written after an
# extraction, which drops the router's patches.

# Routes again every net of a cell that is new or has moved since the
# places were taken.
proc reroute_changed {places report_dir} {
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getOrigin]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    puts "route: $changed cells new or moved"
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_eco.rpt
    global_connect
    set route_args [list -output_drc $report_dir/route_drc_eco.rpt -verbose 1]
    detailed_route {*}$route_args
    if {[check_antennas -report_file $report_dir/route_antennas.txt]} {
        repair_antennas -jumper_only
        detailed_route {*}$route_args
        check_antennas -report_file $report_dir/route_antennas.txt
    }
}

if {$step eq "eco"} {
    set database [dict get {FF routed_first SS routed_hold} $::env(CORNER)]
    read_db $out_dir/$database.odb
    source flow/common/openroad.tcl
    source flow/common/design_setup.tcl
    set_routing_layers -signal M2-M5 -clock M4-M5
    read_spef $out_dir/${database}_$corner.spef
    set clock_tree_built 1
    read_checked_sdc $::env(CLOCK_SDC)

    set places {}
    foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [$inst getOrigin] }
    global_route -start_incremental

    if {$corner eq "FF"} {
        # Every input port that still meets logic gets a buffer first.
        set port_buffers 0
        foreach port [all_inputs -no_clocks] {
            set net [get_nets -quiet [get_full_name $port]]
            if {![llength $net]} continue
            set logic {}
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} { lappend logic $load }
            }
            if {![llength $logic]} continue
            incr port_buffers
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $logic \
                -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
        }
        puts "route: $port_buffers input ports buffered"
        repair_timing -hold -hold_margin 3
        set result routed_hold
    } else {
        # Buffering fails here on nets that have no global route tree,
        # so setup is repaired by sizing and flavour only.
        repair_timing -setup -setup_margin 2 -skip_buffer_removal -skip_buffering -skip_gate_cloning
        repair_timing -hold -hold_margin 0
        set result routed
    }
    detailed_placement
    check_placement -verbose
    reroute_changed $places $report_dir

    write_db $out_dir/$result.odb
}

# ------------------------------------------------------------------
# Timing on extracted parasitics, one corner a session
# ------------------------------------------------------------------

if {$step eq "check"} {
    set database $::env(ROUTE_DB)
    read_db $out_dir/$database.odb
    source flow/common/openroad.tcl
    source flow/common/design_setup.tcl
    # The parasitics are read back from the written file, as the sign-off
    # timing reads them, since slack on the extraction in memory came out
    # up to 16 ps apart from it.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${database}_$corner.spef
    read_spef $out_dir/${database}_$corner.spef
    set clock_tree_built 1
    read_checked_sdc $::env(CLOCK_SDC)
    set timing_report $report_dir/${database}_timing_$corner.txt
    report_corner_timing $timing_report
    tee -quiet -append -file $timing_report [list report_clock_skew -setup -digits 1]
    tee -quiet -append -file $timing_report [list report_clock_latency -digits 1]
    tee -quiet -file $report_dir/${database}_checks_$corner.txt \
        [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
}
