# ------------------------------------------------------------------
# cts.tcl   Tile clock tree, setup and hold repair
# ------------------------------------------------------------------

source flow/common/platform.tcl
set out_dir $::env(TILE_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir
set step $::env(CTS_STEP)

# Location of a pin's instance in microns.
proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getOrigin] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Buffers each load of an input port that misses hold, since the hold
# repair leaves nets that a port drives alone, and a buffer shared by
# two loads delays both by what the shorter path needs. Then repairs
# hold in this session's corner.
proc repair_hold {margin} {
    estimate_parasitics -placement
    set count 0
    foreach port [all_inputs -no_clocks] {
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength $net]} continue
        set short {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $load slack_min] < 0} { lappend short $load }
        }
        foreach load $short {
            while {[llength [get_cells -quiet hold_port_$count]]} { incr count }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
                -buffer_name hold_port_$count -net_name hold_port_net_$count
        }
    }
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $margin
    detailed_placement
    check_placement -verbose
    global_connect
}

# ------------------------------------------------------------------
# Tree and setup repair at the slow corner
# ------------------------------------------------------------------

if {$step eq "tree"} {
    read_db $out_dir/placed.odb
    source flow/common/openroad.tcl
    source flow/common/design_setup.tcl
    read_checked_sdc $::env(CLOCK_SDC)
    set_routing_layers -signal M2-M5 -clock M4-M5
    source flow/tile/port_clock.tcl
    set port_registers [port_register_names]

    # The tree is built to the clock slew limit at the slow corner, so
    # that the typical corner keeps a margin under it. SLVT buffers take
    # about 25 ps off the insertion delay, which every port budget loses
    # twice over to the 5% derates.
    set clock_slew_limit  60
    set clock_root_buffer BUFx12f_ASAP7_75t_SL
    set clock_buffers     {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    clock_tree_synthesis \
        -root_buf $clock_root_buffer \
        -buf_list $clock_buffers \
        -sink_clustering_enable \
        -repair_clock_nets
    estimate_parasitics -placement

    # Routing added up to 7 ps to the estimated clock slews at SS, so the
    # tree is held to the limit less 8 ps here. A clock buffer or gate
    # whose loads exceed that takes the next larger size, for up to three
    # rounds.
    set slew_target [expr {$clock_slew_limit - 8}]
    proc slow_clock_pins {target} {
        set pins {}
        foreach pin [get_pins -hierarchical *] {
            if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
            if {[get_property $pin slew_max] > $target} { lappend pins $pin }
        }
        return $pins
    }
    set larger {BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
    set upsized 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set drivers {}
        foreach pin [slow_clock_pins $slew_target] {
            set outputs [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {![llength $outputs]} continue
            set driver [get_cells -of_objects $outputs]
            dict set drivers [get_full_name $driver] $driver
        }
        set resized 0
        dict for {name driver} $drivers {
            if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} [get_property $driver ref_name] -> size flavour]} continue
            if {![dict exists $larger $size]} continue
            replace_cell $driver [dict get $larger $size]_$flavour
            incr resized
        }
        incr upsized $resized
        if {!$resized} break
    }
    puts "cts: $upsized clock drivers upsized for slew"

    # Where the largest driver is not enough, the net is too long: the
    # tree hangs some free registers, and some lower buffers, straight on
    # an upper branch that runs most of the tile's width. The loads near
    # the far end get a buffer of their own, halfway along when they lie
    # far from the driver, for up to three rounds.
    set reach 20.0
    set leaf_buffer BUFx8_ASAP7_75t_SL
    set split_nets {}
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set far_pins {}
        foreach pin [slow_clock_pins $slew_target] {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {![llength $driver]} continue
            set name [get_full_name $net]
            if {[dict exists $far_pins $name] && [get_property [lindex [dict get $far_pins $name] 1] slew_max] >= [get_property $pin slew_max]} continue
            dict set far_pins $name [list $net $pin $driver]
        }
        if {![dict size $far_pins]} break
        dict for {name far} $far_pins {
            lassign $far net pin driver
            lappend split_nets $name
            lassign [pin_location $pin] far_x far_y
            set loads {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                lassign [pin_location $load] x y
                if {abs($x - $far_x) + abs($y - $far_y) > $reach} continue
                lappend loads $load
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $loads]
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
            lassign [pin_location $driver] driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 2 * $reach} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            insert_buffer -buffer_cell $leaf_buffer -load_pins $loads \
                -buffer_name clkbuf_split_[llength $split_nets] -net_name clk_split_[llength $split_nets] \
                -location [list $x $y]
        }
    }
    puts "cts: [llength $split_nets] clock nets split for slew"
    detailed_placement
    global_connect

    # The budgets count from the mean register arrival, which exists
    # only once the tree is built, so the constraints are read again.
    set clock_tree_built 1
    estimate_parasitics -placement
    read_checked_sdc $::env(CLOCK_SDC)

    # Flat timing reads the spread of the port registers' clock over the
    # whole column, so the split buffers are moved up to the depth of
    # their neighbors and the port registers brought within a few
    # picoseconds of each other (flow/tile/port_clock.tcl).
    level_split_buffers [mean_clock_arrival clk] $slew_target
    balance_port_clocks $port_registers 4.0 $slew_target
    detailed_placement
    global_connect
    estimate_parasitics -placement
    report_port_clocks $port_registers $report_dir/cts_port_clock.txt

    set setup_margin 10
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
    global_connect

    # Clock reports
    estimate_parasitics -placement
    set clock_report $report_dir/cts_clock.txt
    set slowest 0.0
    set slowest_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} { set slowest $slew; set slowest_pin [get_full_name $pin] }
    }
    set latency [mean_clock_arrival clk]
    tee -quiet -file $clock_report [list report_clock_skew -setup -digits 1]
    tee -quiet -append -file $clock_report [list report_clock_skew -hold -digits 1]
    tee -quiet -append -file $clock_report [list report_clock_latency -digits 1]
    tee -quiet -append -file $clock_report [list report_cts]
    set summary [open $clock_report a]
    puts $summary [format "mean clock arrival at the registers  %.1f ps" $latency]
    puts $summary [format "worst clock pin slew (SS)            %.1f ps at %s" $slowest $slowest_pin]
    close $summary

    write_db $out_dir/cts_slow.odb
}

