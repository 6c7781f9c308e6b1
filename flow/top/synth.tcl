# ------------------------------------------------------------------
# synth.tcl   Top synthesis around the hardened tiles
# ------------------------------------------------------------------
yosys -import
package require json
source flow/common/platform.tcl

set build   $::env(TOP_BUILD)
set threads $::env(THREADS)
file mkdir $build/reports

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel

set slang_args [list -D SYNTHESIS --ignore-assertions --threads $threads --top fafnir_cpr]
foreach directory [dict get $design inc] {
    lappend slang_args -I $directory
}

# The tile is hardened on its own and stays a black box. Its RTL gives
# the ports.
lappend slang_args --blackboxed-module fafnir_tile

read_liberty -overwrite -setattr liberty_cell -lib {*}[dict get $liberty SS]
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top fafnir_cpr

# The frontend hands the tile's loop variables to each black box as
# parameters, which the netlist readers downstream refuse. Drop them.
tee -q -o $build/tile_instances.il dump t:fafnir_tile
set channel [open $build/tile_instances.il]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $channel]] {
    lappend names $name
}
close $channel
foreach name [lsort -unique $names] {
    setparam -unset $name t:fafnir_tile
}

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------
# Same carry map as the tile, for the prefix sums and slip counters.
# FSM extraction is off, as in the tile, so no register without a
# reset is recoded.
synth -flatten -top fafnir_cpr -noabc -nofsm -extra-map [file dirname $platform_dir]/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file [dict get $liberty SS] {
    lappend liberty_args -liberty $file
}

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set channel [open $::env(TOP_SDC)]
regexp {create_clock -name clk\s+-period\s+([0-9.]+)} [read $channel] -> clock_period
close $channel

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $port_driver"
puts $channel "set_load 4.0"
close $channel

abc -script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c} \
    -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------
tee -o $build/reports/synth_cells.txt stat {*}$liberty_args
tee -q -o $build/reports/synth_stat.json stat -json
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
file rename -force $build/synth.v.tmp $build/synth.v

# Own cells and area, tiles left out
set channel [open $build/reports/synth_stat.json]
set stat [dict get [json::json2dict [read $channel]] modules \\fafnir_cpr]
close $channel

set channel [open $build/reports/synth_cells.txt]
regexp {Chip area for module '\\fafnir_cpr': ([0-9.]+)} [read $channel] -> own_area
close $channel

set own_cells 0
set flops 0
set by_vt {L 0 R 0 SL 0}
dict for {cell count} [dict get $stat num_cells_by_type] {
    if {$cell eq "fafnir_tile"} continue
    incr own_cells $count
    if {[regexp {^(DFF|SDF)} $cell]} { incr flops $count }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> tag]} { dict incr by_vt $tag $count }
}

set lines {}
lappend lines [format "%-14s %10s" "own cells" $own_cells]
lappend lines [format "%-14s %10.1f um2" "own area" $own_area]
lappend lines [format "%-14s %10s" flops $flops]
foreach {tag name} {L LVT R RVT SL SLVT} {
    lappend lines [format "%-14s %10s %6.1f%%" $name [dict get $by_vt $tag] [expr {100.0 * [dict get $by_vt $tag] / max($own_cells, 1)}]]
}
set channel [open $build/reports/synth_stat.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
