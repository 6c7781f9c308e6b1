# ------------------------------------------------------------------
# port_clock.tcl   Clock balance of the tile's port registers
# ------------------------------------------------------------------
# The registers behind the tile's data ports meet the top's registers
# and the other tiles' port registers, so their clock arrivals count in
# the spread that flat timing reads over the whole column. The tree
# builder balances every register of the tile together, and its slew
# repair later adds a buffer level ahead of some leaves, which left the
# port registers spread over about 50 ps. This step brings each of them
# to the tile's mean register arrival, the reference of the port
# budgets, on the placement estimate of the slow corner.

# The names of the registers behind the data ports: the set that
# views_clock.tcl and the flat timing read. Clock and scan enable reach
# every flop and are left out.
proc port_register_names {} {
    set found {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in {clk scan_en}} continue
        # The supply ports are left out: get_fanin crashed on them.
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } elseif {$direction eq "output"} {
            set ends [get_fanin -to $port -startpoints_only -flat]
        } else {
            continue
        }
        foreach end $ends {
            set cell [get_cells -quiet -of_objects $end]
            if {[llength $cell] && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
                dict set found [get_full_name $cell] 1
            }
        }
    }
    if {![dict size $found]} { error "port_clock: no port registers found" }
    return [dict keys $found]
}

# Clock pins of the named registers
proc port_clock_pins {names} {
    return [lmap name $names {
        get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == input && is_clock"
    }]
}

# Clock arrival midway between early and late, in ps
proc port_pin_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc port_group_mean {pins} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins { port_pin_arrival $pin }]] / [llength $pins]}]
}

proc port_group_latest {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { port_pin_arrival $pin }]]
}

# Worst slew at the given pins and at the input pins on the nets of the
# given anchor pins. Timer objects are used throughout, since the
# database escapes the brackets in its names and the timer's patterns
# would not match them.
proc port_group_slew {pins anchors} {
    set worst 0.0
    foreach anchor $anchors {
        foreach pin [get_pins -of_objects [get_nets -of_objects $anchor] -filter "direction == input"] {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Clock pins of the registers below a clock buffer, through the buffers
# and clock gates under it
proc port_clock_sinks {buffer_name} {
    set found {}
    set nets [get_nets -of_objects [get_pins $buffer_name/Y]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|ICG)} $master]} {
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $out]
                    if {[llength $next]} { lappend nets $next }
                }
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                lappend found $pin
            }
        }
    }
    return $found
}

# The slew repair of the tree stage hangs each split buffer on the net
# that it relieves, so that its loads stand one buffer level below the
# other loads of that net: about 35 ps later at SS, for a sixth of the
# tile's registers. Each split buffer whose net a buffer drives moves
# up to that buffer's input net, so that both stand at one depth, and
# takes the size that brings the mean arrival of its registers nearest
# the target, with every slew on its input and output nets under the
# limit.
proc level_split_buffers {target slew_limit} {
    set block [ord::get_db_block]
    set sizes {BUFx8 BUFx12f BUFx16f BUFx24}
    set moved 0
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_split_* [$buffer getName]]} continue
        set input [$buffer findITerm A]
        set net [$input getNet]
        set driver_term [$net getFirstOutput]
        if {$driver_term eq "NULL"} continue
        set driver [$driver_term getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        if {$parent eq "NULL"} continue
        set name [$buffer getName]
        set pins [port_clock_sinks $name]
        if {![llength $pins]} continue
        set kept [[$buffer getMaster] getName]
        set before [expr {[port_group_mean $pins] - $target}]
        $input disconnect
        $input connect $parent
        set best {}
        set best_error 1e9
        foreach size $sizes {
            replace_cell [get_cells $name] ${size}_ASAP7_75t_SL
            estimate_parasitics -placement
            set error [expr {abs([port_group_mean $pins] - $target)}]
            if {$error >= $best_error} continue
            if {[port_group_slew $pins [get_pins [list $name/A $name/Y]]] > $slew_limit} continue
            set best $size
            set best_error $error
        }
        if {$best eq "" || $best_error >= abs($before)} {
            $input disconnect
            $input connect $net
            replace_cell [get_cells $name] $kept
            estimate_parasitics -placement
            puts [format "port_clock: split buffer %s left on %s, its %d registers %.1f ps from the target" \
                $name [$net getName] [llength $pins] $before]
            continue
        }
        replace_cell [get_cells $name] ${best}_ASAP7_75t_SL
        estimate_parasitics -placement
        incr moved
        puts [format "port_clock: split buffer %s up to %s as %s, its %d registers %.1f to %.1f ps from the target" \
            $name [$parent getName] $best [llength $pins] $before $best_error]
    }
    puts "port_clock: $moved split buffers moved up a level"
}

