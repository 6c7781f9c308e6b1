# ------------------------------------------------------------------
# patch.tcl   Changed fan-in cones into the released tile
# ------------------------------------------------------------------

source flow/common/platform.tcl
set out_dir $::env(ECO_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $::env(START_ODB)
source flow/common/openroad.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set registers $::env(ECO_REGISTERS)

# Names from the netlist as the database keeps them
proc db_name {name} {
    set name [string trimleft [string trim $name] \\]
    return [string map {[ \\[ ] \\]} $name]
}

# ------------------------------------------------------------------
# Resynthesized netlist
# ------------------------------------------------------------------

set channel [open $out_dir/synth.v]
set text [read $channel]
close $channel

set cells {}
set driver {}
set pattern {\n\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(([^;]*)\);}
foreach {match master name body} [regexp -all -inline $pattern $text] {
    if {$master in {module input output wire assign}} continue
    set db_master [$db findMaster $master]
    if {$db_master eq "NULL"} { error "patch: no master $master for $name" }
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net [string trim $net]
        dict set pins $pin $net
        if {[[$db_master findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set driver $net [list $name $pin]
        }
    }
    dict set cells $name [list $master $pins]
}
puts "patch: [dict size $cells] cells read from the resynthesized netlist"

# ------------------------------------------------------------------
# Fan-in cones of the changed registers
# ------------------------------------------------------------------

# A cone ends at register outputs, whose names the database shares.
set cone {}
set leaves {}
foreach register $registers {
    lassign [dict get $cells $register] master pins
    set pending [list [dict get $pins D]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $leaves $net]} continue
        if {![dict exists $driver $net]} { error "patch: net $net of the cone has no driver" }
        lassign [dict get $driver $net] name pin
        if {$name in $cone} continue
        set cell_master [lindex [dict get $cells $name] 0]
        if {[[$db findMaster $cell_master] isSequential]} {
            dict set leaves $net [list $name $pin]
            continue
        }
        lappend cone $name
        dict for {input input_net} [lindex [dict get $cells $name] 1] {
            if {[[[$db findMaster $cell_master] findMTerm $input] getIoType] eq "INPUT"} {
                lappend pending $input_net
            }
        }
    }
}
puts "patch: cone of [llength $cone] cells behind [dict size $leaves] register outputs"

# ------------------------------------------------------------------
# Old driver of each changed register
# ------------------------------------------------------------------

set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}

set old_nets {}
foreach register $registers {
    set inst [$block findInst [db_name $register]]
    if {$inst eq "NULL"} { error "patch: register $register is not in the database" }
    set data [$inst findITerm D]
    lappend old_nets [[$data getNet] getName]
    $data disconnect
}

# ------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------

# New cells take RVT, the flavour of most of the tile.
proc rvt_master {name} {
    regsub {_ASAP7_75t_(L|SL)$} $name _ASAP7_75t_R name
    return $name
}

set new_nets {}
proc eco_net {net} {
    global block leaves new_nets
    if {[dict exists $leaves $net]} {
        lassign [dict get $leaves $net] register pin
        set inst [$block findInst [db_name $register]]
        if {$inst eq "NULL"} { error "patch: cone input $register is not in the database" }
        return [[$inst findITerm $pin] getNet]
    }
    if {![dict exists $new_nets $net]} {
        set name eco1_net_[dict size $new_nets]
        dict set new_nets $net [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $net]
}

set new_cells {}
set index 0
foreach name $cone {
    lassign [dict get $cells $name] master pins
    set new_master [$db findMaster [rvt_master $master]]
    set inst [odb::dbInst_create $block $new_master eco1_cell_$index]
    incr index
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend new_cells $inst
}
foreach register $registers {
    lassign [dict get $cells $register] master pins
    set inst [$block findInst [db_name $register]]
    [$inst findITerm D] connect [eco_net [dict get $pins D]]
}
global_connect

# ------------------------------------------------------------------
# Sweep of the old cones
# ------------------------------------------------------------------

# A gate goes once none of its outputs has a load left. Registers and
# clock cells never go.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

set swept {}
set boundary {}
set pending $old_nets
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[net_loads $net] > 0} {
        dict set boundary [$net getName] 1
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} { error "patch: net [$net getName] has [llength $drivers] drivers" }
    set inst [lindex $drivers 0]
    set master [$inst getMaster]
    if {[$master isSequential] || [$net getSigType] eq "CLOCK"} { error "patch: sweep reached [$inst getName]" }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend swept "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
# A net met twice may have lost its last load the second time
foreach name [dict keys $boundary] {
    if {[$block findNet $name] eq "NULL"} { dict unset boundary $name }
}
puts "patch: [llength $swept] cells swept, [dict size $boundary] nets lose loads"

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it joins,
# after a few rounds of averaging over the cone.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position {}
foreach inst $new_cells { dict set position [$inst getName] {} }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $position $other_name]} {
                    set point [dict get $position $other_name]
                    if {$point eq ""} continue
                } else {
                    set point [cell_centre $other_inst]
                }
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs]} {
            dict set position [$inst getName] [list \
                [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}

# Fill within reach of the new cells is taken out, so that they find
# free sites near their start. Fill that no new cell covers is put back
# as it was, and the gaps are filled after routing.
set reach_x 3000
set reach_y 1080
set fill_removed {}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [cell_centre $inst] x y
    foreach new $new_cells {
        lassign [dict get $position [$new getName]] new_x new_y
        if {abs($x - $new_x) <= $reach_x && abs($y - $new_y) <= $reach_y} {
            lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "patch: [llength $fill_removed] fill cells taken out"

# Every start cell is locked, so only the new cells move. One free
# site on each side keeps the pins of their neighbours reachable.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -instances [get_cells [lmap inst $new_cells { $inst getName }]] -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set fill_taken {}
set fill_restored 0
foreach fill $fill_removed {
    lassign $fill name master location orient
    lassign $location x y
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set covered 0
    foreach inst $new_cells {
        set box [$inst getBBox]
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            set covered 1
            break
        }
    }
    if {$covered} {
        lappend fill_taken $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_restored
}
puts "patch: [llength $fill_taken] fill cells under new cells, $fill_restored put back"
check_placement -verbose

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        puts "patch: [$inst getName] moved"
        incr moved
    }
}
if {$moved} { error "patch: $moved start cells moved" }

set channel [open $report_dir/patch.txt w]
puts $channel "registers  $registers"
puts $channel "cone       [llength $cone] cells, [dict size $leaves] register outputs"
puts $channel "swept      [llength $swept] cells"
puts $channel "boundary   [dict size $boundary] nets"
puts $channel "fill       [llength $fill_taken] cells under new cells"
puts $channel ""
foreach inst $new_cells {
    puts $channel [format "new    %-16s %-24s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
foreach line $swept {
    puts $channel "swept  $line"
}
foreach net [dict keys $boundary] {
    puts $channel "boundary $net"
}
foreach name $fill_taken {
    puts $channel "fill   $name"
}
close $channel

# Nets whose pins changed, for the router
set changed {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
    }
}
foreach net [dict keys $boundary] { dict set changed $net 1 }
set channel [open $out_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "patch: [dict size $changed] nets to route"

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
