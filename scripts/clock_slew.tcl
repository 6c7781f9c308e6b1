# ------------------------------------------------------------------
# clock_slew.tcl   Clock tree slews against the SDC limit
# ------------------------------------------------------------------
# sta -exit scripts/clock_slew.tcl
# LEVEL (tile or top), CORNER, MODE, NETLIST, SPEF, SDC and REPORT name
# the inputs and the report; the top also takes TILE_LIB.

set names {LEVEL CORNER MODE NETLIST SPEF SDC REPORT}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "top"} {
    lappend names TILE_LIB
}
foreach name $names {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
source flow/common/platform.tcl
set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set label  "$level $mode $corner"

set files {NETLIST SPEF SDC}
if {$level eq "top"} {
    lappend files TILE_LIB
}
foreach name $files {
    if {![file exists $::env($name)]} {
        puts "FAIL  $label: $::env($name) is missing"
        exit 1
    }
}

# ------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------

# The limit is taken from the text of the SDC, so that a missing or
# misspelt clock-path line fails here instead of leaving the data limit.
set limit ""
set handle [open $::env(SDC)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
}
close $handle
if {$limit eq ""} {
    puts "FAIL  $label: no set_max_transition -clock_path in $::env(SDC)"
    exit 1
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
if {[info commands set_thread_count] ne "" && [info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
foreach file [dict get $liberty $corner] {
    read_liberty $file
}
if {$level eq "top"} {
    read_liberty $::env(TILE_LIB)
    set design fafnir_cpr
} else {
    set design fafnir_tile
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

set clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------

# Every leaf pin in the fanout of a clock source. A register clock pin
# that no clock reaches is read as well, and fails the check.
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        dict set tree_pins [get_full_name $pin] $pin
    }
}
set clocked [dict size $tree_pins]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $tree_pins [get_full_name $pin]]} {
        dict set tree_pins [get_full_name $pin] $pin
        incr unclocked
    }
}

set kinds [dict create "buffers and inverters" 0 "clock gates" 0 "register clock pins" 0 \
    "tile clock pins" 0 "other cells" 0]
set other_cells {}
set worst_slew -1
set worst_pin ""
set over {}
dict for {name pin} $tree_pins {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set lib_cell [get_lib_cells -quiet */$master]
    if {$master eq "fafnir_tile"} {
        set kind "tile clock pins"
    } elseif {[get_property $pin is_register_clock]} {
        set kind "register clock pins"
    } elseif {[string match ICG* $master]} {
        set kind "clock gates"
    } elseif {[llength $lib_cell] && ([get_property [lindex $lib_cell 0] is_buffer]
                                      || [get_property [lindex $lib_cell 0] is_inverter])} {
        set kind "buffers and inverters"
    } else {
        set kind "other cells"
        dict incr other_cells $master
    }
    dict incr kinds $kind

    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        puts "FAIL  $label: no slew at $name"
        exit 1
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin "$name ($master)"
    }
    if {$slew > $limit} {
        lappend over [list $slew $name $master]
    }
}

set count [dict size $tree_pins]
set misses {}
if {!$clocked} {
    lappend misses "no clock pin found"
}
if {$unclocked} {
    lappend misses "$unclocked register clock pins outside every clock tree"
}
if {![dict get $kinds "register clock pins"]} {
    lappend misses "no register clock pin found"
}
if {$level eq "top" && [dict get $kinds "tile clock pins"] != 16} {
    lappend misses "[dict get $kinds "tile clock pins"] tile clock pins found, not 16"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set handle [open $::env(REPORT) w]
puts $handle "Clock slew, $level, mode $mode, corner $corner"
puts $handle [format "%-28s %9.1f ps" "limit" $limit]
dict for {kind number} $kinds {
    puts $handle [format "%-28s %9d" $kind $number]
}
dict for {master number} $other_cells {
    puts $handle [format "  %-26s %9d" $master $number]
}
puts $handle [format "%-28s %9d" "registers outside the trees" $unclocked]
puts $handle [format "%-28s %9d" "pins read" $count]
puts $handle [format "%-28s %9.1f ps  %s" "worst slew" $worst_slew $worst_pin]
puts $handle [format "%-28s %9d" "pins over the limit" [llength $over]]
puts $handle ""
foreach item [lsort -real -decreasing -index 0 $over] {
    puts $handle [format "%9.2f ps  %s (%s)" {*}$item]
}
close $handle

foreach miss $misses {
    puts "FAIL  $label: $miss"
}
set line [format "%-16s worst %6.1f ps against %.1f ps, %d pins read, %d over, at %s" \
    $label $worst_slew $limit $count [llength $over] $worst_pin]
if {[llength $over] || [llength $misses]} {
    puts "FAIL  $line"
    exit 1
}
puts "pass  $line"
