# ------------------------------------------------------------------
# check_top_floorplan.tcl   Placed top against its floorplan targets
# ------------------------------------------------------------------
# openroad -exit -no_init scripts/check_top_floorplan.tcl
# CHECK_ODB names another database than the placed top.
source flow/top/column.tcl

set odb build/fafnir_cpr/placed.odb
if {[info exists ::env(CHECK_ODB)]} { set odb $::env(CHECK_ODB) }
if {![file exists $odb]} {
    puts "FAIL: $odb is missing"
    exit 1
}
read_db $odb

set block   [ord::get_db_block]
set die     [$block getDieArea]
set misses  0

proc judge {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::misses
    }
}

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# ------------------------------------------------------------------
# Tile column
# ------------------------------------------------------------------
set tiles [column_tiles]
set x0 [[lindex $tiles 0] getBBox]
set west_gap [expr {[$x0 xMin] - [$die xMin]}]
set east_gap [expr {[$die xMax] - [$x0 xMax]}]
judge [expr {abs($west_gap - $east_gap) <= 2 * 54}] "tiles centred in x (west [um $west_gap], east [um $east_gap] um)"

for {set k 0} {$k < 16} {incr k} {
    set inst [lindex $tiles $k]
    set box  [$inst getBBox]
    judge [expr {[$inst getOrient] eq "R0"}] "tile $k [$inst getName] is R0"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "tile $k is fixed"
    judge [expr {[$box xMin] == [$x0 xMin]}] "tile $k is in the column"
    judge [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}] "tile $k lies inside the die"
    if {$k > 0} {
        set above [[lindex $tiles [expr {$k - 1}]] getBBox]
        set channel [expr {[$above yMin] - [$box yMax]}]
        judge [expr {$channel > 0 && $channel <= 10000}] "channel between tiles [expr {$k - 1}] and $k is [um $channel] um, at most 10"
    }
}
set top_strip [expr {[$die yMax] - [[[lindex $tiles 0] getBBox] yMax]}]
judge [expr {$top_strip >= 15000 && $top_strip <= 25000}] "top strip north of tile 0 is [um $top_strip] um, about 20"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Pin centre and edge of a port
proc pin_place {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL" || ![llength [$port getBPins]]} { return {} }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge inside
    if {[$box xMin] <= [$::die xMin]} { set edge west }
    if {[$box xMax] >= [$::die xMax]} { set edge east }
    if {[$box yMax] >= [$::die yMax]} { set edge north }
    if {[$box yMin] <= [$::die yMin]} { set edge south }
    return [list $edge $x $y]
}

# Lane pins on their edge, beside their tile, each lane north of the next
foreach {prefix edge width lanes} {eq_data west 16 64 fec_data east 18 64} {
    set wrong_edge {}
    set outside {}
    set order_ok 1
    set previous_low {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set tile [[lindex $tiles [expr {$lane / 4}]] getBBox]
        set high {}
        set low {}
        for {set bit 0} {$bit < $width} {incr bit} {
            set name "$prefix\[[expr {$width * $lane + $bit}]\]"
            set place [pin_place $name]
            if {$place eq "" || [lindex $place 0] ne $edge} {
                lappend wrong_edge $name
                continue
            }
            set y [lindex $place 2]
            if {$y < [$tile yMin] || $y > [$tile yMax]} { lappend outside $name }
            set high [expr {$high eq "" ? $y : max($high, $y)}]
            set low  [expr {$low eq "" ? $y : min($low, $y)}]
        }
        if {$previous_low ne "" && $high ne "" && $high >= $previous_low} { set order_ok 0 }
        set previous_low $low
    }
    judge [expr {![llength $wrong_edge]}] "$prefix pins on the $edge edge ([llength $wrong_edge] elsewhere)"
    judge [expr {![llength $outside]}] "$prefix pins beside their tiles ([llength $outside] outside)"
    judge $order_ok "$prefix lanes in order north to south"
}

set lane_top [expr {[[[lindex $tiles 0] getBBox] yMax]}]
foreach {name edge} {eq_valid west fec_valid east} {
    set place [pin_place $name]
    judge [expr {$place ne "" && [lindex $place 0] eq $edge && [lindex $place 2] > $lane_top}] "$name at the north end of the $edge edge"
}

set north_ports {clk rst_n cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack scan_en}
foreach port [$block getBTerms] {
    if {[regexp {^(cfg_addr|cfg_wdata|cfg_rdata|scan_in|scan_out)\[} [$port getName]]} {
        lappend north_ports [$port getName]
    }
}
set off_north {}
foreach name $north_ports {
    set place [pin_place $name]
    if {$place eq "" || [lindex $place 0] ne "north"} { lappend off_north $name }
}
judge [expr {![llength $off_north]}] "control, clock, reset and scan pins on the north edge ([llength $off_north] elsewhere)"

set clock [pin_place clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
judge [expr {$clock ne "" && abs([lindex $clock 1] - $middle) <= ([$die xMax] - [$die xMin]) / 20}] "clk pin in the middle of the north edge"

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer M7] getRoutingLevel]

set channel [open flow/top/place.tcl]
set text [read $channel]
close $channel
judge [regexp {set_routing_layers -signal M\d+-M7 -clock M\d+-M7} $text] "flow routes signals and clocks up to M7"

set high_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $signal_top} { lappend high_pins [$port getName] }
        }
    }
}
judge [expr {![llength $high_pins]}] "signal pins at or below M7 ([llength $high_pins] above)"

# Routing levels of a net's wire
proc wire_levels {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set levels {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_POINT]} {
            dict set levels [[$decoder getLayer] getRoutingLevel] 1
        }
    }
    return [dict keys $levels]
}

set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach level [wire_levels $wire] {
        if {$level > $signal_top} { lappend high_wires [$net getName] }
    }
}
judge [expr {![llength $high_wires]}] "signal wires at or below M7 ([llength [lsort -unique $high_wires]] nets above)"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
            }
        }
    }
    judge [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$supply has straps on M8 and M9"
    set pin_layers {}
    if {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
            }
        }
    }
    judge [expr {[dict keys $pin_layers] eq "M9"}] "$supply pins on M9 only ([dict keys $pin_layers])"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if {$misses} {
    puts "top floorplan: $misses misses"
    exit 1
}
puts "top floorplan: all targets met"
