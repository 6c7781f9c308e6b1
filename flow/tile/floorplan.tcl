# ------------------------------------------------------------------
# floorplan.tcl   Tile die, rows, taps and pin sides
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/tile/settings.tcl
set out_dir $::env(TILE_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
source flow/common/openroad.tcl
read_verilog $out_dir/synth.v
link_design fafnir_tile
source flow/common/design_setup.tcl
read_checked_sdc $::env(CLOCK_SDC)

source flow/tile/scan_swap.tcl

# ------------------------------------------------------------------
# Core size from the scan netlist
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Taps count in the utilization. They alternate between rows, so each
# row holds about one every two tap distances plus its two end caps.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_total 0.0
foreach pass {1 2} {
    set core_area [expr {($cell_area + $tap_total) / $core_utilization}]
    set rows [expr {2 * max(1, round(sqrt($core_area / $core_aspect) / (2 * $row_height)))}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
    set tap_total [expr {$rows * (floor($core_width / (2 * $tap_distance)) + 2) * $tap_area}]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, %d rows, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_file

# ------------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------
# Pin slots on the north and south edges
# ------------------------------------------------------------------

# Slots sit on M5 tracks at the pin pitch and clear of the straps.
# The strap offset is measured to the centre of the first strap.
set core_left  $core_margin
set core_right [expr {$core_margin + $core_width}]
set track_offset 0.012
set free_slots {}
set first [expr {int(ceil(($core_left + 0.5 - $track_offset) / $pin_pitch))}]
set last  [expr {int(floor(($core_right - 0.5 - $track_offset) / $pin_pitch))}]
for {set slot $first} {$slot <= $last} {incr slot} {
    set x [expr {$track_offset + $slot * $pin_pitch}]
    set pair_left [expr {$core_left + $strap_offset - $strap_width / 2 \
        + floor(($x - $core_left - $strap_offset + $strap_width / 2) / $strap_pitch) * $strap_pitch}]
    set pair_right [expr {$pair_left + 2 * $strap_width + $strap_spacing}]
    if {$x > $pair_left - $strap_clearance && $x < $pair_right + $strap_clearance} continue
    lappend free_slots $x
}

# Takes the free slots nearest a target and returns them west to east.
proc take_slots {count target} {
    global free_slots
    if {[llength $free_slots] < $count} { error "pin plan: no room for $count pins" }
    set ranked {}
    foreach x $free_slots { lappend ranked [list [expr {abs($x - $target)}] $x] }
    set chosen {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend chosen [lindex $entry 1]
    }
    set free_slots [lmap x $free_slots { if {$x in $chosen} continue; set x }]
    return [lsort -real $chosen]
}

# Bits of a port by name, in index order.
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} { lappend bits [list 0 $bterm_name] }
        if {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base index] && $base eq $name} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} { error "pin plan: no port $name" }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

# ------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------

set north_y [expr {$die_height - $pin_length / 2}]
set south_y [expr {$pin_length / 2}]
set pin_x {}

proc place_north {pins target} {
    global core_left core_width north_y edge_layer pin_width pin_length pin_x
    set slots [take_slots [llength $pins] [expr {$core_left + $target * $core_width}]]
    foreach pin $pins x $slots {
        place_pin -pin_name $pin -layer $edge_layer -location [list $x $north_y] -pin_size [list $pin_width $pin_length]
        dict set pin_x $pin $x
    }
}

place_north clk 0.5
set scan_bits [port_bits scan_in]
set chains [llength $scan_bits]
foreach pin $scan_bits {
    set chain [lsearch $scan_bits $pin]
    place_north $pin [expr {($chain + 0.5) / $chains}]
}
foreach {names target} $north_pin_targets {
    set pins {}
    foreach name $names { lappend pins {*}[port_bits $name] }
    place_north $pins $target
}

# ------------------------------------------------------------------
# South edge, each pin under the north pin it faces
# ------------------------------------------------------------------

foreach {south north} $south_partners {
    foreach pin [port_bits $south] partner [port_bits $north] {
        if {$pin eq "" || $partner eq ""} { error "pin plan: $south and $north differ in width" }
        place_pin -pin_name $pin -layer $edge_layer -location [list [dict get $pin_x $partner] $south_y] \
            -pin_size [list $pin_width $pin_length]
    }
}

# ------------------------------------------------------------------
# West and east edges, lane 0 at the north end
# ------------------------------------------------------------------

set core_top [expr {$core_margin + $core_height}]
set side_track 0.048
foreach {name x} [list sym_in [expr {$pin_length / 2}] sym_out [expr {$die_width - $pin_length / 2}]] {
    set pins [port_bits $name]
    set spacing [expr {floor(($core_height - 1.0) / [llength $pins] / $side_track) * $side_track}]
    set y [expr {floor(($core_top - 0.5 - 0.012) / $side_track) * $side_track + 0.012}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $side_layer -location [list $x $y] -pin_size [list $pin_length $pin_width]
        set y [expr {$y - $spacing}]
    }
}

# Every port must have a place by now.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} { error "pin plan: unplaced ports [lrange $unplaced 0 9]" }

write_db $out_dir/floorplan.odb
write_verilog $out_dir/floorplan.v
