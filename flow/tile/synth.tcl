# ------------------------------------------------------------------
# synth.tcl   Tile synthesis to ASAP7 cells
# ------------------------------------------------------------------

yosys -import
package require json
source flow/common/platform.tcl

set out_dir     $::env(TILE_BUILD)
set report_dir  $out_dir/reports
set threads     $::env(THREADS)
file mkdir $report_dir

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set slang_args [list -D SYNTHESIS --ignore-assertions --threads $threads --top $top]
if {[dict exists $design inc]} {
    foreach directory [dict get $design inc] { lappend slang_args -I $directory }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    dict for {name value} [dict get $design defines] { lappend slang_args -D $name=$value }
}

read_liberty -overwrite -setattr liberty_cell -lib {*}[dict get $liberty SS]
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# The carry chains take the Kogge-Stone map and no full-adder cells,
# because the kit's FAx1 and HAxp5 chains set the clock at this size.
# FSM extraction is off. It recoded an arctangent register that takes no
# reset as a one-hot pair, whose power-up state then reached the phase
# track, and the RTL holds no state machine that needs recoding.
synth -flatten -top $top -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach file [dict get $liberty SS] { lappend liberty_args -liberty $file }

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set channel [open $::env(CLOCK_SDC)]
regexp {set clock_period\s+([0-9.]+)} [read $channel] -> clock_period
close $channel

set constraints $out_dir/abc.constr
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

tee -o $report_dir/synth_cells.txt stat {*}$liberty_args
tee -q -o $report_dir/synth_stat.json stat -json
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp
file rename -force $out_dir/synth.v.tmp $out_dir/synth.v

# Totals by flavour
set channel [open $report_dir/synth_stat.json]
set stat [json::json2dict [read $channel]]
close $channel
set counts [dict get $stat modules \\$top num_cells_by_type]

set areas {}
foreach file [dict get $liberty SS] {
    set channel [open "|gzip -dcf $file"]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)} $line -> cell]} continue
        if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
            dict set areas $cell $area
            set cell ""
        }
    }
    close $channel
}

set total_cells 0
set total_area 0.0
set flop_cells 0
set flop_area 0.0
set by_vt [dict create LVT {0 0.0} RVT {0 0.0} SLVT {0 0.0}]
dict for {cell count} $counts {
    set area [expr {[dict get $areas $cell] * $count}]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
    if {[regexp {^(DFF|SDF)} $cell]} {
        incr flop_cells $count
        set flop_area [expr {$flop_area + $area}]
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $cell -> tag
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    lassign [dict get $by_vt $vt] vt_cells vt_area
    dict set by_vt $vt [list [expr {$vt_cells + $count}] [expr {$vt_area + $area}]]
}

set lines {}
lappend lines [format "%-12s %8s %12s %8s" group cells area_um2 share]
lappend lines [format "%-12s %8d %12.1f %8s" total $total_cells $total_area 100.0%]
lappend lines [format "%-12s %8d %12.1f %7.1f%%" flops $flop_cells $flop_area [expr {100.0 * $flop_cells / $total_cells}]]
dict for {vt figures} $by_vt {
    lassign $figures vt_cells vt_area
    lappend lines [format "%-12s %8d %12.1f %7.1f%%" $vt $vt_cells $vt_area [expr {100.0 * $vt_cells / $total_cells}]]
}
set channel [open $report_dir/synth_stat.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
