# ------------------------------------------------------------------
# reports.tcl   Clock balance and slack reports of the top
# ------------------------------------------------------------------

# Clock arrival midway between early and late, in ps
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [expr {($late + $early) / 2.0}]
}

# The tile's own insertion delay at this corner: the mean clock arrival
# at its port registers below its clk port, which the tile flow writes
# beside the timing view of the final layout. The views of the placed
# tile have no such file; for them it is the midpoint of the view's
# rising min and max clock tree paths.
proc tile_insertion {} {
    set lib $::env(TILE_LIB_$::corner)
    set port_clock [file rootname $lib].port_clock
    if {[string match *_final_* [file tail $lib]]} {
        set channel [open $port_clock]
        set line [gets $channel]
        close $channel
        if {![regexp {port registers ([0-9.]+) ps} $line -> value]} {
            error "$port_clock gives no mean clock arrival"
        }
        return $value
    }
    set channel [open $lib]
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> found]} { set kind $found }
        if {$kind ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
            set path($kind) $value
            set kind ""
        }
    }
    close $channel
    if {![info exists path(min)] || ![info exists path(max)]} {
        error "the tile view has no clock tree path"
    }
    puts "clock: tile insertion from the view's clock tree path, since $lib is not of the final layout"
    return [expr {($path(min) + $path(max)) / 2.0}]
}

# Registers below a clock buffer, through the buffers under it
proc clock_sinks {buffer} {
    set found {}
    set nets [list [[$buffer findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

# Mean clock arrival at the named registers' clock pins
proc mean_arrival {names} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [arrival [get_pins $name/CLK]]}] }
    return [expr {$sum / [llength $names]}]
}

# Worst slew at the loads of a clock buffer's output, in ps
proc output_slew {cell} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    return [tcl::mathfunc::max 0 {*}[lmap pin [get_pins -of_objects $net -filter "direction == input"] { get_property $pin slew_max }]]
}

# Clock pins whose slew exceeds the target, in ps
proc slow_clock_pins {target} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
        if {[get_property $pin slew_max] > $target} { lappend pins $pin }
    }
    return $pins
}

proc cell_location {cell} {
    lassign [[sta::sta_to_db_inst $cell] getOrigin] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A clock buffer whose loads exceed the slew target takes the next
# larger size, for up to three rounds, and is freed for legalization.
# The register taps keep their size, since a tap loads its tile's leaf
# and a larger one delays that tile's clock pin. Where the largest is not enough
# the wire is too long, and the loads near its far end get a buffer of
# their own, halfway along when they lie far from the driver.
proc repair_clock_slew {target refresh} {
    set larger {BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24}
    set upsized 0
    for {set round 0} {$round < 3} {incr round} {
        uplevel #0 $refresh
        set drivers {}
        foreach pin [slow_clock_pins $target] {
            set outputs [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $outputs]} { dict set drivers [get_full_name $outputs] [get_cells -of_objects $outputs] }
        }
        set resized 0
        dict for {name driver} $drivers {
            if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} [get_property $driver ref_name] -> size flavour]} continue
            if {![dict exists $larger $size] || [string match clk_tap_* $name]} continue
            [sta::sta_to_db_inst $driver] setPlacementStatus PLACED
            replace_cell $driver [dict get $larger $size]_$flavour
            incr resized
        }
        incr upsized $resized
        if {!$resized} break
    }

    set reach 20.0
    set split 0
    for {set round 0} {$round < 3} {incr round} {
        uplevel #0 $refresh
        set far_pins {}
        foreach pin [slow_clock_pins $target] {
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
            lassign [cell_location [get_cells -of_objects $pin]] far_x far_y
            set loads {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                lassign [cell_location [get_cells -of_objects $load]] x y
                if {abs($x - $far_x) + abs($y - $far_y) > $reach} continue
                lappend loads $load
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $loads]}]
            set y [expr {$sum_y / [llength $loads]}]
            lassign [cell_location [get_cells -of_objects $driver]] driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 2 * $reach} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            incr split
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
                -buffer_name clk_slew_$split -net_name clk_slew_net_$split
        }
    }
    uplevel #0 $refresh
    puts "clock: $upsized clock buffers upsized and $split clock nets split for slew"
}