# ------------------------------------------------------------------
# Hold repair at the fast corner alone
# ------------------------------------------------------------------

# Hold is repaired at the fast corner only. A buffer there is about 2.5
# times slower at the slow corner, where the same paths need less, so
# repair at the slow corner first only over-buffers. A session with both
# corners loaded stopped after a few buffers.
if {$step eq "hold"} {
    read_db $out_dir/cts_slow.odb
    source flow/common/openroad.tcl
    source flow/common/design_setup.tcl
    set_routing_layers -signal M2-M5 -clock M4-M5
    set clock_tree_built 1
    estimate_parasitics -placement
    read_checked_sdc $::env(CLOCK_SDC)
    repair_hold 2
    write_db $out_dir/cts.odb
}

# ------------------------------------------------------------------
# Timing check, one corner alone
# ------------------------------------------------------------------

if {$step eq "check"} {
    read_db $out_dir/cts.odb
    source flow/common/openroad.tcl
    source flow/common/design_setup.tcl
    set clock_tree_built 1
    estimate_parasitics -placement
    read_checked_sdc $::env(CLOCK_SDC)
    estimate_parasitics -placement
    set check_report $report_dir/cts_check_$corner.txt
    tee -quiet -file $check_report [list report_worst_slack -max -digits 1]
    tee -quiet -append -file $check_report [list report_worst_slack -min -digits 1]
    tee -quiet -append -file $check_report [list report_tns -digits 1]
    tee -quiet -append -file $check_report [list report_checks -path_delay max -group_path_count 10 -digits 1]
    tee -quiet -append -file $check_report [list report_checks -path_delay min -group_path_count 10 -digits 1]
}
