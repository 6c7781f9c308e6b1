# ------------------------------------------------------------------
# route.tcl   Routing of the nets that the patch changed
# ------------------------------------------------------------------

source flow/common/platform.tcl
set out_dir $::env(ECO_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir
set step $::env(ROUTE_STEP)

# The detailed router reroutes every regular net that it reads, fixed
# wires too, and on the released database it crashed while writing pin
# access points. So the changed nets are routed in a scratch session
# read from the patched DEF, and their wires are then copied into the
# patched database, whose other wires stay as released. A later round
# starts from the result of the round before and routes only the nets
# that its check named.
set round $::env(ROUTE_ROUND)

# ------------------------------------------------------------------
# Scratch session
# ------------------------------------------------------------------

if {$step eq "scratch"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    if {$round == 1} {
        read_def $out_dir/patched.def
        set list_file $out_dir/changed_nets.txt
    } else {
        read_def $out_dir/routed_round.def
        set list_file $out_dir/route_next.txt
    }
    source flow/common/openroad.tcl
    set block [ord::get_db_block]

    set channel [open $list_file]
    set changed {}
    foreach name [split [string trim [read $channel]] \n] { dict set changed $name 1 }
    close $channel

    # In the first round, signal nets with wires on M1 or M2 over a cell
    # that has a pin on a changed net may block that pin, so they are
    # routed again too. The
    # cells are widened by three M2 tracks on each side. Clock nets keep
    # their wires, so that the tree is as released.
    set margin 120
    set pin_boxes {}
    set box_nets {}
    if {$round == 1} { set box_nets [dict keys $changed] }
    foreach name $box_nets {
        foreach iterm [[$block findNet $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            dict set pin_boxes [[$iterm getInst] getName] [list \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set new_boxes [dict values $pin_boxes]


    # A net on a path with little setup or hold slack at SS in the
    # released tile keeps its wires, so that the ECO moves no such path.
    if {$round == 1} {
        source flow/common/design_setup.tcl
        read_spef $::env(START_SPEF)
        set clock_tree_built 1
        read_checked_sdc $::env(CLOCK_SDC)
    }
    set critical_slack 25.0
    proc worst_slack {name} {
        set slack 1e9
        foreach delay {max min} {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $delay]
            if {[llength $paths]} { set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}] }
        }
        return $slack
    }
    set kept_critical 0

    # Every other net is made special for the session, with a copy of
    # its shapes as special wires, so that the router sees it only as an
    # obstacle.
    set held {}
    set shapes 0
    set blocking {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue

        # A changed net is routed whole. With its old wires left, the
        # global router skipped it and its new pins stayed open.
        if {[dict exists $changed [$net getName]]} {
            odb::dbWire_destroy $wire
            continue
        }
        set boxes {}
        set over_new 0
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    lappend boxes [list via $via $x $y]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layer [$shape getTechLayer]
                    lappend boxes [list rect $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    set layers [list [$layer getName]]
                }
                if {!$over_new && [llength [lsearch -all -inline -regexp $layers {^(M1|M2)$}]]} {
                    foreach box $new_boxes {
                        lassign $box x1 y1 x2 y2
                        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                            set over_new 1
                            break
                        }
                    }
                }
            }
        }
        if {$round == 1 && $over_new && [$net getSigType] ne "CLOCK" && [worst_slack [$net getName]] < $critical_slack} {
            set over_new 0
            incr kept_critical
        }
        if {$over_new && [$net getSigType] ne "CLOCK"} {
            odb::dbWire_destroy $wire
            dict set blocking [$net getName] 1
            continue
        }
        set copy [odb::dbSWire_create $net ROUTED]
        foreach box $boxes {
            if {[lindex $box 0] eq "via"} {
                lassign $box kind via x y
                odb::dbSBox_create $copy $via $x $y NONE
            } else {
                lassign $box kind layer x1 y1 x2 y2
                odb::dbSBox_create $copy $layer $x1 $y1 $x2 $y2 NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        lappend held $net
    }
    puts "route: [llength $held] nets held ($shapes shapes), [dict size $changed] changed nets, [dict size $blocking] nets over their cells, $kept_critical such nets kept for their slack, round $round"

    set_routing_layers -signal M2-M5 -clock M4-M5
    set_global_routing_layer_adjustment M2-M5 0.25
    global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
    # In trials the router cleared its last violations by its 13th
    # iteration, or kept one from the 6th to the 47th, so it stops at 24.
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter 24
    # Violations left here are found again by the check after the copy
    set channel [open $report_dir/route_drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    puts "route: $violations violations left by the router"

    # Routed nets and their wiring
    set channel [open $out_dir/routed_nets.txt w]
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "route: net [$net getName] has no wire"
            }
            continue
        }
        puts $channel [$net getName]
        incr routed
    }
    close $channel
    write_def $out_dir/routed_scratch.def
    puts "route: $routed nets routed"
    foreach net $held { $net destroySWires }
}

