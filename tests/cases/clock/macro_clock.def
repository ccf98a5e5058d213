VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 70000 ) ;

COMPONENTS 22 ;
- u_store.bank_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
- u_store.open_ram fakeram_256x64 + FIXED ( 40000 5000 ) N ;
- u_store.stage_ram fakeram_256x64 + FIXED ( 75000 5000 ) N ;
- u_store.detector_ram fakeram_256x64 + FIXED ( 110000 5000 ) N ;
- u_store.pair_ram_a fakeram_256x64 + FIXED ( 5000 5000 ) N ;
- u_store.pair_ram_b fakeram_256x64 + FIXED ( 40000 5000 ) N ;
- clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 70000 64800 ) N ;
- clkbuf_store BUFx4_ASAP7_75t_R + PLACED ( 40000 59940 ) N ;
- clkbuf_detector BUFx4_ASAP7_75t_R + PLACED ( 115000 59940 ) N ;
- clkbuf_gate_bank0 BUFx4_ASAP7_75t_R + PLACED ( 20000 57240 ) N ;
- clkbuf_macro_bank BUFx4_ASAP7_75t_R + PLACED ( 12000 52380 ) N ;
- clkbuf_macro_open BUFx4_ASAP7_75t_R + PLACED ( 45000 55080 ) N ;
- clkbuf_macro_stage BUFx4_ASAP7_75t_R + PLACED ( 78000 52380 ) N ;
- u_store.u_gate_bank0 ICGx1_ASAP7_75t_R + PLACED ( 12000 55080 ) N ;
- u_store.u_gate_bank1 ICGx1_ASAP7_75t_R + PLACED ( 113000 55080 ) N ;
- u_store.u_gate_stage ICGx1_ASAP7_75t_R + PLACED ( 80000 55080 ) N ;
- u_store.u_gate_pair ICGx1_ASAP7_75t_R + PLACED ( 30000 52380 ) N ;
- u_store.address_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 55080 ) N ;
- u_store.read_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 49680 ) N ;
- u_store.open_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 49680 ) N ;
- u_store.stage_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 85000 49680 ) N ;
- u_viterbi.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 120000 49680 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 70000 70000 ) N ;
- address + NET address_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 55000 ) N ;
- bank_enable + NET bank_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) N ;
- stage_enable + NET stage_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 45000 ) N ;
END PINS

NETS 20 ;
- clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
- clk_root ( clkbuf_root Y ) ( clkbuf_store A ) ( clkbuf_detector A ) + USE CLOCK ;
- clk_store ( clkbuf_store Y ) ( u_store.address_reg CLK ) ( u_store.read_reg CLK ) ( u_store.open_reg CLK )
  ( clkbuf_gate_bank0 A ) ( clkbuf_macro_open A ) ( u_store.u_gate_stage CLK ) ( u_store.u_gate_pair CLK ) + USE CLOCK ;
- clk_gate_bank0 ( clkbuf_gate_bank0 Y ) ( u_store.u_gate_bank0 CLK ) + USE CLOCK ;
- clk_bank0 ( u_store.u_gate_bank0 GCLK ) ( clkbuf_macro_bank A ) + USE CLOCK ;
- clk_bank_ram ( clkbuf_macro_bank Y ) ( u_store.bank_ram clk ) + USE CLOCK ;
- clk_open_ram ( clkbuf_macro_open Y ) ( u_store.open_ram clk ) + USE CLOCK ;
- clk_pair ( u_store.u_gate_pair GCLK ) ( u_store.pair_ram_a clk ) ( u_store.pair_ram_b clk ) + USE CLOCK ;
- clk_stage ( u_store.u_gate_stage GCLK ) ( u_store.stage_reg CLK ) ( clkbuf_macro_stage A ) + USE CLOCK ;
- clk_stage_ram ( clkbuf_macro_stage Y ) ( u_store.stage_ram clk ) + USE CLOCK ;
- clk_detector ( clkbuf_detector Y ) ( u_viterbi.state_reg CLK ) ( u_store.u_gate_bank1 CLK ) + USE CLOCK ;
- clk_bank1 ( u_store.u_gate_bank1 GCLK ) ( u_store.detector_ram clk ) + USE CLOCK ;
- address_in ( PIN address ) ( u_store.address_reg D ) ;
- bank_enable ( PIN bank_enable ) ( u_store.u_gate_bank0 ENA ) ( u_store.u_gate_bank1 ENA ) ( u_store.u_gate_pair ENA ) ;
- stage_enable ( PIN stage_enable ) ( u_store.u_gate_stage ENA ) ;
- address ( u_store.address_reg QN ) ( u_store.bank_ram addr_in[0] ) ( u_store.open_ram addr_in[0] )
  ( u_store.stage_ram addr_in[0] ) ( u_store.detector_ram addr_in[0] ) ( u_store.pair_ram_a addr_in[0] )
  ( u_store.pair_ram_b addr_in[0] ) ;
- bank_read ( u_store.bank_ram rd_out[0] ) ( u_store.read_reg D ) ;
- open_read ( u_store.open_ram rd_out[0] ) ( u_store.open_reg D ) ;
- stage_read ( u_store.stage_ram rd_out[0] ) ( u_store.stage_reg D ) ;
- detector_read ( u_store.detector_ram rd_out[0] ) ( u_viterbi.state_reg D ) ;
END NETS

END DESIGN
