# ------------------------------------------------------------------
# reports.tcl   Clock balance and slack reports of the top
# ------------------------------------------------------------------

# Clock arrival midway between early and late, in ps
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [expr {($late + $early) / 2.0}]
}

# The tile's own insertion delay at this corner, from its timing view:
# midway between the rising min and max clock tree paths.
proc tile_insertion {} {
    set channel [open $::env(TILE_LIB_$::corner)]
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> found]} { set kind $found }
        if {$kind ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
            set path($kind) $value
            set kind ""
        }
    }
    close $channel
    if {![info exists path(min)] || ![info exists path(max)]} {
        error "the tile view has no clock tree path"
    }
    return [expr {($path(min) + $path(max)) / 2.0}]
}

# Registers below a clock buffer, through the buffers under it
proc clock_sinks {buffer} {
    set found {}
    set nets [list [[$buffer findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

# Clock pins of the tiles and of the top's registers, by group
proc clock_groups {} {
    set groups {}
    foreach tile [column_tiles] {
        dict lappend groups tiles [get_pins "[$tile getName]/clk"]
    }
    foreach pin [all_registers -clock_pins -clock clk] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fafnir_tile"} continue
        dict lappend groups registers $pin
    }
    foreach pin [all_registers -clock_pins -clock cfg_clk] {
        dict lappend groups config $pin
    }
    return $groups
}

# Skew and insertion of one corner in a report
proc report_clock_balance {file} {
    set insertion [tile_insertion]
    set groups [clock_groups]
    set handle [open $file w]
    puts $handle [format "Clock balance at %s, tile insertion from its view %.1f ps" $::corner $insertion]
    puts $handle ""
    puts $handle [format "%-34s %6s %9s %9s %9s" group pins "min ps" "max ps" "spread"]
    set effective {}
    dict for {group pins} $groups {
        set times [lmap pin $pins { arrival $pin }]
        if {$group eq "tiles"} {
            lappend effective {*}[lmap time $times { expr {$time + $insertion} }]
        } elseif {$group eq "registers"} {
            lappend effective {*}$times
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $handle [format "%-34s %6d %9.1f %9.1f %9.1f" $group [llength $pins] $low $high [expr {$high - $low}]]
    }
    set low  [tcl::mathfunc::min {*}$effective]
    set high [tcl::mathfunc::max {*}$effective]
    puts $handle [format "%-34s %6d %9.1f %9.1f %9.1f" "tile registers and top registers" [llength $effective] $low $high [expr {$high - $low}]]
    puts $handle ""
    puts $handle "Top registers by clock tap"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clk_tap_(strip|[0-9]+)$} [$inst getName]]} continue
        set times [lmap name [clock_sinks $inst] { arrival [get_pins $name/CLK] }]
        if {![llength $times]} continue
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $handle [format "  %-32s %6d %9.1f %9.1f %9.1f" [$inst getName] [llength $times] $low $high [expr {$high - $low}]]
    }
    puts $handle ""
    puts $handle "Tile clock pins"
    foreach pin [dict get $groups tiles] {
        puts $handle [format "  %-32s %9.1f" [get_full_name $pin] [arrival $pin]]
    }
    puts $handle [format "mean clk arrival at the top registers %9.1f ps" [mean_clock_arrival clk]]
    puts $handle [format "mean cfg_clk arrival                  %9.1f ps" [mean_clock_arrival cfg_clk]]
    set slowest 0.0
    set slowest_pin ""
    foreach pin [concat [all_registers -clock_pins] [dict get $groups tiles]] {
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
    }
    puts $handle [format "worst clock pin slew                   %9.1f ps at %s" $slowest $slowest_pin]
    close $handle
}

# Writes the slack figures of this session's corner.
proc report_corner_timing {file} {
    tee -quiet -file $file [list report_tns -digits 1]
    tee -quiet -append -file $file [list report_wns -digits 1]
    tee -quiet -append -file $file [list report_worst_slack -max -digits 1]
    tee -quiet -append -file $file [list report_worst_slack -min -digits 1]
    tee -quiet -append -file $file [list report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1]
    tee -quiet -append -file $file [list report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1]
    tee -quiet -append -file $file [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
}
