# ------------------------------------------------------------------
# place.tcl   Port buffers, placement and placed timing
# ------------------------------------------------------------------
source flow/top/views.tcl
source flow/top/wrap_repeaters.tcl

read_db $build/pdn.odb
source flow/common/design_setup.tcl
read_checked_sdc $::env(TOP_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Most of the top's wire is in the column buses, which run on M6 and
# M7, so signal wires are estimated with M6. Its capacitance per um is
# close to the platform's average, so short nets lose little.
set_wire_rc -signal -layer M6

set block [ord::get_db_block]
file mkdir $build/reports

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports skips an input under case analysis, so scan_en, held at
# 0 in the functional mode, gets its port buffer by hand.
set scan_en_net [get_nets [[[$block findBTerm scan_en] getNet] getName]]
set scan_en_loads [get_pins -of_objects $scan_en_net -filter "direction == input"]
if {![llength $scan_en_loads]} { error "scan_en drives nothing" }
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $scan_en_loads \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Synthesis leaves one tie cell of each kind for the whole netlist, so
# each load gets its own next to it.
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

# Each equalizer and FEC buffer sits in the side strip on the row of its
# pin, which is level with the tile pin that it serves. They stay fixed
# through global placement, so the placer cannot pull them inwards.
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west_x     [expr {[$core xMin] + 10 * $site_width}]
set east_x     [expr {[$core xMax] - 10 * $site_width}]

set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc port_buffer {port} {
    foreach iterm [[$port getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port [$port getName] has no buffer"
}

set port_buffers {}
set taken {}
foreach port [$block getBTerms] {
    if {![regexp {^(eq|fec)_} [$port getName] -> side]} continue
    set box    [[lindex [$port getBPins] 0] getBBox]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y  [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
    set buffer [port_buffer $port]
    set step   [expr {[[$buffer getMaster] getWidth] + $site_width}]
    dict incr taken $side,$row_y
    set slot   [dict get $taken $side,$row_y]

    if {$side eq "eq"} {
        set x [expr {$west_x + ($slot - 1) * $step}]
    } else {
        set x [expr {$east_x - $slot * $step + $site_width}]
    }
    $buffer setOrient [dict get $row_orient $row_y]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    lappend port_buffers $buffer
}
puts "port buffers fixed in the side strips: [llength $port_buffers]"

# ------------------------------------------------------------------
# Quadrant track registers
# ------------------------------------------------------------------
# The deltas are received and the quadrants sent from the top strip, so
# the prefix sum between them stays in the strip and the column wires
# fall on the up and down hops, which each have a cycle. Without this
# the placer pulls both register sets toward their tiles and spreads
# the prefix logic down the column. They are held through global
# placement, like the port buffers.
set track_patterns {
    u_quadrant_track.*
    down_quadrant*
}
set track_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pattern $track_patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend track_registers $inst
            break
        }
    }
}
# 32 delta, 16 slip, 32 quadrant, 2 carry and the start flag at least
if {[llength $track_registers] < 83} {
    error "found [llength $track_registers] quadrant track registers, fewer than 83"
}

# Rows from the third above tile 0, starting under the up_delta pins
set tile_top   [[[lindex [column_tiles] 0] getBBox] yMax]
set tile_west  [[[lindex [column_tiles] 0] getBBox] xMin]
set tile_span  [expr {[[[lindex [column_tiles] 0] getBBox] xMax] - $tile_west}]
set track_x0   [expr {$tile_west + int(0.60 * $tile_span) / $site_width * $site_width}]
set track_x1   [expr {$tile_west + int(0.85 * $tile_span) / $site_width * $site_width}]
set track_y    [expr {$tile_top + 3 * $row_height}]
set x $track_x0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $track_registers] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $track_x1} {
        set x $track_x0
        set track_y [expr {$track_y + $row_height}]
    }
    $inst setOrient [dict get $row_orient $track_y]
    $inst setLocation $x $track_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $site_width}]
}
puts "quadrant track registers fixed in the top strip: [llength $track_registers]"

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

