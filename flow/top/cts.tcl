# ------------------------------------------------------------------
# cts.tcl   Top clock tree, setup and hold repair
# ------------------------------------------------------------------
source flow/top/views.tcl
source flow/top/reports.tcl
set step $::env(CTS_STEP)
file mkdir $build/reports

# Timing session on a checkpoint, clocks propagated. The constraints
# come before the parasitics, since set_load on a supply port crashed
# the timer once parasitics were estimated.
proc open_checkpoint {odb} {
    read_db $odb
    uplevel #0 source flow/common/design_setup.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_wire_rc -signal -layer M6
    set_wire_rc -clock -layer M6
    set ::clock_tree_built 1
    read_checked_sdc $::env(TOP_SDC)
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Column tree by hand
# ------------------------------------------------------------------
# The hand-built part is an odb edit in a session of its own, since
# the timer crashed on later updates when it shared one with them.
if {$step eq "tree"} {
    read_db $build/placed.odb

    set block [ord::get_db_block]
    set tiles [column_tiles]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }
    set core [$block getCoreArea]

    # New clock buffer at x y (dbu), on the row below that point
    proc clock_buffer {name master x y} {
        global block row_orient row_height core
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        if {![dict exists $row_orient $y]} { error "no row at [ord::dbu_to_microns $y] um for $name" }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [expr {int($x)}] $y
        $inst setPlacementStatus PLACED
        return $inst
    }

    # A buffer's output drives the given input pins over a new net
    proc drive {buffer loads} {
        global block
        set net [odb::dbNet_create $block "[$buffer getName]_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        return $net
    }

    # ------------------------------------------------------------------
    # Tree geometry
    # ------------------------------------------------------------------
    # Every tile clock pin is at the middle of the tile's north edge, so
    # the pins stand one tile pitch apart on one vertical line. Nodes sit
    # in the middle of a channel, the channel above tile k being the one
    # between tiles k-1 and k, and for tile 0 the same height above it
    # in the top strip.
    set pin_x {}
    set pin_y {}
    foreach tile $tiles {
        set box [[[$tile getMaster] findMTerm clk] getBBox]
        lassign [$tile getLocation] x y
        lappend pin_x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        lappend pin_y [expr {$y + [$box yMax]}]
    }
    set middle_x [lindex $pin_x 0]
    set pitch    [expr {[lindex $pin_y 0] - [lindex $pin_y 1]}]
    set channel  [expr {[[[lindex $tiles 0] getBBox] yMin] - [[[lindex $tiles 1] getBBox] yMax]}]
    proc above {k} {
        global pin_y channel
        return [expr {[lindex $pin_y $k] + $channel / 2}]
    }

    set clock_buffer_cell BUFx12f_ASAP7_75t_SL
    set clock_net [[$block findBTerm clk] getNet]
    set sinks [$clock_net getITerms]

    # Buffers that share a channel stand in lanes a few microns apart.
    set lane [ord::microns_to_dbu 3.0]
    set half [expr {$pitch / 2}]

    # Every node of the tree below the root stands in a channel, and its
    # two children stand the same length of wire from it: the nodes that
    # drive tiles 2j and 2j+2 (tiles 4i+0 and 4i+2, 4i+1 and 4i+3) sit
    # in the channel between, one pitch from each. Pairing neighbors
    # instead, as an earlier tree did, left one tile of each pair a pitch
    # more wire, and those tiles 10 ps later at SS. Each leaf stands at
    # its tile's clock pin. Nets span at most two pitches of wire, since
    # nets of four pitches broke the 60 ps slew limit at SS on their wire
    # alone, so the longer hops have a repeater every pitch.
    #
    # Trunk from the pin down the column centre, one buffer in every
    # channel, to the root half a pitch west of the centre in the channel
    # above tile 7. The root drives the node above tile 7, half a pitch
    # east, and the node above tile 8, a pitch below itself: one pitch
    # of wire to each.
    set trunk [clock_buffer clk_trunk_0 $clock_buffer_cell $middle_x [expr {[$core yMax] - 2 * $row_height}]]
    foreach load $sinks { $load disconnect }
    [$trunk findITerm A] connect $clock_net
    for {set k 1} {$k <= 6} {incr k} {
        set next [clock_buffer clk_trunk_$k $clock_buffer_cell [expr {$middle_x - 5 * $lane}] [above $k]]
        drive $trunk [list [$next findITerm A]]
        set trunk $next
    }
    set root [clock_buffer clk_root $clock_buffer_cell [expr {$middle_x - $half}] [above 7]]
    drive $trunk [list [$root findITerm A]]

    # Repeaters in each channel between channels from_k and to_k, each
    # driving the next; returns the first and the last, or two empty
    # names where the channels are neighbors.
    proc chain {name from_k to_k lane_x} {
        set step [expr {$to_k > $from_k ? 1 : -1}]
        set previous ""
        set first ""
        for {set k [expr {$from_k + $step}]} {$k != $to_k} {incr k $step} {
            set repeater [clock_buffer ${name}_$k $::clock_buffer_cell $lane_x [above $k]]
            if {$previous eq ""} {
                set first $repeater
            } else {
                drive $previous [list [$repeater findITerm A]]
            }
            set previous $repeater
        }
        return [list $first $previous]
    }

    # Node positions: level 3 above tiles 7 and 8, level 2 above tiles
    # 3, 4, 11 and 12, level 1 above tiles 1, 2, 5, 6, 9, 10, 13 and 14.
    # The level-3 nodes' chains run beside them, half a pitch east and
    # west of the centre, and end half a pitch from the level-2 nodes,
    # which stand a lane west (3, 11) and east (4, 12) of the centre.
    # A chain of a level-2 node runs in a lane that gives both level-2
    # nodes' chains three lanes of wire across to the level-1 nodes. The
    # lanes: trunk -5, leaves 0, level-1 nodes +2, register taps +4.
    set node(7)  [clock_buffer clk_node_7  $clock_buffer_cell [expr {$middle_x + $half}] [above 7]]
    set node(8)  [clock_buffer clk_node_8  $clock_buffer_cell [expr {$middle_x - $half}] [above 8]]
    drive $root [list [$node(7) findITerm A] [$node(8) findITerm A]]
    foreach {k x} {3 -1 11 -1 4 1 12 1} {
        set node($k) [clock_buffer clk_node_$k $clock_buffer_cell [expr {$middle_x + $x * $lane}] [above $k]]
    }
    foreach k {1 2 5 6 9 10 13 14} {
        set node($k) [clock_buffer clk_node_$k $clock_buffer_cell [expr {$middle_x + 2 * $lane}] [above $k]]
    }

    # Each node drives two chains, one up and one down, of equal length;
    # a chain's last repeater, or the node itself, drives the child.
    set children {7 {3 11} 8 {4 12} 3 {1 5} 4 {2 6} 11 {9 13} 12 {10 14}}
    set chain_x [dict create \
        7 [expr {$middle_x + $half - $lane}] 8 [expr {$middle_x - $half + $lane}] \
        3 [expr {$middle_x - $lane}] 11 [expr {$middle_x - $lane}] \
        4 [expr {$middle_x + 3 * $lane}] 12 [expr {$middle_x + 3 * $lane}]]
    dict for {parent pair} $children {
        set loads {}
        foreach child $pair {
            lassign [chain clk_chain_${parent}_$child $parent $child [dict get $chain_x $parent]] first last
            if {$first eq ""} {
                lappend loads [$node($child) findITerm A]
            } else {
                lappend loads [$first findITerm A]
                drive $last [list [$node($child) findITerm A]]
            }
        }
        drive $node($parent) $loads
    }

    # Tile leaves at the clock pins; each level-1 node drives the leaves
    # of the tiles one channel above and below it.
    set leaves {}
    for {set k 0} {$k < 16} {incr k} {
        set leaf [clock_buffer clk_leaf_$k $clock_buffer_cell $middle_x [above $k]]
        drive $leaf [list [[lindex $tiles $k] findITerm clk]]
        lappend leaves $leaf
    }
    foreach k {1 2 5 6 9 10 13 14} {
        drive $node($k) [list [[lindex $leaves [expr {$k - 1}]] findITerm A] \
                              [[lindex $leaves [expr {$k + 1}]] findITerm A]]
    }

    # ------------------------------------------------------------------
    # Top register taps
    # ------------------------------------------------------------------
    # The top's registers take their clock from a tap on the output of a
    # tile's leaf, so a delay chain can bring them to the arrival of the
    # tile registers. The registers beside a tile take the taps of that
    # tile, and those of the top strip taps of their own on the leaf of
    # tile 0, so that the leaves' input nets carry no taps. The registers
    # more than 50 um west or east of the column centre take a tap of
    # their own (names ending in w or e): one register in the west side
    # strip, on the tap of the registers at the centre, came out 60 ps
    # after the rest behind the slew repair's buffers on the way.
    set strip_bottom [[[lindex $tiles 0] getBBox] yMax]
    set side_reach [ord::microns_to_dbu 50.0]
    set groups {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set side ""
        if {$x < $middle_x - $side_reach} { set side w }
        if {$x > $middle_x + $side_reach} { set side e }
        if {$y >= $strip_bottom} {
            dict lappend groups strip$side $iterm
            continue
        }
        set nearest 0
        for {set k 1} {$k < 16} {incr k} {
            if {abs($y - [lindex $pin_y $k]) < abs($y - [lindex $pin_y $nearest])} { set nearest $k }
        }
        dict lappend groups $nearest$side $iterm
    }

    set taps {}
    set counts {}
    dict for {group registers} $groups {
        regexp {^(strip|[0-9]+)([we]?)$} $group -> k side
        set lane_x [dict get {"" 4 w 3 e 5} $side]
        if {$k eq "strip"} {
            set x [expr {$middle_x + ($lane_x + 1) * $lane}]
            set leaf 0
            set channel 0
        } else {
            set x [expr {$middle_x + $lane_x * $lane}]
            set leaf $k
            set channel $k
        }
        set tap [clock_buffer clk_tap_$group $clock_buffer_cell $x [above $channel]]
        drive $tap $registers
        [$tap findITerm A] connect [[[lindex $leaves $leaf] findITerm Y] getNet]
        dict incr counts [expr {$k eq "strip" ? "strip" : "tiles"}] [llength $registers]
    }
    puts "cts: [dict get $counts strip] registers in the top strip, [dict get $counts tiles] beside the tiles, [dict size $groups] taps"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match clk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
    global_connect
    write_db $build/cts_tree.odb
}

# ------------------------------------------------------------------
# Local trees of the top registers and cfg_clk
# ------------------------------------------------------------------
if {$step eq "local"} {
    read_db $build/cts_tree.odb
    source flow/common/design_setup.tcl
    read_checked_sdc $::env(TOP_SDC)
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_wire_rc -signal -layer M6
    set_wire_rc -clock -layer M6
    set block [ord::get_db_block]

    set tap_nets {}
    foreach inst [$block getInsts] {
        if {[string match clk_tap_* [$inst getName]]} { lappend tap_nets [[[$inst findITerm Y] getNet] getName] }
    }

    # The tree builder sees only the register taps and cfg_clk, so the
    # column tree stays as placed. No wide-spacing rule goes on its nets,
    # because global routing had to drop it again on the delay chains to
    # clear the strip.
    clock_tree_synthesis \
        -clk_nets [concat $tap_nets cfg_clk] \
        -root_buf BUFx12f_ASAP7_75t_SL \
        -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
        -sink_clustering_enable \
        -dont_use_dummy_load \
        -apply_ndr none
    detailed_placement
    global_connect
    write_db $build/cts_local.odb
}

# ------------------------------------------------------------------
# Delay chains to the tile registers' arrival
# ------------------------------------------------------------------
# A tile's registers see its clock pin plus the tile's own insertion
# from its view. Each tap gets delay buffers after it until its
# registers are within half a buffer of the mean of that over the 16
# tiles, measured at this corner. This runs in a fresh session because
# the constraints could not be read again after the tree builder.
if {$step eq "balance"} {
    open_checkpoint $build/cts_local.odb
    set block [ord::get_db_block]
    set tiles [column_tiles]

    # Global routing takes the clock nets down to M4 as well, where the
    # routed slews of long nets came out 1.6 times the estimate on M6.
    # The slews are therefore repaired on an M4 estimate, to the limit
    # less 8 ps, and the tree is balanced on the M6 estimate as before.
    repair_clock_slew 52 {set_wire_rc -clock -layer M4; estimate_parasitics -placement}
    set_wire_rc -clock -layer M6
    balance_clock {estimate_parasitics -placement}
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match clk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
    global_connect
    estimate_parasitics -placement
    report_clock_balance $build/reports/cts_clock_tree_balanced.txt
    write_db $build/cts_balanced.odb
}

# ------------------------------------------------------------------
# Setup repair at the slow corner
# ------------------------------------------------------------------
# The budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read in a new session.
if {$step eq "repair"} {
    open_checkpoint $build/cts_balanced.odb
    report_corner_timing $build/reports/cts_before_repair.txt

    repair_design
    allow_tile_setup_variation
    # No buffer removal: the wrap hop's repeaters stay (wrap_repeaters.tcl).
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
    detailed_placement
    check_placement -verbose
    global_connect

    estimate_parasitics -placement
    report_clock_balance $build/reports/cts_clock_tree_repaired.txt
    write_db $build/cts_slow.odb
}

# ------------------------------------------------------------------
# Hold repair at the fast corner alone
# ------------------------------------------------------------------
# With both corners in one session the repair reads slow clock arrivals
# at the fast corner, so each corner has a session of its own.
if {$step eq "hold"} {
    open_checkpoint $build/cts_slow.odb
    report_corner_timing $build/reports/cts_hold_before.txt

    # scan_en is freed of its case analysis for the repair, so that its
    # paths to the scan flops of the shift mode get hold buffers too.
    unset_case_analysis [get_ports scan_en]
    allow_tile_hold_variation
    repair_timing -hold -hold_margin 5
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    check_placement -verbose
    global_connect
    write_db $build/cts.odb
}

# ------------------------------------------------------------------
# Timing and clock balance, one corner a session
# ------------------------------------------------------------------
if {$step eq "check"} {
    open_checkpoint $build/cts.odb
    report_corner_timing $build/reports/cts_timing_$corner.txt
    report_clock_balance $build/reports/cts_clock_tree_$corner.txt
}
