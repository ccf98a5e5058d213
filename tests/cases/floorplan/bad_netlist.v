// Bad floorplan case
module hyades_eq (clk_core, smp_rd0, eq_sample);
  input clk_core;
  input [23:0] smp_rd0;
  output [39:0] eq_sample;
  wire stage;
  DFFHQNx1_ASAP7_75t_L \u_fir.stage_reg  (.CLK(clk_core), .D(smp_rd0[0]), .QN(stage));
  INVx1_ASAP7_75t_L \u_fir.invert  (.A(stage), .Y(eq_sample[0]));
  fakeram_256x64 \u_store.g_bank[0].g_slice[0].u_sram.u_ram  (.clk(clk_core));
  fakeram_256x64 \u_store.g_bank[1].g_slice[2].u_sram.u_ram  (.clk(clk_core));
endmodule
