# Activity of the power split case
set "::so::activity(clk_core)" {2.5e+09 0.5}
set "::so::activity(clkbuf_trunk.A)" {2.5e+09 0.5}
set "::so::activity(clkbuf_trunk.Y)" {2.5e+09 0.5}
set "::so::activity(clkbuf_leaf_fir.A)" {2.5e+09 0.5}
set "::so::activity(clkbuf_leaf_fir.Y)" {2.5e+09 0.5}
set "::so::activity(clkbuf_leaf_store.A)" {2.5e+09 0.5}
set "::so::activity(clkbuf_leaf_store.Y)" {2.5e+09 0.5}
set "::so::activity(u_fir.u_gate.CLK)" {2.5e+09 0.5}
set "::so::activity(u_fir.sum_reg.CLK)" {2.5e+09 0.5}
set "::so::activity(u_viterbi.state_reg.CLK)" {2.5e+09 0.5}
set "::so::activity(u_store.u_ram.clk)" {2.5e+09 0.5}
set "::so::activity(u_fir.u_gate.GCLK)" {1.25e+09 0.25}
set "::so::activity(u_fir.tap_reg.CLK)" {1.25e+09 0.25}
set "::so::activity(clk_reg)" {5e+08 0.5}
set "::so::activity(clkbuf_reg.A)" {5e+08 0.5}
set "::so::activity(clkbuf_reg.Y)" {5e+08 0.5}
set "::so::activity(u_regs.ack_reg.CLK)" {5e+08 0.5}
set "::so::activity(enable)" {2e+07 0.5}
set "::so::activity(u_fir.u_gate.ENA)" {2e+07 0.5}
set "::so::activity(u_store.u_ram.ce_in)" {2e+07 0.5}
set "::so::activity(u_regs.ack_reg.D)" {2e+07 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(scan_en_leaf_0.A)" {0 0}
set "::so::activity(scan_en_leaf_0.Y)" {0 0}
set "::so::activity(u_fir.u_gate.SE)" {0 0}
set "::so::activity(sample)" {5e+08 0.5}
set "::so::activity(input3.A)" {5e+08 0.5}
set "::so::activity(input3.Y)" {5e+08 0.5}
set "::so::activity(u_fir._0101_.A)" {5e+08 0.5}
set "::so::activity(u_store.u_ram.we_in)" {5e+08 0.5}
set "::so::activity(u_fir._0101_.Y)" {4e+08 0.5}
set "::so::activity(hold12.A)" {4e+08 0.5}
set "::so::activity(hold12.Y)" {4e+08 0.5}
set "::so::activity(u_fir.sum_reg.D)" {4e+08 0.5}
set "::so::activity(u_fir.sum_reg.QN)" {4e+08 0.5}
set "::so::activity(u_fir.tap_reg.D)" {4e+08 0.5}
set "::so::activity(remap3.B)" {4e+08 0.5}
set "::so::activity(u_store.u_ram.wd_in\[0\])" {4e+08 0.5}
set "::so::activity(u_fir.tap_reg.QN)" {3e+08 0.5}
set "::so::activity(u_fir._0101_.B)" {3e+08 0.5}
set "::so::activity(u_store.u_ram.addr_in\[0\])" {3e+08 0.5}
set "::so::activity(u_store.u_ram.rd_out\[0\])" {2e+08 0.5}
set "::so::activity(rebuffer7.A)" {2e+08 0.5}
set "::so::activity(rebuffer7.Y)" {2e+08 0.5}
set "::so::activity(remap3.A)" {2e+08 0.5}
set "::so::activity(remap3.Y)" {1e+08 0.25}
set "::so::activity(u_viterbi.state_reg.D)" {1e+08 0.25}
set "::so::activity(u_viterbi.state_reg.QN)" {1e+08 0.75}
set "::so::activity(_0042_.A)" {1e+08 0.75}
set "::so::activity(u_regs.ack_reg.QN)" {2e+07 0.5}
set "::so::activity(_0042_.B)" {2e+07 0.5}
set "::so::activity(ack)" {2e+07 0.5}
set "::so::activity(_0042_.Y)" {1.1e+08 0.5}
set "::so::activity(decision)" {1.1e+08 0.5}

foreach port [get_ports *] {
  set key [get_full_name $port]
  if {[info exists ::so::activity($key)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($key)
  }
}
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($key)
  }
}