# ------------------------------------------------------------------
# Copy into the patched database
# ------------------------------------------------------------------

# The routed nets' wiring is read from the scratch DEF and encoded as
# the DEF reader would.
if {$step eq "splice"} {
    read_db [expr {$round == 1 ? "$out_dir/patched.odb" : "$out_dir/routed_round.odb"}]
    source flow/common/openroad.tcl
    set db [ord::get_db]
    set tech [$db getTech]
    set block [ord::get_db_block]

    set channel [open $out_dir/routed_nets.txt]
    set routed {}
    foreach name [split [string trim [read $channel]] \n] { dict set routed $name 1 }
    close $channel

    # Net statements of the NETS section
    set channel [open $out_dir/routed_scratch.def]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} { error "route: no NETS section in the scratch DEF" }
    set statements [split [string range $text $start $end] ";"]

    set count 0
    foreach statement $statements {
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
        if {![dict exists $routed $name]} continue
        if {[regexp {NONDEFAULTRULE|TAPER|MASK|VIRTUAL|SHIELD|FIXED|COVER} $statement keyword]} {
            error "route: net $name has $keyword in its wiring"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route: net $name is not in the database" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set routing [string range $statement [string first "+ ROUTED" $statement] end]
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]

        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set x ""
        set y ""
        set new_path 0
        set index 0
        set last ""
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            incr index
            switch -- $token {
                + { }
                ROUTED -
                NEW {
                    set layer [$tech findLayer [lindex $tokens $index]]
                    if {$layer eq "NULL"} { error "route: net $name has no layer [lindex $tokens $index]" }
                    incr index
                    set new_path 1
                }
                ( {
                    set close [lsearch -start $index $tokens )]
                    set values [lrange $tokens $index [expr {$close - 1}]]
                    set index [expr {$close + 1}]
                    if {$last eq "RECT"} {
                        $encoder addRect {*}$values
                        set last ""
                        continue
                    }
                    lassign $values point_x point_y ext
                    if {$point_x ne "*"} { set x $point_x }
                    if {$point_y ne "*"} { set y $point_y }
                    if {$new_path} {
                        $encoder newPath $layer ROUTED
                        set new_path 0
                    }
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                }
                RECT { }
                default {
                    set via [$tech findVia $token]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $token]
                        if {$via eq "NULL"} { error "route: net $name has an unknown token $token" }
                        $encoder addVia $via
                    }
                }
            }
            set last $token
        }
        $encoder end
        dict unset routed $name
        incr count
    }
    if {[dict size $routed]} { error "route: [dict size $routed] routed nets are missing from the scratch DEF" }
    puts "route: $count nets copied"

    # Every net routed in this and the earlier rounds
    set channel [open $out_dir/routed_nets.txt]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set channel [open $out_dir/routed_all.txt [expr {$round == 1 ? "w" : "a"}]]
    puts $channel [join $names \n]
    close $channel
    set channel [open $out_dir/routed_all.txt]
    set routed {}
    foreach name [split [string trim [read $channel]] \n] { dict set routed $name 1 }
    close $channel

    # The scratch router did not hold the routed nets to every rule
    # against the special copies, and corner spacing and end-of-line
    # misses showed up here. Every net in a miss with a routed net is
    # routed again in the next round.
    drt::check_drc -output_file $report_dir/route_check_drc_$round.rpt -marker_name eco1_check
    set channel [open $report_dir/route_check_drc_$round.rpt]
    set text [read $channel]
    close $channel
    set misses 0
    set next {}
    foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $text] {
        set nets [lmap {all name} [regexp -all -inline {net:(\S+)} $names] { set name }]
        set ours [llength [lmap name $nets { if {[dict exists $routed $name]} { set name } else continue }]]
        if {!$ours} continue
        incr misses
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set next $name 1 }
        }
    }
    write_db $out_dir/routed_round.odb
    write_def $out_dir/routed_round.def
    set channel [open $out_dir/route_next.txt w]
    puts $channel [join [dict keys $next] \n]
    close $channel
    if {$misses} {
        error "route: round $round left $misses rule misses on routed nets, [dict size $next] nets to route again"
    }
    puts "route: round $round left no rule miss on [dict size $routed] routed nets"

    if {[check_antennas -report_file $report_dir/route_antennas.txt]} {
        error "route: antenna violations after the patch"
    }
    write_db $out_dir/routed.odb
}
