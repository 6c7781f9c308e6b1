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
foreach line $reference_lines { puts $handle $line; puts $line }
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
# ------------------------------------------------------------------
# Clock arrival at the port registers
# ------------------------------------------------------------------
# The registers behind every data pin of tile 0 stand for those of each
# tile. Clock and scan enable reach every flop, so they are left out.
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
set top_registers {}
foreach pin [all_registers -clock_pins -clock clk] {
    if {![string match {g_tile*} [get_full_name $pin]]} { lappend top_registers $pin }
}
if {![llength $port_registers] || ![llength $top_registers]} {
    puts "FAIL  no port registers or top registers found"
    exit 1
}

# Hierarchical pins carry no arrival, so each tile's clock is read at
# the inputs that its clk port drives, as the tile's own session does.
set all_times {}
set below_pin {}
set pin_slews {}
foreach tile [lsort -integer [lmap pin [get_pins {g_tile*/clk}] { regsub {.*g_tile\[([0-9]+)\].*} [get_full_name $pin] {\1} }]] {
    set clock_inputs {}
    foreach pin [get_pins -of_objects [get_nets [format {g_tile\[%d\].u_tile/clk} $tile]] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { lappend clock_inputs $pin }
    }
    if {![llength $clock_inputs]} {
        puts "FAIL  no clock inputs in tile $tile"
        exit 1
    }
    set pin_early [tcl::mathfunc::min {*}[lmap pin $clock_inputs { get_property $pin arrival_min_rise }]]
    set pin_late  [tcl::mathfunc::max {*}[lmap pin $clock_inputs { get_property $pin arrival_max_rise }]]
    lappend pin_slews {*}[lmap pin $clock_inputs { get_property $pin slew_max }]
    foreach register $port_registers {
        set clock_pin [get_pins -quiet [format {g_tile\[%d\].u_tile/%s/CLK} $tile [string map {[ \\[ ] \\]} $register]]]
        if {![llength $clock_pin]} {
            puts "FAIL  tile $tile has no register $register"
            incr misses
            continue
        }
        lappend all_times [mean_arrival $clock_pin]
        lappend below_pin [expr {[get_property $clock_pin arrival_min_rise] - $pin_early}] \
                          [expr {[get_property $clock_pin arrival_max_rise] - $pin_late}]
    }
}
set top_times [lmap pin $top_registers { mean_arrival $pin }]
lappend all_times {*}$top_times
set spread [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
set early_below [tcl::mathfunc::min {*}[lmap {early late} $below_pin { set early }]]
set late_below  [tcl::mathfunc::max {*}[lmap {early late} $below_pin { set late }]]
set line [format "%-36s %-6s %9.1f ps" "clock spread, port and top registers" "max 30" $spread]
puts $handle $line
puts $handle [format "port registers        %d in each tile, top registers %d" [llength $port_registers] [llength $top_registers]]
puts $handle [format "tile clock inputs to port registers, early %.1f ps, late %.1f ps" $early_below $late_below]
puts $handle [format "tile clock input slew %.1f to %.1f ps" [tcl::mathfunc::min {*}$pin_slews] [tcl::mathfunc::max {*}$pin_slews]]
puts $handle [format "mean arrival, port registers %.1f to %.1f ps, top registers %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[lrange $all_times 0 end-[llength $top_times]]] [tcl::mathfunc::max {*}[lrange $all_times 0 end-[llength $top_times]]] \
    [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times]]
if {$spread > 30} {
    puts "FAIL  $line"
    incr misses
} else {
    puts "pass  $line"
}

close $handle
report_checks -path_delay min_max -group_path_count 5 -digits 1 >> $::env(REPORT)

puts "flat timing $mode $corner: $misses misses"
if {$misses} {
    exit 1
}
