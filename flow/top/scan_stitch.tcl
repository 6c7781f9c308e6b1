# ------------------------------------------------------------------
# scan_stitch.tcl   Top chains 4 and 5 by clock and location
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Centre of an instance or of a port's first pin, in dbu
proc place_of {object} {
    if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of the flops from one port to another: nearest neighbour first,
# then 2-opt on Manhattan length until no reversal shortens the path.
# Both ports stay at the ends.
proc chain_order {start_port end_port flops} {
    set points [list [place_of $start_port]]
    foreach inst $flops { lappend points [place_of $inst] }
    lappend points [place_of $end_port]
    set count [llength $points]

    set path {0}
    set left {}
    for {set i 1} {$i < $count - 1} {incr i} { lappend left $i }
    set current 0
    while {[llength $left]} {
        lassign [lindex $points $current] cx cy
        set best_at 0
        set best_length inf
        set at 0
        foreach i $left {
            lassign [lindex $points $i] x y
            set length [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$length < $best_length} { set best_length $length; set best_at $at }
            incr at
        }
        set current [lindex $left $best_at]
        lappend path $current
        set left [lreplace $left $best_at $best_at]
    }
    lappend path [expr {$count - 1}]

    set xs {}
    set ys {}
    foreach i $path {
        lassign [lindex $points $i] x y
        lappend xs $x
        lappend ys $y
    }
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set ax [lindex $xs $i]
            set ay [lindex $ys $i]
            set bx [lindex $xs [expr {$i + 1}]]
            set by [lindex $ys [expr {$i + 1}]]
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs [expr {$j + 1}]]
                set dy [lindex $ys [expr {$j + 1}]]
                set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 0} {
                    set from [expr {$i + 1}]
                    set path [lreplace $path $from $j {*}[lreverse [lrange $path $from $j]]]
                    set xs   [lreplace $xs   $from $j {*}[lreverse [lrange $xs   $from $j]]]
                    set ys   [lreplace $ys   $from $j {*}[lreverse [lrange $ys   $from $j]]]
                    set bx [lindex $xs $from]
                    set by [lindex $ys $from]
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
    }
    return [lmap i [lrange $path 1 end-1] { lindex $flops [expr {$i - 1}] }]
}

# ------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------
set chain_clocks {4 clk 5 cfg_clk}
set members {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set source [lindex [$clock_net getBTerms] 0]
    if {$source eq "" || [$source getName] ni [dict values $chain_clocks]} {
        error "scan stitch: [$inst getName] is clocked by [$clock_net getName], which starts no chain"
    }
    dict lappend members [$source getName] $inst
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
# Each SDFH has only QN, so the chain inverts at every flop. A chain
# must not end on the first stage of a synchronizer, whose output may
# feed its second stage alone, so such a flop moves one place up.
set scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set tie_insts {}
dict for {chain clock} $chain_clocks {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set order [chain_order $scan_in $scan_out [dict get $members $clock]]
    while {[string match *sync.first_reg* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    set length 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        incr length
    }

    # The port buffer took a tie cell in the netlist. It now takes the
    # last flop of the chain, and the tie goes.
    set port_net [$scan_out getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend tie_insts [$iterm getInst] }
    }
    $buffer_input disconnect
    $buffer_input connect $previous
    puts "scan stitch: chain $chain ($clock) has $length flops"
}

foreach inst $tie_insts {
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {[llength [$net getITerms]] > 1} continue
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
}
