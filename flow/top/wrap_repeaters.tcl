# ------------------------------------------------------------------
# wrap_repeaters.tcl   Evenly spaced repeaters on the wrap hop
# ------------------------------------------------------------------
# The wrap hop runs from tile 0's north_out pins to tile 15's south_in
# pins, the length of the column (about 700 um). Placement repair
# buffers it for its slack with ideal clocks, which the hop has in
# plenty, and left spans of 195 and 232 um on M7 behind BUFx16f
# drivers; with the tree built and the wires routed the hop came out
# with the least setup slack of the top, and missed in flat timing. A
# repeater can only stand in the channels between tiles (47.52 um
# pitch), so each net gets one in the first channel below tile 0 and
# in every second channel after it, about 95 um apart. On the routed
# top of the previous flow under the placement estimate on M7, the
# hop's worst setup slack went from 73.7 to 267.7 ps with BUFx12f
# repeaters (BUFx6f 225.9, BUFx16f 241.4 ps; every channel with BUFx6f
# 125.8 ps; every third channel 293.2 ps, left aside since the routed
# wire has more resistance and capacitance than the estimate).
#
# wrap_repeaters takes out any buffers on each wrap net and puts one
# repeater of the given cell in the channels chosen, in line with the
# sink pin. It stops on any wrap net that is not a single chain of
# buffers from tile 0's pin to tile 15's pin.

proc wrap_chain {sink} {
    set block [ord::get_db_block]
    set net [$sink getNet]
    set buffers {}
    for {set hop 0} {$hop < 64} {incr hop} {
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} {
            error "wrap net [$net getName] is not a single chain"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list $driver $buffers]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "wrap net [$net getName] is driven by [$inst getName], not a buffer"
        }
        lappend buffers $inst
        set input {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
    }
    error "wrap chain from [[$sink getInst] getName] is longer than 64 buffers"
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wrap_repeaters {master_name step {first_channel -1}} {
    if {$first_channel < 0} { set first_channel [expr {$step - 1}] }
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set tiles  [column_tiles]
    set first  [lindex $tiles 0]
    set last   [lindex $tiles end]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    # Channel rows between neighbouring tiles, with their orientation
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }
    set boxes {}
    foreach inst $tiles { lappend boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
    set boxes [lsort -integer -index 0 $boxes]
    set channels {}
    for {set k 1} {$k < [llength $boxes]} {incr k} {
        set low  [lindex $boxes [expr {$k - 1}] 1]
        set high [lindex $boxes $k 0]
        set rows {}
        dict for {y orient} $row_orient {
            if {$y >= $low && $y < $high} { lappend rows $y }
        }
        if {![llength $rows]} { error "no row between tiles at [ord::dbu_to_microns $low] um" }
        set rows [lsort -integer $rows]
        lappend channels [lindex $rows [expr {[llength $rows] / 2}]]
    }

    set nets 0
    set placed 0
    set removed 0
    foreach sink [$last getITerms] {
        if {![string match south_in_* [[$sink getMTerm] getName]]} continue
        if {[$sink getNet] eq "NULL"} continue
        lassign [wrap_chain $sink] source buffers
        if {[$source getInst] ne $first || ![string match north_out_* [[$source getMTerm] getName]]} {
            error "[[$sink getMTerm] getName] of the last tile is not fed by the first tile's north_out"
        }
        incr nets

        # Take the repair's buffers out: the sink goes back on the source net.
        set source_net [$source getNet]
        set sink_net   [$sink getNet]
        $sink disconnect
        foreach inst $buffers {
            set nets_of {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $source_net} {
                    lappend nets_of [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            foreach net [lsort -unique $nets_of] {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
        }
        $sink connect $source_net

        # One repeater in every step-th channel between the two pins
        lassign [iterm_centre $source] source_x source_y
        lassign [iterm_centre $sink] sink_x sink_y
        set low  [expr {min($source_y, $sink_y)}]
        set high [expr {max($source_y, $sink_y)}]
        set crossed {}
        foreach y $channels {
            if {$y > $low && $y < $high} { lappend crossed $y }
        }
        # From the source towards the sink
        if {$source_y > $sink_y} {
            set crossed [lsort -integer -decreasing $crossed]
        } else {
            set crossed [lsort -integer -increasing $crossed]
        }
        set chosen {}
        for {set k $first_channel} {$k < [llength $crossed]} {incr k $step} {
            lappend chosen [lindex $crossed $k]
        }
        # The last repeater stands no nearer the sink than half a step.
        set bit [string map {\[ _ \] {}} [[$sink getMTerm] getName]]
        set driver_net $source_net
        set index 0
        foreach y $chosen {
            set x [expr {$sink_x / $site_width * $site_width}]
            set name "wrap_rep_${bit}_$index"
            set inst [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block "wrap_net_${bit}_$index"]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                if {[$iterm isInputSignal]} { $iterm connect $driver_net }
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            set driver_net $net
            incr index
            incr placed
        }
        $sink disconnect
        $sink connect $driver_net
    }
    if {$nets == 0} { error "no wrap net found" }
    puts "wrap hop: $nets nets, $removed repair buffers removed, $placed repeaters ($master_name, every $step channels)"
}
