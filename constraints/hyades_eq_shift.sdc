# Hyades-EQ scan shift mode

# ASAP7 Liberty counts in ps and fF. This only warns where a tool has
# loaded another unit first.
set_units -time ps -capacitance fF

# Clocks, both at the 100 MHz shift rate
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The store macro has a typical view only, so its delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Mode pins
# Hold the scan enable high, so that every scan flop loads its chain.
set_case_analysis 1 [get_ports scan_en]
# Hold the clock gates' test enable high, so that gated registers shift on every edge.
set_case_analysis 1 [get_ports scan_mode]
# Hold the core reset pin inactive, since a reset would clear the chains.
set_case_analysis 1 [get_ports rst_core_n]
# Hold the register port's reset pin inactive, for the same reason.
set_case_analysis 1 [get_ports rst_reg_n]

# Port drivers and loads
# The tester's interface drives every input, clocks included, through
# about a BUFx2 (drive 2, within the limit of 8).
# A block timing view is written without it, because the view would add the
# driver's delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output sees a BUFx2 input (0.5 fF) beyond some 20 um of wire
# (0.17 fF/um).
set_load 4 [all_outputs]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Every port, 40% of the shift period
# Chains 0 to 6 run on the core clock and chain 7 on the register clock,
# and each port keeps the clock of its functional interface.
set port_delay [expr {0.4 * $shift_period}]
set core_inputs [get_ports {smp_rd0[*] smp_rd1[*] hz_head[*] hz_zone[*] hz_switch rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {eq_sample[*] eq_decision[*] hz_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max $port_delay $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $port_delay $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Clock-domain crossings
# No chain crosses between the clocks, which stay asynchronous as in
# functional mode. Bound the functional crossings to one shift period, and
# drop hold, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $shift_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $shift_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
