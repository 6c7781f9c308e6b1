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

    # Trunk from the pin down the column centre, one buffer every second
    # channel, to the root between tiles 7 and 8
    set trunk [clock_buffer clk_trunk_0 $clock_buffer_cell $middle_x [expr {[$core yMax] - 2 * $row_height}]]
    foreach load $sinks { $load disconnect }
    [$trunk findITerm A] connect $clock_net
    foreach {level k} {1 2 2 4 3 6} {
        set next [clock_buffer clk_trunk_$level $clock_buffer_cell $middle_x [above $k]]
        drive $trunk [list [$next findITerm A]]
        set trunk $next
    }
    set root [clock_buffer clk_root $clock_buffer_cell $middle_x [above 8]]
    drive $trunk [list [$root findITerm A]]

    # Root to the branches between tiles 3 and 4 and between 11 and 12,
    # through a repeater halfway on each side
    set north_repeater [clock_buffer clk_repeater_0 $clock_buffer_cell $middle_x [above 6]]
    set south_repeater [clock_buffer clk_repeater_1 $clock_buffer_cell $middle_x [above 10]]
    drive $root [list [$north_repeater findITerm A] [$south_repeater findITerm A]]
    set north_branch [clock_buffer clk_branch_0 $clock_buffer_cell $middle_x [above 4]]
    set south_branch [clock_buffer clk_branch_1 $clock_buffer_cell $middle_x [above 12]]
    drive $north_repeater [list [$north_branch findITerm A]]
    drive $south_repeater [list [$south_branch findITerm A]]

    # Branches to the four groups of four tiles, between tiles 1 and 2,
    # 5 and 6, 9 and 10, 13 and 14
    set groups {}
    foreach {branch group} [list $north_branch 0 $north_branch 1 $south_branch 2 $south_branch 3] {
        dict set groups $group [clock_buffer clk_group_$group $clock_buffer_cell $middle_x [above [expr {4 * $group + 2}]]]
    }
    drive $north_branch [list [[dict get $groups 0] findITerm A] [[dict get $groups 1] findITerm A]]
    drive $south_branch [list [[dict get $groups 2] findITerm A] [[dict get $groups 3] findITerm A]]

    # ------------------------------------------------------------------
    # Tile leaves
    # ------------------------------------------------------------------
    # Each tile has a leaf buffer in the channel above it. A group's
    # leaves lie 2, 1, 0 and 1 pitches from its buffer, so the nearer
    # ones stand sideways by half the difference. Wire from the group
    # buffer to every tile pin is then two pitches and half a channel.
    set leaf_offset {0 0.5 1.0 0.5}
    set leaves {}
    for {set k 0} {$k < 16} {incr k} {
        set offset [expr {[lindex $leaf_offset [expr {$k % 4}]] * $pitch}]
        set side [expr {$k % 2 ? 1 : -1}]
        set leaf [clock_buffer clk_leaf_$k $clock_buffer_cell [expr {$middle_x + $side * $offset}] [above $k]]
        drive $leaf [list [[lindex $tiles $k] findITerm clk]]
        lappend leaves $leaf
    }

    # ------------------------------------------------------------------
    # Top register taps
    # ------------------------------------------------------------------
    # The top's registers take their clock from a tap at leaf level, so
    # a delay chain can bring them to the arrival of the tile registers.
    # The registers beside a tile take the tap of that tile, and those
    # of the top strip take a tap of their own above tile 0.
    set strip_bottom [[[lindex $tiles 0] getBBox] yMax]
    set tile_registers {}
    set strip_registers {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$y >= $strip_bottom} {
            lappend strip_registers $iterm
            continue
        }
        set nearest 0
        for {set k 1} {$k < 16} {incr k} {
            if {abs($y - [lindex $pin_y $k]) < abs($y - [lindex $pin_y $nearest])} { set nearest $k }
        }
        dict lappend tile_registers $nearest $iterm
    }

    set taps {}
    dict for {k registers} $tile_registers {
        set offset [expr {[lindex $leaf_offset [expr {$k % 4}]] * $pitch}]
        set side [expr {$k % 2 ? 1 : -1}]
        set tap [clock_buffer clk_tap_$k $clock_buffer_cell [expr {$middle_x + $side * $offset}] [above $k]]
        drive $tap $registers
        dict set taps $k $tap
    }
    set strip_tap [clock_buffer clk_tap_strip $clock_buffer_cell $middle_x [above 0]]
    set strip_net [drive $strip_tap $strip_registers]
    puts "cts: [llength $strip_registers] registers in the top strip, [llength [concat {*}[dict values $tile_registers]]] beside the tiles"

    for {set group 0} {$group < 4} {incr group} {
        set loads {}
        for {set k [expr {4 * $group}]} {$k < 4 * $group + 4} {incr k} {
            lappend loads [[lindex $leaves $k] findITerm A]
            if {[dict exists $taps $k]} { lappend loads [[dict get $taps $k] findITerm A] }
        }
        if {$group == 0} { lappend loads [$strip_tap findITerm A] }
        drive [dict get $groups $group] $loads
    }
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
    # column tree stays as placed. It is built to a clock slew of 60 ps
    # at the slow corner, which leaves a margin at the typical one. No
    # wide-spacing rule goes on its nets, because global routing had to
    # drop it again on the delay chains to clear the strip.
    set clock_slew_limit 60
    set_max_transition $clock_slew_limit -clock_path [all_clocks]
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

    balance_clock {estimate_parasitics -placement}
    detailed_placement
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

    set_max_transition 320 [current_design]
    repair_design
    repair_timing -setup -setup_margin 5 -repair_tns 100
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
    set_max_transition 320 [current_design]
    report_corner_timing $build/reports/cts_hold_before.txt

    # scan_en is freed of its case analysis for the repair, so that its
    # paths to the scan flops of the shift mode get hold buffers too.
    unset_case_analysis [get_ports scan_en]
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
    set_max_transition 320 [current_design]
    report_corner_timing $build/reports/cts_timing_$corner.txt
    report_clock_balance $build/reports/cts_clock_tree_$corner.txt
}
