# ------------------------------------------------------------------
# route_eco.tcl   Tile repair rounds on extracted parasitics after
#                 detailed routing, and the timing of each corner
# ------------------------------------------------------------------

# The settings, the report procedure and the step come from route.tcl,
# whose own step runs only for ROUTE_STEP=route.
source flow/tile/route.tcl
source flow/common/eco_route.tcl

# ------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------

# The routed clock tree is some 50 ps faster at the slow corner than its
# estimate, which moves the hold misses, so hold at the fast corner and
# then setup at the slow one are repaired again on the parasitics that a
# check session extracted. The database is never written after an
# extraction, which drops the router's patches. Only new and resized
# cells move, and the block is then routed again on its guides.

if {$step eq "eco"} {
    set database [dict get {FF routed_first SS routed_hold} $::env(CORNER)]
    read_db $out_dir/$database.odb
    source flow/common/openroad.tcl
    source flow/common/design_setup.tcl
    set_routing_layers -signal M2-M5 -clock M4-M5
    read_spef $out_dir/${database}_$corner.spef
    set clock_tree_built 1
    read_checked_sdc $::env(CLOCK_SDC)

    set places [eco_places]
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
        # Hold inside the tile reads 4 to 6 ps worse in flat timing than
        # alone, so the tile keeps 10 ps at FF.
        repair_timing -hold -hold_margin 10
        set result routed_hold
    } else {
        # Buffering fails here on nets that have no global route tree,
        # so setup is repaired by sizing and flavour only.
        repair_timing -setup -setup_margin 2 -skip_buffer_removal -skip_buffering -skip_gate_cloning
        repair_timing -hold -hold_margin 0
        set result routed
    }
    eco_legalize $places
    eco_reroute $places $report_dir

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
