# ------------------------------------------------------------------
# check_lib.tcl   Top Liberty pins and mode against the netlist
# ------------------------------------------------------------------

source flow/common/platform.tcl
foreach file [dict get $liberty SS] { read_liberty $file }
read_liberty $::env(TILE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design fafnir_cpr

# Ports as bits, with their direction
set ports {}
foreach port [get_ports *] {
    if {[$port is_bus]} continue
    dict set ports [get_full_name $port] [get_property $port direction]
}
set clocks {cfg_clk clk}

# write_timing_model lists the supply ports as plain input pins
set supply_names {VDD VSS}

# The functional constraints hold scan_en at 0, so only a model written
# from the shift constraints gives it setup arcs to clk.
set mode $::env(MODE)

# ------------------------------------------------------------------
# Pins of each corner's model
# ------------------------------------------------------------------

set failed 0
foreach file $::env(TOP_LIBS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {library\s*\(\s*"?(\w+)} $text -> name]} {
        puts "FAIL  $file is not a Liberty file"
        exit 1
    }
    read_liberty $file

    # Late clock tree path from clk, which must fall from the slow to the
    # fast model
    set pattern {pin\("clk"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)}
    if {![regexp $pattern $text -> insertion]} {
        puts "FAIL  $file has no clock tree path from clk"
        exit 1
    }
    set slower [expr {[info exists insertion_before] && $insertion >= $insertion_before}]
    set insertion_before $insertion
    set pins {}
    set clock_pins {}
    set supplies {}
    foreach pin [get_lib_pins $name/fafnir_cpr/*] {
        if {[$pin is_bus]} continue
        if {[get_name $pin] in $supply_names} {
            lappend supplies [get_name $pin]
            continue
        }
        dict set pins [get_name $pin] [get_property $pin direction]
        if {[get_property $pin is_clock]} { lappend clock_pins [get_name $pin] }
    }

    set missing {}
    set extra {}
    set turned {}
    dict for {port direction} $ports {
        if {![dict exists $pins $port]} {
            lappend missing $port
        } elseif {[dict get $pins $port] ne $direction} {
            lappend turned $port
        }
    }
    dict for {pin direction} $pins {
        if {![dict exists $ports $pin]} { lappend extra $pin }
    }

    set start [string first {pin("scan_en")} $text]
    if {$start < 0} {
        puts "FAIL  $file has no pin scan_en"
        exit 1
    }
    set scan_enable [string range $text $start [string first "\n    \}" $text $start]]
    set scan_arcs [regexp -all {related_pin : "clk";\s*timing_type : setup_rising} $scan_enable]
    set wrong_mode [expr {($mode eq "shift") != ($scan_arcs > 0)}]

    set verdict pass
    if {[llength $missing] || [llength $extra] || [llength $turned] || $slower || $wrong_mode
            || [lsort $clock_pins] ne $clocks || [lsort $supplies] ne $supply_names} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%-4s  %s: %d signal pins against %d ports, clocks {%s}, supplies {%s}, clk tree %.1f ps, scan_en setup arcs to clk %d (%s)" \
        $verdict [file tail $file] [dict size $pins] [dict size $ports] [lsort $clock_pins] [lsort $supplies] $insertion \
        $scan_arcs $mode]
    foreach {label list} [list missing $missing extra $extra "other direction" $turned] {
        if {[llength $list]} { puts "      $label: [lrange $list 0 9]" }
    }
    if {$slower} { puts "      clk tree not shorter than in the model before" }
    if {$wrong_mode} { puts "      scan_en arcs do not match the $mode mode" }
}
if {$failed} { exit 1 }
