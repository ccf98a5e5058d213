# Port loads of the power split case
set_load -pin_load 0.004 [get_ports {ack decision}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg enable scan_en sample}]
