# ------------------------------------------------------------------
# fafnir_cpr.shift.sdc   Top constraints, scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# scan_en is left free, so its edges into the scan flops and clock
# gates are timed at the shift period along with the shift paths.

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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
# clk ports
# ------------------------------------------------------------------
set at_core [budget_reference clk]
set core_inputs  [get_ports {eq_valid eq_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {fec_valid fec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set_input_delay  {*}$at_core -max 2000 $core_inputs
set_input_delay  {*}$at_core -min 0    $core_inputs
set_output_delay {*}$at_core -max 2000 $core_outputs
set_output_delay {*}$at_core -min 0    $core_outputs

# ------------------------------------------------------------------
# cfg_clk ports
# ------------------------------------------------------------------
set at_config [budget_reference cfg_clk]
set config_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[5]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[5]}]

set_input_delay  {*}$at_config -max 2000 $config_inputs
set_input_delay  {*}$at_config -min 0    $config_inputs
set_output_delay {*}$at_config -max 2000 $config_outputs
set_output_delay {*}$at_config -min 0    $config_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
# rst_n is asynchronous and enters the core reset synchronizer. The bound
# is the functional one, so the layout meets both modes alike.
set_max_delay 444 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n enters the control reset synchronizer, bounded as in function.
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ------------------------------------------------------------------
# clk and cfg_clk crossings
# ------------------------------------------------------------------
# The clocks stay asynchronous in shift and no chain crosses between them.
# The crossings are bounded by one shift period, because scan_en, which
# is timed on clk, also reaches the cfg_clk flops and settles within a
# shift cycle. Hold is cut because the capture edge is random.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Same reasoning from the control side into the core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
