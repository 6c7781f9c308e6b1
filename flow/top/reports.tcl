# ------------------------------------------------------------------
# reports.tcl   Clock balance and slack reports of the top
# ------------------------------------------------------------------

# Clock arrival midway between early and late, in ps
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [expr {($late + $early) / 2.0}]
}

# The tile's own insertion delay at this corner, from its timing view:
# midway between the rising min and max clock tree paths.
proc tile_insertion {} {
    set channel [open $::env(TILE_LIB_$::corner)]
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

# Balances the column tree on the session's parasitics: each early tile
# leaf takes the weakest size that brings its tile pin nearer the latest
# one, and each register tap then gets delay buffers until its registers
# are within half a buffer of the tile registers' mean arrival (tile pin
# plus the tile's insertion from its view). The refresh script updates
# the parasitics after each change: estimates before routing, nothing
# after it, where the extracted parasitics of the unchanged nets stand.
proc balance_clock {refresh} {
    set block [ord::get_db_block]
    set tiles [column_tiles]
    set tap_registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_tap_(strip|[0-9]+)$} [$inst getName]]} continue
        dict set tap_registers $inst [clock_sinks $inst]
    }

    # Equal wire does not give equal delay here, because the leaves on
    # the long side of a group share its upper wire. Each early leaf,
    # the earliest first, takes the weakest size that brings its tile
    # pin nearer the latest one.
    set leaf_sizes {BUFx12f BUFx8 BUFx6f BUFx4f BUFx3 BUFx2}
    set tile_pins [lmap tile $tiles { get_pins "[$tile getName]/clk" }]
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
            if {$trial >= $error} break
            set error $trial
            set kept [get_property $leaf ref_name]
        }
        replace_cell $leaf $kept
        uplevel #0 $refresh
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
            set net [get_nets [[[$tap findITerm Y] getNet] getName]]
            lassign [$tap getLocation] x y
            insert_buffer -buffer_cell $delay_buffer_cell \
                -load_pins [get_pins -of_objects $net -filter "direction == input"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name "[$tap getName]_delay" -net_name "[$tap getName]_delay_net"
            incr added
            incr late
        }
        if {!$late} break
        uplevel #0 $refresh
    }
    puts "clock: $added delay buffers after the register taps"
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
    puts $handle [format "Clock balance at %s, tile insertion from its view %.1f ps" $::corner $insertion]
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
        if {![regexp {^clk_tap_(strip|[0-9]+)$} [$inst getName]]} continue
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
