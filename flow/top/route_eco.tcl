# ------------------------------------------------------------------
# route_eco.tcl   Top repair rounds on extracted parasitics after
#                 detailed routing
# ------------------------------------------------------------------
source flow/top/views.tcl
source flow/top/reports.tcl
source flow/common/eco_route.tcl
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

# Balances the routed column tree on extracted parasitics, where the
# tile pins spread more than their placement estimate. The aim is the
# spread of the effective arrivals: each tile pin plus the mean clock
# arrival at the tile's port registers (tile_insertion), and each top
# register. While the earliest of
# them is a tile pin, its leaf takes the size that lifts it and gives
# the narrowest spread, no more than a picosecond wider than before,
# among the sizes that keep its loads under 56 ps;
# while it is a top register half a buffer before the rest of its tap's
# group, it gets a delay buffer of its own, and while it is a register
# tap, the tap gets a delay buffer ahead of it if its group still ends
# before the latest arrival. The search ends when no move applies, or
# after 40 moves.
proc balance_routed_clock {} {
    set block [ord::get_db_block]
    set tiles [column_tiles]
    set insertion [tile_insertion]
    set leaf_sizes {BUFx12f BUFx8 BUFx6f BUFx4f BUFx3 BUFx2}
    set slew_target 56
    set delay_buffer_cell BUFx4f_ASAP7_75t_SL
    set tile_pins [lmap tile $tiles { get_pins "[$tile getName]/clk" }]
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_tap_(strip|[0-9]+)[we]?$} [$inst getName]]} continue
        set names [clock_sinks $inst]
        if {[llength $names]} { dict set taps $inst [lmap name $names { get_pins $name/CLK }] }
    }

    # Earliest and latest effective arrival, what holds the earliest,
    # and where each tap's group ends
    proc effective_range {tile_pins insertion taps} {
        set low 1e9
        set high -1e9
        set earliest {}
        for {set k 0} {$k < 16} {incr k} {
            set time [expr {[arrival [lindex $tile_pins $k]] + $insertion}]
            if {$time < $low} { set low $time; set earliest [list leaf $k] }
            if {$time > $high} { set high $time }
        }
        set ends {}
        dict for {tap pins} $taps {
            set times [lmap pin $pins { arrival $pin }]
            set order [lsort -real -indices $times]
            set first [lindex $times [lindex $order 0]]
            set last [lindex $times [lindex $order end]]
            dict set ends $tap $last
            if {$first < $low} {
                set low $first
                # A lone early register, half a buffer before the rest of
                # its group, is moved alone.
                set second [expr {[llength $order] > 1 ? [lindex $times [lindex $order 1]] : $first}]
                if {$second - $first > 7.5} {
                    set earliest [list register [lindex $pins [lindex $order 0]]]
                } else {
                    set earliest [list tap $tap]
                }
            }
            if {$last > $high} { set high $last }
        }
        return [list $low $high $earliest $ends]
    }

    size_routed_clock $tile_pins $insertion $taps $slew_target

    set changes 0
    for {set round 0} {$round < 40} {incr round} {
        lassign [effective_range $tile_pins $insertion $taps] low high earliest ends
        set spread [expr {$high - $low}]
        lassign $earliest kind item
        if {$kind eq "leaf"} {
            # Leaf sizes do not order by delay here, so every size is
            # tried, and the one that gives the narrowest spread while
            # lifting the earliest arrival is kept.
            set leaf [get_cells clk_leaf_$item]
            set kept [get_property $leaf ref_name]
            set best $kept
            set best_spread [expr {$spread + 1.0}]
            foreach size $leaf_sizes {
                set cell ${size}_ASAP7_75t_SL
                if {$cell eq $kept} continue
                replace_cell $leaf $cell
                if {[output_slew $leaf] > $slew_target} continue
                lassign [effective_range $tile_pins $insertion $taps] new_low new_high
                if {$new_low > $low + 0.1 && $new_high - $new_low < $best_spread} {
                    set best $cell
                    set best_spread [expr {$new_high - $new_low}]
                }
            }
            replace_cell $leaf $best
            if {$best eq $kept} break
        } elseif {$kind eq "register"} {
            # A delay buffer in front of the register alone
            if {[arrival $item] + 20.0 > $high} break
            set cell [get_cells -of_objects $item]
            set inst [sta::sta_to_db_inst $cell]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $delay_buffer_cell -load_pins [list $item] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clk_register_delay -net_name clk_register_delay_net
        } else {
            # A delay buffer ahead of the tap, if its group still ends
            # before the latest arrival with it
            if {[dict get $ends $item] + 15.0 > $high} break
            lassign [$item getLocation] x y
            insert_buffer -buffer_cell $delay_buffer_cell -load_pins [get_pins [$item getName]/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name "[$item getName]_delay" -net_name "[$item getName]_delay_net"
        }
        incr changes
    }
    lassign [effective_range $tile_pins $insertion $taps] low high
    puts [format "clock: %d changes to the routed tree, spread %.1f ps" $changes [expr {$high - $low}]]
}

