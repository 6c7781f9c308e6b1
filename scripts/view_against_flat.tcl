# ------------------------------------------------------------------
# view_against_flat.tcl   Tile clock arrival flat against the views
# ------------------------------------------------------------------
# sta -exit scripts/view_against_flat.tcl
# CORNER (SS or FF), TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF,
# VIEW_CLOCK (the tile's views_clock report of that corner) and REPORT.
#
# A report, not a check: for every tile it gives the clock arrival at
# the tile's port registers below the arrival at the top's leaf that
# drives the tile's clock pin, in the flat design (mean of the late and
# early arrival, functional mode), beside the figures that the tile's
# timing view was written with. The port registers are those that
# flat_timing.tcl takes: the registers at the ends of tile 0's pins.

foreach name {CORNER TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF VIEW_CLOCK REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF VIEW_CLOCK} {
    if {![file exists $::env($name)]} {
        puts "FAIL  $::env($name) is missing"
        exit 1
    }
}
set ::env(MODE) func

# The view's figures: least, most and mean port register arrival
set handle [open $::env(VIEW_CLOCK)]
set view_text [read $handle]
close $handle
if {![regexp {port registers' mean clock arrival ([0-9.]+) to ([0-9.]+) ps, mean ([0-9.]+) ps} $view_text -> view_least view_most view_mean]
    || ![regexp {clock pin slew ([0-9.]+) ps} $view_text -> view_slew]} {
    puts "FAIL  $::env(VIEW_CLOCK) has no port register arrival line"
    exit 1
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

# Every driver of a net takes its parasitics from the two files. A file
# that is stale against its netlist or cut short leaves drivers without
# them, and their nets would be timed with no wire at all.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL  parasitic annotation report not read"
    exit 1
}
# Pins are looked up as printed and then with the brackets of escaped
# instance names escaped; a name found neither way fails.
proc find_driver {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set pin [get_pins -quiet $candidate]
        if {$pin ne ""} { return [list pin $pin] }
        set port [get_ports -quiet $candidate]
        if {$port ne ""} { return [list port $port] }
    }
    return {}
}
set bare {}
set section none
foreach line [split $annotation \n] {
    if {[string match {Found * partially unannotated drivers*} $line]} { set section partial; continue }
    if {[string match {Found * unannotated drivers*} $line]} { set section whole; continue }
    set name [string trim $line]
    if {$name eq "" || $section ne "whole"} continue
    lassign [find_driver $name] kind object
    if {$kind eq ""} {
        lappend bare "$name (not found)"
        continue
    }
    if {$kind eq "pin"} {
        set net [get_nets -quiet -of_objects $object]
    } else {
        set net [get_nets -quiet [get_full_name $object]]
    }
    # A driver whose net has no load, as the tile's dummy clock loads
    # (clkload*) and the unused inputs cfg_wdata[31:2], has no wire.
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend bare $name
}
puts [format "parasitics: %d unannotated drivers, %d of them with a load; %d partially annotated" \
    $unannotated [llength $bare] $partial]
if {[llength $bare] || $partial} {
    puts "FAIL  parasitics missing on [llength $bare] loaded nets and $partial partly, for example [lrange $bare 0 4]"
    exit 1
}

# The port budgets count from the register nearest the mean clock
# arrival over the top's own registers, the reference that the top's
# sign-off takes with the tiles as macros. The constraints call this
# procedure where it exists; the mean over every register, the tiles'
# included, is printed beside it.
set reference_lines {}
proc ::flat_budget_reference {clock} {
    set own {}
    set every {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        lappend every $time
        if {![string match {g_tile*} [get_full_name $pin]]} { lappend own [list $pin $time] }
    }
    if {![llength $own]} {
        puts "FAIL  no register of the top is clocked by $clock"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $own { lindex $item 1 }]] / [llength $own]}]
    set mean_every [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
    set nearest [lindex [lsort -real -index 0 [lmap item $own {
        list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]
    }]] 0 1]
    lappend ::reference_lines [format "budget reference %-8s %s at %.1f ps; mean over the top's %d registers %.1f ps, over all %d registers %.1f ps" \
        $clock [get_full_name $nearest] [expr {[get_property $nearest arrival_max_rise] / 2.0 + [get_property $nearest arrival_min_rise] / 2.0}] \
        [llength $own] $mean [llength $every] $mean_every]
    return [list -clock $clock -reference_pin $nearest]
}

