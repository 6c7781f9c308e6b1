# ------------------------------------------------------------------
# check_tile_floorplan.tcl   Placed tile against floorplan and scan targets
# ------------------------------------------------------------------

source flow/tile/settings.tcl
set placed $::env(PLACED_ODB)
set sdc_file $::env(CHECK_SDC)
set checks all
if {[info exists ::env(TILE_CHECKS)]} { set checks $::env(TILE_CHECKS) }

set misses 0

# Prints one figure and counts it as a miss when it fails.
proc figure {name value target passed} {
    global misses
    set verdict [expr {$passed ? "ok" : "MISS"}]
    puts [format "%-34s %-14s %-26s %s" $name $value $target $verdict]
    if {!$passed} { incr misses }
}

read_db $placed
source flow/common/openroad.tcl
source flow/common/design_setup.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set sdc_clean [expr {![catch {read_checked_sdc $sdc_file} message]}]
figure "sdc names [file tail $sdc_file]" [expr {$sdc_clean ? "all found" : "missing"}] "every name matches" $sdc_clean

# Registers behind a clock gate whose test enable is held at 1 are
# untimed in OpenSTA, so the shift mode is held to its names only.
if {$checks eq "constraints"} {
    puts "note: endpoints are not judged in this mode, because OpenSTA passes no edge through a gate held open"
    if {$misses} { error "check_tile_floorplan: $misses misses" }
    exit 0
}

tee -quiet -variable setup_messages [list check_setup -verbose]
set setup_lines [llength [lsearch -all -regexp [split $setup_messages \n] {\S}]]
figure "check_setup findings" $setup_lines "0" [expr {$setup_lines == 0}]
if {$setup_lines} { puts [string range $setup_messages 0 2000] }

# ------------------------------------------------------------------
# Die, rows and utilization
# ------------------------------------------------------------------

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set rows [llength [$block getRows]]
set aspect [expr {$core_width / $core_height}]
figure "core_width_um" [format %.3f $core_width] "" 1
figure "core_height_um" [format %.3f $core_height] "even rows of $row_height" \
    [expr {$rows % 2 == 0 && abs($rows * $row_height - $core_height) < 0.001}]
figure "aspect" [format %.2f $aspect] [format "%.1f +/- 0.5" $core_aspect] [expr {abs($aspect - $core_aspect) <= 0.5}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
figure "utilization_pct" [format %.1f $utilization] [format "%.0f +/- 4" [expr {100 * $core_utilization}]] \
    [expr {abs($utilization - 100 * $core_utilization) <= 4.0}]

# ------------------------------------------------------------------
# Placement and supplies
# ------------------------------------------------------------------

set legal [expr {![catch {check_placement} message]}]
figure "placement legal" [expr {$legal ? "yes" : "no"}] "check_placement clean" $legal

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr floating }
    }
}
figure "unconnected supply pins" $floating "0" [expr {$floating == 0}]
foreach net {VDD VSS} {
    set grid_clean [expr {![catch {check_power_grid -net $net} message]}]
    figure "power grid $net" [expr {$grid_clean ? "connected" : "broken"}] "check_power_grid clean" $grid_clean
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName]/[$layer getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName]/[$layer getName] }
        }
    }
}
foreach script [glob flow/tile/*.tcl] {
    set channel [open $script]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_routing_layers} $line] && [regexp {M([6-9])} $line layer]} { lappend high $script/$layer }
    }
    close $channel
}
figure "shapes or settings above M5" [llength $high] "0" [expr {[llength $high] == 0}]
if {[llength $high]} { puts "  [lrange [lsort -unique $high] 0 9]" }

# ------------------------------------------------------------------
# Pin sides and order
# ------------------------------------------------------------------

# Pin centre and the die edge that it lies on.
proc pin_place {bterm} {
    global die dbu
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side none
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    return [list $side $x $y]
}

set south_ports {south_in_* south_out_* scan_out*}
set wrong_side {}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} { lappend wrong_side "$name/none"; continue }
    lassign [pin_place $bterm] side x y
    dict set pins $name [list $side $x $y]
    set expected north
    foreach pattern $south_ports { if {[string match $pattern $name]} { set expected south } }
    if {[string match sym_in* $name]} { set expected west }
    if {[string match sym_out* $name]} { set expected east }
    if {$side ne $expected} { lappend wrong_side "$name/$side" }
}
figure "pins off their side" [llength $wrong_side] "0" [expr {[llength $wrong_side] == 0}]
if {[llength $wrong_side]} { puts "  [lrange $wrong_side 0 9]" }

# Lane order: bit n of a west or east bus lies north of bit n+1.
foreach bus {sym_in sym_out} {
    set previous_y ""
    set out_of_order 0
    set count 0
    while {[dict exists $pins "$bus\[$count\]"]} {
        set y [lindex [dict get $pins "$bus\[$count\]"] 2]
        if {$previous_y ne "" && $y >= $previous_y} { incr out_of_order }
        set previous_y $y
        incr count
    }
    figure "$bus bits out of lane order" $out_of_order "0 of $count" [expr {$out_of_order == 0 && $count > 0}]
}

set clock_x [lindex [dict get $pins clk] 1]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
figure "clk offset from north middle um" [format %.3f [expr {$clock_x - $middle}]] "within 1.0" \
    [expr {abs($clock_x - $middle) <= 1.0}]

set misaligned {}
set pairs 0
foreach {south north} $south_partners {
    dict for {name place} $pins {
        if {![regexp "^${south}(\\\[\[0-9\]+\\\])?\$" $name -> bit]} continue
        set partner "$north$bit"
        incr pairs
        if {![dict exists $pins $partner] || abs([lindex $place 1] - [lindex [dict get $pins $partner] 1]) > 0.0005} {
            lappend misaligned $name
        }
    }
}
figure "south pins off their north partner" [llength $misaligned] "0 of $pairs" [expr {[llength $misaligned] == 0 && $pairs > 0}]
if {[llength $misaligned]} { puts "  [lrange $misaligned 0 9]" }

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Follows a chain from its input port through SI and QN. Buffers and
# inverters that repair put on the way are passed through. Returns the
# flops and the output port reached.
proc trace_chain {bterm} {
    set net [$bterm getNet]
    set flops {}
    set seen {}
    while {$net ne "NULL"} {
        set queue [list $net]
        set next {}
        set end ""
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} { set end [$port getName] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend next $inst
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                    }
                }
            }
        }
        if {[llength $next] != 1} { return [list $flops $end] }
        set flop [lindex $next 0]
        lappend flops [$flop getName]
        set net [[$flop findITerm QN] getNet]
    }
    return [list $flops ""]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained {}
set lengths {}
set chains 0
while {[dict exists $pins "scan_in\[$chains\]"]} {
    lassign [trace_chain [$block findBTerm "scan_in\[$chains\]"]] flops end
    set expected "scan_out\[$chains\]"
    figure "chain $chains flops" [llength $flops] "ends at $expected" [expr {$end eq $expected && [llength $flops] > 0}]
    lappend lengths [llength $flops]
    foreach flop $flops { dict set chained $flop 1 }
    incr chains
}
figure "scan chains" $chains "4" [expr {$chains == 4}]
figure "scan flops off every chain" [expr {$scan_flops - [dict size $chained]}] "0 of $scan_flops" \
    [expr {$scan_flops == [dict size $chained] && $scan_flops > 0}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
figure "chain length spread" $spread "at most 1" [expr {$spread <= 1}]

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
figure "flops without scan" $plain "0" [expr {$plain == 0}]

if {$misses} { error "check_tile_floorplan: $misses misses" }
puts "check_tile_floorplan: all targets met"
