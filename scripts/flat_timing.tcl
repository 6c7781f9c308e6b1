# ------------------------------------------------------------------
# flat_timing.tcl   Top and tile netlists timed as one design
# ------------------------------------------------------------------
# sta -exit scripts/flat_timing.tcl
# CORNER (SS or FF), MODE (func or shift), TOP_NETLIST, TOP_SPEF,
# TILE_NETLIST, TILE_SPEF and REPORT name the inputs and the report.

foreach name {CORNER MODE TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
    if {![file exists $::env($name)]} {
        puts "FAIL  $::env($name) is missing"
        exit 1
    }
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
source flow/common/platform.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
if {[info commands set_thread_count] ne "" && [info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
foreach file [dict get $liberty $corner] {
    read_liberty $file
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fafnir_cpr

# Each copy of the tile takes the tile's own parasitics.
read_spef $::env(TOP_SPEF)
for {set tile 0} {$tile < 16} {incr tile} {
    read_spef -path "g_tile\[$tile\].u_tile" $::env(TILE_SPEF)
}

set clock_tree_built 1
read_sdc constraints/fafnir_cpr.$mode.sdc

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------
set tile_pins  [get_pins -quiet {g_tile*/*}]
set up_pins    [get_pins -quiet {g_tile*/up_*}]
set down_pins  [get_pins -quiet {g_tile*/down_*}]
set wrap_from  [get_pins -quiet {g_tile\[0\].u_tile/north_out_*}]
set wrap_to    [get_pins -quiet {g_tile\[15\].u_tile/south_in_*}]
set straddle   [get_pins -quiet {g_tile\[15\].u_tile/south_out_*}]
foreach name {tile_pins up_pins down_pins wrap_from wrap_to straddle} {
    if {![llength [set $name]]} {
        puts "FAIL  no pins found for $name"
        exit 1
    }
}

set groups [dict create \
    "whole design"                  {} \
    "across the tile boundary"      [list -through $tile_pins] \
    "column up, tiles to the top"   [list -through $up_pins] \
    "column down, top to the tiles" [list -through $down_pins] \
    "wrap hop, tile 0 to tile 15"   [list -through $wrap_from -through $wrap_to] \
    "straddle, tile 15 to the top"  [list -through $straddle]]

set handle [open $::env(REPORT) w]
puts $handle "Flat timing, mode $mode, corner $corner"
set misses 0
dict for {label arguments} $groups {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments]
        if {![llength $paths]} {
            puts "FAIL  $label ($side): no path"
            incr misses
            continue
        }
        set slack [expr {[[lindex $paths 0] slack] * 1e12}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set line [format "%-36s %-6s %9.1f ps" $label $check $slack]
        puts $handle $line
        if {$slack < 0} {
            puts "FAIL  $line"
            incr misses
        } else {
            puts "pass  $line"
        }
    }
}
close $handle
report_checks -path_delay min_max -group_path_count 5 -digits 1 >> $::env(REPORT)

puts "flat timing $mode $corner: $misses misses"
if {$misses} {
    exit 1
}
