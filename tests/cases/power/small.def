VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hyades_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

COMPONENTS 19 ;
- u_store.u_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
- clkbuf_trunk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 30000 54000 ) N ;
- clkbuf_leaf_fir BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 40000 50220 ) N ;
- clkbuf_leaf_store BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 25000 50220 ) N ;
- clkbuf_reg BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 50000 54000 ) N ;
- u_fir.u_gate ICGx1_ASAP7_75t_R + PLACED ( 40000 45090 ) N ;
- u_fir.sum_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 40230 ) N ;
- u_fir.tap_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 35100 ) N ;
- u_viterbi.state_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 35000 30240 ) N ;
- u_regs.ack_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 45090 ) N ;
- u_fir._0101_ XOR2x1_ASAP7_75t_R + PLACED ( 45000 35100 ) N ;
- input3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 55000 35100 ) N ;
- hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 50000 40230 ) N ;
- rebuffer7 BUFx3_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 25000 30240 ) N ;
- remap3 AND2x2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 30240 ) N ;
- _0042_ XOR2x1_ASAP7_75t_L + PLACED ( 40000 25110 ) N ;
- scan_en_leaf_0 BUFx2_ASAP7_75t_R + PLACED ( 35000 45090 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 25000 25110 ) N ;
- FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 55000 25110 ) N ;
END COMPONENTS

PINS 7 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 60000 ) N ;
- clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 60000 ) N ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 45000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 40000 ) N ;
- sample + NET sample + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 35000 ) N ;
- ack + NET ack_q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 30000 ) N ;
- decision + NET decision + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 25000 ) N ;
END PINS

NETS 22 ;
- clk_core ( PIN clk_core ) ( clkbuf_trunk A ) + USE CLOCK ;
- clk_trunk ( clkbuf_trunk Y ) ( clkbuf_leaf_fir A ) ( clkbuf_leaf_store A ) + USE CLOCK ;
- clk_fir ( clkbuf_leaf_fir Y ) ( u_fir.sum_reg CLK ) ( u_fir.u_gate CLK ) ( u_viterbi.state_reg CLK ) + USE CLOCK ;
- clk_fir_gated ( u_fir.u_gate GCLK ) ( u_fir.tap_reg CLK ) + USE CLOCK ;
- clk_store ( clkbuf_leaf_store Y ) ( u_store.u_ram clk ) + USE CLOCK ;
- clk_reg ( PIN clk_reg ) ( clkbuf_reg A ) + USE CLOCK ;
- clk_regs ( clkbuf_reg Y ) ( u_regs.ack_reg CLK ) + USE CLOCK ;
- enable ( PIN enable ) ( u_fir.u_gate ENA ) ( u_store.u_ram ce_in ) ( u_regs.ack_reg D ) ;
- scan_en ( PIN scan_en ) ( scan_en_leaf_0 A ) ;
- scan_en_leaf ( scan_en_leaf_0 Y ) ( u_fir.u_gate SE ) ;
- sample ( PIN sample ) ( input3 A ) ;
- sample_buffered ( input3 Y ) ( u_fir._0101_ A ) ( u_store.u_ram we_in ) ;
- fir_sum ( u_fir._0101_ Y ) ( hold12 A ) ;
- fir_sum_held ( hold12 Y ) ( u_fir.sum_reg D ) ;
- sum_q ( u_fir.sum_reg QN ) ( u_fir.tap_reg D ) ( remap3 B ) ( u_store.u_ram wd_in[0] ) ;
- tap_q ( u_fir.tap_reg QN ) ( u_fir._0101_ B ) ( u_store.u_ram addr_in[0] ) ;
- ram_data ( u_store.u_ram rd_out[0] ) ( rebuffer7 A ) ;
- ram_data_buffered ( rebuffer7 Y ) ( remap3 A ) ;
- remap_out ( remap3 Y ) ( u_viterbi.state_reg D ) ;
- state_q ( u_viterbi.state_reg QN ) ( _0042_ A ) ;
- ack_q ( PIN ack ) ( u_regs.ack_reg QN ) ( _0042_ B ) ;
- decision ( PIN decision ) ( _0042_ Y ) ;
END NETS

END DESIGN