# Balances the column tree on the session's parasitics: each early tile
# leaf takes the weakest size that brings its tile pin nearer the latest
# one, and each register tap then gets delay buffers ahead of it, so
# that the tap still drives the long wire to its registers, until they
# are within half a buffer of the tile port registers' mean arrival
# (tile pin plus tile_insertion), and the buffer next to each tap is
# sized to the nearest arrival (tune_tap_delays). The refresh script updates
# the parasitics after each change: estimates before routing, nothing
# after it, where the extracted parasitics of the unchanged nets stand.
proc balance_clock {refresh} {
    set block [ord::get_db_block]
    set tiles [column_tiles]
    set tap_registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_tap_(strip|[0-9]+)[we]?$} [$inst getName]]} continue
        dict set tap_registers $inst [clock_sinks $inst]
    }

    # Equal wire does not give equal delay here, because the leaves on
    # the long side of a group share its upper wire. Each early leaf,
    # the earliest first, takes the weakest size that brings its tile
    # pin nearer the latest one and keeps its loads within the slew
    # target, 8 ps under the limit, since routing adds up to 7 ps.
    set ::clock_slew_target 52
    set leaf_sizes {BUFx12f BUFx8 BUFx6f BUFx4f BUFx3 BUFx2}
    set tile_pins [lmap tile $tiles { get_pins "[$tile getName]/clk" }]
    # The latest pin moves as leaves are sized, so the sizing runs up to
    # three passes.
    for {set pass 0} {$pass < 3} {incr pass} {
        set times [lmap pin $tile_pins { arrival $pin }]
        set latest [tcl::mathfunc::max {*}$times]
        set order {}
        for {set k 0} {$k < 16} {incr k} {
            lappend order [list $k [expr {$latest - [lindex $times $k]}]]
        }
        foreach entry [lsort -real -decreasing -index 1 $order] {
            set k [lindex $entry 0]
            set leaf [get_cells clk_leaf_$k]
            set error [expr {abs($latest - [arrival [lindex $tile_pins $k]])}]
            set kept [get_property $leaf ref_name]
            set now [lsearch $leaf_sizes [string map {_ASAP7_75t_SL {}} $kept]]
            foreach size [lrange $leaf_sizes [expr {$now + 1}] end] {
                if {$error < 1.0} break
                replace_cell $leaf ${size}_ASAP7_75t_SL
                uplevel #0 $refresh
                set trial [expr {abs($latest - [arrival [lindex $tile_pins $k]])}]
                if {$trial >= $error || [output_slew $leaf] > $::clock_slew_target} break
                set error $trial
                set kept [get_property $leaf ref_name]
            }
            replace_cell $leaf $kept
            uplevel #0 $refresh
        }
        set times [lmap pin $tile_pins { arrival $pin }]
        if {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] < 2.0} break
    }
    set times [lmap pin $tile_pins { arrival $pin }]
    puts [format "clock: tile clock pins within %.1f ps after leaf sizing" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

    set delay_buffer_cell BUFx4f_ASAP7_75t_SL
    set delay_step 15.0
    set insertion [tile_insertion]
    set added 0
    for {set round 0} {$round < 40} {incr round} {
        set late 0
        set target [expr {[tcl::mathop::+ {*}[lmap pin $tile_pins { arrival $pin }]] / 16.0 + $insertion}]
        dict for {tap names} $tap_registers {
            if {[mean_arrival $names] + $delay_step / 2 >= $target} continue
            lassign [$tap getLocation] x y
            insert_buffer -buffer_cell $delay_buffer_cell -load_pins [get_pins [$tap getName]/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name "[$tap getName]_delay" -net_name "[$tap getName]_delay_net"
            incr added
            incr late
        }
        if {!$late} break
        uplevel #0 $refresh
    }
    puts "clock: $added delay buffers ahead of the register taps"
    tune_tap_delays $tap_registers $tile_pins $insertion $refresh
}

# A buffer's step leaves each tap's group up to half a step from the
# target. The delay buffer next to each tap then takes the size that
# brings the group's mean nearest the target, and a group still more
# than 5 ps early gets one more buffer, sized the same way and taken out
# again where no size helps.
proc tune_tap_delays {tap_registers tile_pins insertion refresh} {
    set block [ord::get_db_block]
    set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    set target [expr {[tcl::mathop::+ {*}[lmap pin $tile_pins { arrival $pin }]] / 16.0 + $insertion}]
    set resized 0
    set added 0
    dict for {tap names} $tap_registers {
        set error [expr {[mean_arrival $names] - $target}]
        set tap_input [$tap findITerm A]
        set delay [[[$tap_input getNet] getFirstOutput] getInst]
        set fresh 0
        if {![string match "[$tap getName]_delay*" [$delay getName]]} {
            if {$error > -5.0} continue
            lassign [$tap getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$tap getName]/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name "[$tap getName]_delay" -net_name "[$tap getName]_delay_net"
            set delay [[[$tap_input getNet] getFirstOutput] getInst]
            set fresh 1
        }
        set cell [get_cells [$delay getName]]
        set kept [get_property $cell ref_name]
        set best_error [expr {$fresh ? 1e9 : abs($error)}]
        foreach size $sizes {
            replace_cell $cell ${size}_ASAP7_75t_SL
            uplevel #0 $refresh
            set trial [expr {abs([mean_arrival $names] - $target)}]
            if {$trial < $best_error && [output_slew $cell] <= $::clock_slew_target} {
                set best_error $trial
                set kept ${size}_ASAP7_75t_SL
            }
        }
        if {$fresh && $best_error >= abs($error)} {
            # No size helps: the tap goes back on its leaf's net.
            set input_net [[$delay findITerm A] getNet]
            set own [$tap_input getNet]
            $tap_input disconnect
            [$delay findITerm A] disconnect
            $tap_input connect $input_net
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $own
            uplevel #0 $refresh
            continue
        }
        replace_cell $cell $kept
        uplevel #0 $refresh
        if {$fresh} { incr added } else { incr resized }
    }
    puts "clock: $resized delay buffers sized and $added added to bring the taps to the target"
}

# Clock pins of the tiles and of the top's registers, by group
proc clock_groups {} {
    set groups {}
    foreach tile [column_tiles] {
        dict lappend groups tiles [get_pins "[$tile getName]/clk"]
    }
    foreach pin [all_registers -clock_pins -clock clk] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fafnir_tile"} continue
        dict lappend groups registers $pin
    }
    foreach pin [all_registers -clock_pins -clock cfg_clk] {
        dict lappend groups config $pin
    }
    return $groups
}