# Takes a buffer out again: its loads go back on the net of its input.
proc port_remove_buffer {buffer} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set own [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$own getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    $input disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own
}

# Port registers only ever take delay here, since a buffer that moved a
# late group up the tree loaded a net there and delayed every register
# below it. The target is the latest port register less the tolerance.
# The early port registers on each clock net, more than the tolerance
# before the target, take a buffer of their own on that net, at their
# centre, in the size that brings their mean nearest the target with
# every slew under the limit and none of them past the latest; a group
# still short takes a second buffer the same way. A buffer that brings
# its group no nearer is taken out.
proc balance_port_clocks {names tolerance slew_limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
    set pins [port_clock_pins $names]
    set times [lmap pin $pins { port_pin_arrival $pin }]
    set latest [tcl::mathfunc::max {*}$times]
    set target [expr {$latest - $tolerance}]
    puts [format "port_clock: port registers %.1f to %.1f ps, target %.1f ps" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]

    set groups {}
    foreach pin $pins time $times {
        if {$time >= $target - $tolerance} continue
        dict lappend groups [[sta::sta_to_db_pin $pin] getNet] $pin
    }

    set kept 0
    set removed 0
    dict for {net group} $groups {
        set net_name [$net getName]
        set start [expr {[port_group_mean $group] - $target}]

        # The group's centre
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getOrigin] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {double($sum_x) / [llength $group] / $dbu}]
        set y [expr {double($sum_y) / [llength $group] / $dbu}]

        set chosen {}
        for {set stage 0} {$stage < 2} {incr stage} {
            set before [expr {[port_group_mean $group] - $target}]
            if {$before >= -$tolerance} break
            # The names given to insert_buffer are prefixes, to which it
            # adds a count.
            set created [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $group -location [list $x $y] \
                -buffer_name clkbuf_port_ -net_name clk_port_]
            set name [get_full_name $created]
            set best ""
            set best_error [expr {abs($before)}]
            foreach size $sizes {
                replace_cell [get_cells $name] ${size}_ASAP7_75t_SL
                estimate_parasitics -placement
                set error [expr {abs([port_group_mean $group] - $target)}]
                if {$error >= $best_error} continue
                if {[port_group_latest $group] > $latest} continue
                if {[port_group_slew $group [get_pins [list $name/A $name/Y]]] > $slew_limit} continue
                set best $size
                set best_error $error
            }
            if {$best eq ""} {
                port_remove_buffer [$block findInst $name]
                estimate_parasitics -placement
                break
            }
            replace_cell [get_cells $name] ${best}_ASAP7_75t_SL
            estimate_parasitics -placement
            lappend chosen $best
        }
        if {[llength $chosen]} {
            incr kept [llength $chosen]
            puts [format "port_clock: %3d registers on %s, %s, %.1f to %.1f ps from the target" \
                [llength $group] $net_name [join $chosen " and "] $start [expr {[port_group_mean $group] - $target}]]
        } else {
            incr removed
            puts [format "port_clock: %3d registers on %s left as they are, %.1f ps from the target" \
                [llength $group] $net_name $start]
        }
    }
    puts "port_clock: [dict size $groups] groups, $kept buffers kept, $removed groups left as they are"
}

# Range of the port registers' clock arrival and the tile's mean
proc report_port_clocks {names file} {
    set pins [port_clock_pins $names]
    set times [lmap pin $pins { port_pin_arrival $pin }]
    set handle [open $file w]
    puts $handle [format "port registers %d, clock arrival %.1f to %.1f ps (spread %.1f ps), mean over every register %.1f ps" \
        [llength $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [mean_clock_arrival clk]]
    close $handle
}