foreach inst [concat $port_buffers $track_registers] {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
source flow/top/scan_stitch.tcl

# ------------------------------------------------------------------
# Constrained endpoints
# ------------------------------------------------------------------
# The timer lists the reset synchronizers' first flops as unconstrained,
# though the asynchronous bound from the reset pin times them. Only an
# endpoint that no path reaches at all stops the flow. The check waits
# for the scan chains, since every scan input is open until then.
tee -quiet -variable listing {check_setup -verbose -unconstrained_endpoints}
set loose {}
foreach line [lrange [split $listing \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} { set endpoint [get_ports -quiet $name] }
    if {$endpoint eq "" || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
        lappend loose $name
    }
}
if {[llength $loose]} {
    error "unconstrained endpoints: [join $loose {, }]"
}

# ------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------
# The wrap hop gets evenly spaced repeaters before repair, which
# otherwise buffers it for its ideal-clock slack (wrap_repeaters.tcl).
wrap_repeaters BUFx12f_ASAP7_75t_L 2 0

estimate_parasitics -placement

# scan_en is a constant of the functional mode, which repair skips. It
# is freed for the repair alone, so its column net gets repeaters.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The column wires need repeaters sized for the cycle, not only for slew.
repair_timing -setup
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Supplies of new cells
# ------------------------------------------------------------------
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName] [[$iterm getMTerm] getName] has no supply"
        }
    }
}

# ------------------------------------------------------------------
# Placed timing at SS
# ------------------------------------------------------------------
estimate_parasitics -placement
set report $build/reports/place_timing.txt

proc heading {file text} {
    set handle [open $file a]
    puts $handle "\n[string repeat = 72]\n$text\n[string repeat = 72]"
    close $handle
}

proc tile_pins {inst pattern} {
    return [get_pins -quiet "[$inst getName]/$pattern"]
}

proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "no path" }
    return [format "%.1f ps" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set tiles [column_tiles]
set first [lindex $tiles 0]
set last  [lindex $tiles end]
set up    {}
set down  {}
foreach inst $tiles {
    lappend up   {*}[tile_pins $inst up_*]
    lappend down {*}[tile_pins $inst down_*]
}

set hops [dict create \
    "wrap hop, tile 0 north_out to tile 15 south_in" [list -through [tile_pins $first north_out_*] -through [tile_pins $last south_in_*]] \
    "straddle, tile 15 south_out to the top"        [list -through [tile_pins $last south_out_*]] \
    "column up, tile up_* to the top"                [list -through $up] \
    "column down, top to tile down_*"               [list -through $down]]

file delete $report
set handle [open $report w]
puts $handle "Placed timing at SS"
puts $handle ""
puts $handle [format "%-50s %12s" "setup WNS" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
puts $handle [format "%-50s %12s" "setup TNS" [format "%.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
dict for {label arguments} $hops {
    puts $handle [format "%-50s %12s" $label [worst {*}$arguments]]
}
close $handle

heading $report "Worst paths"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
dict for {label arguments} $hops {
    heading $report $label
    report_checks -path_delay max {*}$arguments -fields {slew capacitance fanout} -digits 1 >> $report
}
heading $report "Design rules"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------
write_db $build/placed.odb
write_def $build/placed.def

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
set boxes $build/reports/placed_boxes.txt
set handle [open $boxes w]
proc box_line {handle kind box} {
    puts $handle [format "%-6s %.3f %.3f %.3f %.3f" $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
box_line $handle die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind tile
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {$inst in $port_buffers} {
        set kind buffer
    } else {
        set kind cell
    }
    box_line $handle $kind [$inst getBBox]
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        box_line $handle pin [$pin getBBox]
    }
}
close $handle

file delete $build/reports/placed.png
exec klayout -zz -r flow/top/picture.py -rd boxes=$boxes -rd out=$build/reports/placed.png -rd height=900 2>@1
if {![file exists $build/reports/placed.png] || ![file size $build/reports/placed.png]} {
    error "no layout picture"
}