# Routing takes the two halves of the column tree onto different
# layers: the half below the node above tile 7 runs a pitch more across
# the column and the half below the node above tile 8 a pitch more along
# it, and their tile pins came out 8 ps apart at SS where the estimate
# had them within 3 ps. Before the search above, the cells of the tree
# are sized on the extracted parasitics, each to the size that gives the
# narrowest spread of its measure with its loads under the slew target:
# the two nodes below the root and then every leaf, twice, for the tile
# pins' spread, and then the delay buffer next to each register tap, and
# the tap, for the distance of its group's mean from the tile pins'
# mean plus the tile's insertion.
proc size_routed_cell {cell sizes slew_target measure} {
    set kept [get_property $cell ref_name]
    set best $kept
    set best_value [uplevel 1 $measure]
    set start $best_value
    foreach size $sizes {
        set master ${size}_ASAP7_75t_SL
        if {$master eq $kept} continue
        replace_cell $cell $master
        if {[output_slew $cell] > $slew_target} continue
        set value [uplevel 1 $measure]
        if {$value < $best_value - 0.1} {
            set best $master
            set best_value $value
        }
    }
    replace_cell $cell $best
    return [expr {$best ne $kept}]
}

proc size_routed_clock {tile_pins insertion taps slew_target} {
    set pin_spread {
        set times [lmap pin $tile_pins { arrival $pin }]
        expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
    }
    set times [lmap pin $tile_pins { arrival $pin }]
    set before [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set changed 0
    foreach name {clk_node_7 clk_node_8} {
        incr changed [size_routed_cell [get_cells $name] {BUFx8 BUFx12f BUFx16f BUFx24} $slew_target $pin_spread]
    }
    for {set pass 0} {$pass < 2} {incr pass} {
        for {set k 0} {$k < 16} {incr k} {
            incr changed [size_routed_cell [get_cells clk_leaf_$k] {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} $slew_target $pin_spread]
        }
    }
    set times [lmap pin $tile_pins { arrival $pin }]
    set after [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "clock: %d tree cells resized, tile pins %.1f to %.1f ps apart" $changed $before $after]

    set target [expr {[tcl::mathop::+ {*}$times] / 16.0 + $insertion}]
    set tuned 0
    dict for {tap pins} $taps {
        set distance {
            set sum 0.0
            foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
            expr {abs($sum / [llength $pins] - $target)}
        }
        set driver [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
        if {[string match "[$tap getName]_delay*" [$driver getName]]} {
            incr tuned [size_routed_cell [get_cells [$driver getName]] {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} $slew_target $distance]
        }
        incr tuned [size_routed_cell [get_cells [$tap getName]] {BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} $slew_target $distance]
    }
    puts "clock: $tuned tap and delay buffers resized"
}

# ------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------
# Setup is repaired by sizing alone, since buffering failed on nets
# without a global route tree. Cells that repair left alone are locked
# while the new and resized ones are legalized, and the top is then
# routed again on its guides.

# Legalizes the new and resized cells while every other cell is locked.
# The tile's rounds give new cells a free site on each side; the delay
# buffers at the top's clock taps, in the channels, found no such room
# (DPL-0011), so the top places them without padding. The whole route
# that follows serves pin access.
proc top_legalize {places} {
    set changed [eco_changed $places]
    set locked {}
    set firm {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $changed} {
            # A clock buffer that the balance resized is fixed in place
            # (FIRM) and would keep its overlap: it moves like the rest.
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                lappend firm $inst
            }
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $firm { $inst setPlacementStatus FIRM }
    check_placement -verbose
}

# Three rounds, each on the parasitics extracted from the database
# before it: the clock balance and setup at SS, hold at FF, and slews
# and setup at SS last, so that no later reroute moves a repaired slew.
if {$step eq "eco"} {
    set round $::env(ECO_ROUND)
    set source [dict get {balance routed_first hold routed_balanced slew routed_hold} $round]
    set result [dict get {balance routed_balanced hold routed_hold slew routed} $round]
    open_checkpoint $build/$source.odb
    read_spef $build/${source}_$corner.spef
    report_corner_timing $build/reports/${source}_eco_before_$corner.txt

    set places [eco_places]
    global_route -start_incremental
    if {$round eq "balance"} {
        # The routed clock spreads more than its placement estimate, so
        # the leaves and taps are balanced again on extracted parasitics.
        report_clock_balance $build/reports/${source}_clock_tree_before_balance_$corner.txt
        balance_routed_clock
        report_clock_balance $build/reports/${source}_clock_tree_after_balance_$corner.txt
        repair_design
        allow_tile_setup_variation
        repair_timing -setup -setup_margin 3 -skip_buffer_removal -skip_buffering -skip_gate_cloning
    } elseif {$round eq "hold"} {
        unset_case_analysis [get_ports scan_en]
        allow_tile_hold_variation
        repair_timing -hold -hold_margin 5
        set_case_analysis 0 [get_ports scan_en]
    } else {
        repair_design
        allow_tile_setup_variation
        repair_timing -setup -setup_margin 3 -skip_buffer_removal -skip_buffering -skip_gate_cloning
    }
    top_legalize $places
    eco_reroute $places $build/reports
    write_db $build/$result.odb
}
