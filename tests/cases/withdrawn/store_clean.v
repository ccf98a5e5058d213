// Store slice on the 256x64 macro
module eq_sram (clk, enable, write, address, write_data, read_data);
  input clk;
  input enable;
  input write;
  input [7:0] address;
  input [63:0] write_data;
  output [63:0] read_data;
  fakeram_256x64 u_ram (.clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data));
endmodule
