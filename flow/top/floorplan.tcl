# ------------------------------------------------------------------
# floorplan.tcl   Top die, tile column and port strips
# ------------------------------------------------------------------
source flow/top/views.tcl

read_physical_views
read_verilog $build/synth.v
link_design fafnir_cpr
source flow/common/design_setup.tcl
read_checked_sdc $::env(TOP_SDC)

source flow/top/scan_swap.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Column sizes
# ------------------------------------------------------------------
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set row_height  [ord::dbu_to_microns [$site getHeight]]
set site_width  [ord::dbu_to_microns [$site getWidth]]

set tile_master [$db findMaster fafnir_tile]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# Every tile starts on a row of the top, and its west and east pins
# must fall on the top's M4 tracks, because the router found no access
# to the first pin of a tile off them. The tile pitch is therefore the
# least whole number of rows that reaches 8 um of channel and is also
# a whole number of M4 tracks, and the south strip is the least number
# of rows from ten that puts the pins on the tracks.
set m4_pitch  48
set m4_offset 12
set row_dbu   [$site getHeight]
set pin_box   [[$tile_master findMTerm {sym_in[0]}] getBBox]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set pitch_rows [expr {int(ceil(($tile_height + 8.0) / $row_height - 1e-6))}]
while {($pitch_rows * $row_dbu) % $m4_pitch} { incr pitch_rows }
set tile_pitch [expr {$pitch_rows * $row_height}]
set channel    [expr {$tile_pitch - $tile_height}]
if {$channel > 10.0} {
    error "channel of $channel um is over the 10 um limit"
}

set south_rows 10
while {((4 + $south_rows) * $row_dbu + $pin_y - $m4_offset) % $m4_pitch} { incr south_rows }

set edge_margin [expr {4 * $row_height}]
set halo_x      [expr {20 * $site_width}]
set halo_y      [expr {2 * $row_height}]
set strip_width [expr {80 * $site_width}]
set top_strip   [expr {74 * $row_height}]
set south_strip [expr {$south_rows * $row_height}]

set side        [expr {$strip_width + $halo_x}]
set core_width  [expr {ceil((2 * $side + $tile_width) / $site_width - 1e-6) * $site_width}]
set core_height [expr {$south_strip + 15 * $tile_pitch + $tile_height + $top_strip}]
set die_width   [expr {$core_width + 2 * $edge_margin}]
set die_height  [expr {$core_height + 2 * $edge_margin}]

puts [format "tile        %8.3f x %.3f um" $tile_width $tile_height]
puts [format "channel     %8.3f um" $channel]
puts [format "die         %8.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]] \
    -site $site_name
source $track_file

# ------------------------------------------------------------------
# Tile column
# ------------------------------------------------------------------
# Tile 0 sits under the top strip and tile 15 at the south end. All
# are R0, so facing north and south pins line up across each channel.
set tiles  [column_tiles]
set tile_x [expr {$edge_margin + ($core_width - $tile_width) / 2.0}]
set tile_x [expr {round($tile_x / $site_width) * $site_width}]

for {set k 0} {$k < 16} {incr k} {
    set tile_y [expr {$edge_margin + $south_strip + (15 - $k) * $tile_pitch}]
    set inst [lindex $tiles $k]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $tile_x] [ord::microns_to_dbu $tile_y]
    $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Snap a pin centre to the routing track of its layer.
proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc tile_pin_y {inst name} {
    set box [[[$inst getMaster] findMTerm $name] getBBox]
    set origin [lindex [$inst getOrigin] 1]
    return [ord::dbu_to_microns [expr {$origin + ([$box yMin] + [$box yMax]) / 2}]]
}

set side_size  {0.3 0.024}
set north_size {0.024 0.3}

# Equalizer lanes on the west edge and FEC lanes on the east edge, each
# bit level with the tile pin that it feeds or is fed by
for {set k 0} {$k < 16} {incr k} {
    set inst [lindex $tiles $k]
    for {set bit 0} {$bit < 64} {incr bit} {
        set y [on_track [tile_pin_y $inst "sym_in\[$bit\]"] 0.012 0.048]
        place_pin -pin_name "eq_data\[[expr {64 * $k + $bit}]\]" -layer M4 \
            -location [list 0 $y] -pin_size $side_size -force_to_die_boundary
    }
    for {set bit 0} {$bit < 72} {incr bit} {
        set y [on_track [tile_pin_y $inst "sym_out\[$bit\]"] 0.012 0.048]
        place_pin -pin_name "fec_data\[[expr {72 * $k + $bit}]\]" -layer M4 \
            -location [list $die_width $y] -pin_size $side_size -force_to_die_boundary
    }
}

# The valids lead their buses at the north ends of the side edges
set valid_y [on_track [expr {$die_height - $edge_margin - $top_strip / 2.0}] 0.012 0.048]
place_pin -pin_name eq_valid  -layer M4 -location [list 0 $valid_y] \
    -pin_size $side_size -force_to_die_boundary
place_pin -pin_name fec_valid -layer M4 -location [list $die_width $valid_y] \
    -pin_size $side_size -force_to_die_boundary

# North edge: clock in the middle above the tiles' clock pins, core
# reset and scan to the west of it, the control port to the east
set middle [on_track [expr {$die_width / 2.0}] 0.012 0.048]
set north_pitch 0.48

place_pin -pin_name clk -layer M5 -location [list $middle $die_height] \
    -pin_size $north_size -force_to_die_boundary

set west_group {rst_n scan_en}
for {set chain 0} {$chain < 6} {incr chain} {
    lappend west_group "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$middle - 4.0}]
foreach name $west_group {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
        -pin_size $north_size -force_to_die_boundary
    set x [expr {$x - $north_pitch}]
}

set east_group {cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend east_group "cfg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east_group "cfg_wdata\[$bit\]" "cfg_rdata\[$bit\]"
}
set x [expr {$middle + 4.0}]
foreach name $east_group {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
        -pin_size $north_size -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![llength [$port getBPins]]} {
        error "port [$port getName] has no place on the die"
    }
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------
file mkdir $build/reports
set handle [open $build/reports/floorplan.txt w]
puts $handle [format "tile         %8.3f x %8.3f um" $tile_width $tile_height]
puts $handle [format "tile pitch   %8.3f um" $tile_pitch]
puts $handle [format "channel      %8.3f um" $channel]
puts $handle [format "top strip    %8.3f um" $top_strip]
puts $handle [format "side strip   %8.3f um" $strip_width]
puts $handle [format "die          %8.3f x %8.3f um" $die_width $die_height]
close $handle

write_db $build/floorplan.odb
