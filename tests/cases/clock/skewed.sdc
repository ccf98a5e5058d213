# Skewed clock case

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 200 [get_ports d]
set_output_delay -clock clk 200 [get_ports q]
