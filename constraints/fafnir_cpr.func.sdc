# ------------------------------------------------------------------
# fafnir_cpr.func.sdc   Top constraints, functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk     -period 888  [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Transition limits
# ------------------------------------------------------------------

# Data pins keep the Liberty limit. The clock trees are built to 60 ps at
# the slow corner, and make signoff reads every clock pin against it.
set_max_transition 320 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# The hand-off timing views are written without the driver, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::top_abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports *]

source /opt/signoff/sdc.tcl

# The port budgets count from the register nearest the mean clock
# arrival over the top's own registers; the tiles are macros here and
# their registers are not counted. Flat timing of the top and the tiles
# (scripts/flat_timing.tcl) defines flat_budget_reference, which takes
# the same reference with the tiles' registers in the netlist.
proc budget_reference {clock} {
    if {[info commands ::flat_budget_reference] ne ""} {
        return [::flat_budget_reference $clock]
    }
    return [at_mean_arrival $clock]
}

# ------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------
set at_core [budget_reference clk]

# equalizer
set_input_delay  {*}$at_core -max 355 [get_ports {eq_valid eq_data[*]}]
set_input_delay  {*}$at_core -min 0   [get_ports {eq_valid eq_data[*]}]

# FEC decoder
set_output_delay {*}$at_core -max 400 [get_ports {fec_valid fec_data[*]}]
set_output_delay {*}$at_core -min 0   [get_ports {fec_valid fec_data[*]}]

# Scan ports carry no data in this mode. A nominal 50 ps outside leaves
# the scan inputs nearly the whole core period inside the block. The
# chip's test logic samples scan_out only in the shift mode, and
# scan_out[3:0] leaves tile 15 at the far end of the column, so in this
# mode the outputs keep a nominal 20 ps outside.
set_input_delay  {*}$at_core -max 50 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$at_core -min 0  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$at_core -max 20 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$at_core -min 0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# scan_en is held low in functional operation. Its edges are timed in
# the shift mode, where it is left free.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# cfg_clk interfaces
# ------------------------------------------------------------------
set at_config [budget_reference cfg_clk]

# control port
set_input_delay  {*}$at_config -max 2500 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$at_config -min 0    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$at_config -max 2500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$at_config -min 0    [get_ports {cfg_ack cfg_rdata[*]}]

# scan chain 5, budgeted like chains 0 to 4
set_input_delay  {*}$at_config -max 50 [get_ports {scan_in[5]}]
set_input_delay  {*}$at_config -min 0  [get_ports {scan_in[5]}]
set_output_delay {*}$at_config -max 20 [get_ports {scan_out[5]}]
set_output_delay {*}$at_config -min 0  [get_ports {scan_out[5]}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
# rst_n is asynchronous and enters the core reset synchronizer. Half a core
# period keeps the wire from the pin short, and hold has no meaning here.
set_max_delay 444 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and enters the control reset synchronizer.
# Bounded to half a control period for the same reason as rst_n.
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ------------------------------------------------------------------
# clk and cfg_clk crossings
# ------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a request or acknowledge
# synchronizer, or a word that the synchronized handshake qualifies two
# cycles later. One core period bounds the skew between the bits of a word
# well inside that window. Hold is cut because the capture edge is random.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Same reasoning from the control side into the core.
set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