# Skew and insertion of one corner in a report
proc report_clock_balance {file} {
    set insertion [tile_insertion]
    set groups [clock_groups]
    set handle [open $file w]
    puts $handle [format "Clock balance at %s, tile insertion to its port registers %.1f ps" $::corner $insertion]
    puts $handle ""
    puts $handle [format "%-34s %6s %9s %9s %9s" group pins "min ps" "max ps" "spread"]
    set effective {}
    dict for {group pins} $groups {
        set times [lmap pin $pins { arrival $pin }]
        if {$group eq "tiles"} {
            lappend effective {*}[lmap time $times { expr {$time + $insertion} }]
        } elseif {$group eq "registers"} {
            lappend effective {*}$times
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $handle [format "%-34s %6d %9.1f %9.1f %9.1f" $group [llength $pins] $low $high [expr {$high - $low}]]
    }
    set low  [tcl::mathfunc::min {*}$effective]
    set high [tcl::mathfunc::max {*}$effective]
    puts $handle [format "%-34s %6d %9.1f %9.1f %9.1f" "tile registers and top registers" [llength $effective] $low $high [expr {$high - $low}]]
    puts $handle ""
    puts $handle "Top registers by clock tap"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clk_tap_(strip|[0-9]+)[we]?$} [$inst getName]]} continue
        set times [lmap name [clock_sinks $inst] { arrival [get_pins $name/CLK] }]
        if {![llength $times]} continue
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $handle [format "  %-32s %6d %9.1f %9.1f %9.1f" [$inst getName] [llength $times] $low $high [expr {$high - $low}]]
    }
    puts $handle ""
    puts $handle "Tile clock pins"
    foreach pin [dict get $groups tiles] {
        puts $handle [format "  %-32s %9.1f" [get_full_name $pin] [arrival $pin]]
    }
    puts $handle [format "mean clk arrival at the top registers %9.1f ps" [mean_clock_arrival clk]]
    puts $handle [format "mean cfg_clk arrival                  %9.1f ps" [mean_clock_arrival cfg_clk]]
    set slowest 0.0
    set slowest_pin ""
    foreach pin [concat [all_registers -clock_pins] [dict get $groups tiles]] {
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
    }
    puts $handle [format "worst clock pin slew                   %9.1f ps at %s" $slowest $slowest_pin]
    close $handle
}

# Writes the slack figures of this session's corner.
proc report_corner_timing {file} {
    tee -quiet -file $file [list report_tns -digits 1]
    tee -quiet -append -file $file [list report_wns -digits 1]
    tee -quiet -append -file $file [list report_worst_slack -max -digits 1]
    tee -quiet -append -file $file [list report_worst_slack -min -digits 1]
    tee -quiet -append -file $file [list report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1]
    tee -quiet -append -file $file [list report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1]
    tee -quiet -append -file $file [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
}