set clock_tree_built 1
read_sdc constraints/fafnir_cpr.$mode.sdc
if {[llength $reference_lines] != 2} {
    puts "FAIL  the constraints took [llength $reference_lines] budget references, not two"
    exit 1
}

proc mean_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set port_registers {}
foreach pin [get_pins {g_tile\[0\].u_tile/*}] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk scan_en}} continue
    if {[get_property $pin direction] eq "input"} {
        set ends [get_fanout -from $pin -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $pin -startpoints_only -flat]
    }
    foreach end $ends {
        set cell [get_cells -quiet -of_objects $end]
        if {![llength $cell] || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        dict set port_registers [string range [get_full_name $cell] [string length {g_tile[0].u_tile/}] end] 1
    }
}
set port_registers [dict keys $port_registers]
if {![llength $port_registers]} {
    puts "FAIL  no port registers found"
    exit 1
}

proc sum {values} { return [tcl::mathop::+ {*}$values] }
set handle [open $::env(REPORT) w]
puts $handle "Tile clock arrival, flat against the views, corner $corner"
puts $handle ""
puts $handle "view: port registers [format %.1f $view_least] to [format %.1f $view_most] ps below the clock pin, mean [format %.1f $view_mean] ps, at a clock pin slew of $view_slew ps"
puts $handle "flat: [llength $port_registers] port registers a tile, below the arrival at the top's leaf clk_leaf_<k>"
puts $handle ""
puts $handle [format "%-5s %9s %9s %9s %9s %9s %9s %9s" tile "leaf ps" "slew ps" "least" "most" "mean" "least-v" "mean-v"]
set means {}
set least_offsets {}
set most_offsets {}
foreach tile [lsort -integer [lmap pin [get_pins {g_tile*/clk}] { regsub {.*g_tile\[([0-9]+)\].*} [get_full_name $pin] {\1} }]] {
    # The top's leaf k drives tile k's clock pin alone among the tiles.
    set driver [get_pins -quiet [format {clk_leaf_%d/Y} $tile]]
    if {![llength $driver]} {
        puts "FAIL  no leaf clk_leaf_$tile"
        exit 1
    }
    set inputs {}
    foreach pin [get_pins -of_objects [get_nets [format {g_tile\[%d\].u_tile/clk} $tile]] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { lappend inputs $pin }
    }
    if {![llength $inputs]} {
        puts "FAIL  no clock inputs in tile $tile"
        exit 1
    }
    set leaf  [mean_arrival $driver]
    set slew  [tcl::mathfunc::max {*}[lmap pin $inputs { get_property $pin slew_max }]]
    set below {}
    foreach register $port_registers {
        set clock_pin [get_pins -quiet [format {g_tile\[%d\].u_tile/%s/CLK} $tile [string map {[ \\[ ] \\]} $register]]]
        if {![llength $clock_pin]} {
            puts "FAIL  tile $tile has no register $register"
            exit 1
        }
        lappend below [expr {[mean_arrival $clock_pin] - $leaf}]
    }
    set least [tcl::mathfunc::min {*}$below]
    set most  [tcl::mathfunc::max {*}$below]
    set mean  [expr {[sum $below] / [llength $below]}]
    lappend means $mean
    puts $handle [format "%-5d %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f %+9.1f" $tile $leaf $slew $least $most $mean \
        [expr {$least - $view_least}] [expr {$mean - $view_mean}]]
}
puts $handle ""
puts $handle [format "flat mean below the leaf %.1f to %.1f ps against %.1f ps in the view: %+.1f to %+.1f ps" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $view_mean \
    [expr {[tcl::mathfunc::min {*}$means] - $view_mean}] [expr {[tcl::mathfunc::max {*}$means] - $view_mean}]]
close $handle
puts "view against flat $corner: written to $::env(REPORT)"
