# ------------------------------------------------------------------
# eco_cone_timing.tcl   Slack into the registers that an ECO changed
# ------------------------------------------------------------------
# sta -exit scripts/eco_cone_timing.tcl
# CORNER, NETLIST, SPEF, SDC, REGISTERS and REPORT name the inputs and
# the report. A report, not a check: sign-off times every path.

foreach name {CORNER NETLIST SPEF SDC REGISTERS REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach name {NETLIST SPEF SDC} {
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
foreach file [dict get $liberty $corner] {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design fafnir_tile
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------
# Worst paths into the data pin of each register
# ------------------------------------------------------------------

set lines {}
foreach register $::env(REGISTERS) {
    set pin [get_pins -quiet $register/D]
    if {$pin eq ""} {
        puts "FAIL  no pin $register/D"
        exit 1
    }
    foreach {delay label} {max setup min hold} {
        set paths [find_timing_paths -to $pin -path_delay $delay]
        if {![llength $paths]} {
            puts "FAIL  no $label path to $register/D"
            exit 1
        }
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        lappend lines [format "%-14s %-6s %-6s %8.1f ps  from %s" $register $corner $label \
            [get_property $path slack] $start]
    }
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
