VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 60000 ) ;

COMPONENTS 14 ;
- u_store.store_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
- u_store.detector_ram fakeram_256x64 + FIXED ( 50000 5000 ) N ;
- clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 40000 54000 ) N ;
- clkbuf_store BUFx4_ASAP7_75t_R + PLACED ( 30000 50220 ) N ;
- clkbuf_detector BUFx4_ASAP7_75t_R + PLACED ( 70000 50220 ) N ;
- clkbuf_macro_store BUFx4_ASAP7_75t_R + PLACED ( 24000 48060 ) N ;
- clkbuf_macro_detector BUFx4_ASAP7_75t_R + PLACED ( 69000 48060 ) N ;
- u_store.u_read_gate ICGx1_ASAP7_75t_R + PLACED ( 28000 30240 ) N ;
- u_store.address_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 40230 ) N ;
- u_store.read_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 25110 ) N ;
- u_viterbi.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 72000 40230 ) N ;
- u_store.gated_ram fakeram_256x64 + FIXED ( 88000 5000 ) N ;
- clkbuf_macro_gated BUFx4_ASAP7_75t_R + PLACED ( 86000 48060 ) N ;
- u_store.gated_read_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 84000 25110 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 60000 ) N ;
- address + NET address_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 40000 ) N ;
- read_enable + NET read_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30000 ) N ;
END PINS

NETS 14 ;
- clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
- clk_root ( clkbuf_root Y ) ( clkbuf_store A ) ( clkbuf_detector A ) + USE CLOCK ;
- clk_store ( clkbuf_store Y ) ( u_store.address_reg CLK ) ( u_store.u_read_gate CLK ) ( clkbuf_macro_store A ) + USE CLOCK ;
- clk_store_read ( u_store.u_read_gate GCLK ) ( u_store.read_reg CLK ) ( u_store.gated_read_reg CLK ) ( clkbuf_macro_gated A ) + USE CLOCK ;
- clk_gated_ram ( clkbuf_macro_gated Y ) ( u_store.gated_ram clk ) + USE CLOCK ;
- clk_detector ( clkbuf_detector Y ) ( u_viterbi.state_reg CLK ) ( clkbuf_macro_detector A ) + USE CLOCK ;
- clk_store_ram ( clkbuf_macro_store Y ) ( u_store.store_ram clk ) + USE CLOCK ;
- clk_detector_ram ( clkbuf_macro_detector Y ) ( u_store.detector_ram clk ) + USE CLOCK ;
- address_in ( PIN address ) ( u_store.address_reg D ) ;
- read_enable ( PIN read_enable ) ( u_store.u_read_gate ENA ) ;
- address ( u_store.address_reg QN ) ( u_store.store_ram addr_in[0] ) ( u_store.detector_ram addr_in[0] ) ( u_store.gated_ram addr_in[0] ) ;
- store_read ( u_store.store_ram rd_out[0] ) ( u_store.read_reg D ) ;
- detector_read ( u_store.detector_ram rd_out[0] ) ( u_viterbi.state_reg D ) ;
- gated_read ( u_store.gated_ram rd_out[0] ) ( u_store.gated_read_reg D ) ;
END NETS

END DESIGN
