# ------------------------------------------------------------------
# eco_route.tcl   Placement and routing of a repair round on a routed
#                 database, shared by the tile and the top
# ------------------------------------------------------------------

# Each cell's origin and master, taken before the repair.
proc eco_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
    }
    return $places
}

proc eco_unchanged {places inst} {
    set name [$inst getName]
    return [expr {[dict exists $places $name] && \
        [dict get $places $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]}]
}

# The cells that the repair added, moved or resized.
proc eco_changed {places} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_unchanged $places $inst]} { lappend changed $inst }
    }
    return $changed
}

# Legalizes the new and resized cells with one free site on each side,
# while every other cell is locked in place. A new cell that abutted a
# flop left the flop's scan input without an access point (DRT-1231).
proc eco_legalize {places} {
    set changed [eco_changed $places]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    if {[llength $changed]} {
        set_placement_padding -instances [get_cells [lmap inst $changed { $inst getName }]] -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Destroys the wires of every signal net on the given cells.
proc eco_destroy_wires {insts} {
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
    }
    return $count
}

# Routes the block again after a repair round. The router, run on a
# routed database, stopped on pins without an access point (DRT-1231)
# on nets that the round had not touched, and a second run in the same
# session then ended with 197 violations. So every signal wire is
# destroyed, the new and changed nets get guides from an incremental
# global route, the others keep theirs, and detailed routing starts
# afresh on the guides.
proc eco_reroute {places report_dir} {
    set block [ord::get_db_block]
    set changed [eco_changed $places]
    set insts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { lappend insts $inst }
    }
    set wires [eco_destroy_wires $insts]
    puts "route: [llength $changed] cells new, moved or resized; $wires signal wires destroyed"
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_eco.rpt
    global_connect
    set route_args [list -output_drc $report_dir/route_drc_eco.rpt -verbose 1]
    detailed_route {*}$route_args
    if {[check_antennas -report_file $report_dir/route_antennas.txt]} {
        repair_antennas -jumper_only
        detailed_route {*}$route_args
        check_antennas -report_file $report_dir/route_antennas.txt
    }
}
