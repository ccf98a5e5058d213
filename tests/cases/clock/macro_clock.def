VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 215000 140000 ) ;

COMPONENTS 43 ;
- u_store.bank_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
- u_store.open_ram fakeram_256x64 + FIXED ( 40000 5000 ) N ;
- u_store.stage_ram fakeram_256x64 + FIXED ( 75000 5000 ) N ;
- u_store.detector_ram fakeram_256x64 + FIXED ( 110000 5000 ) N ;
- u_store.pair_ram_a fakeram_256x64 + FIXED ( 145000 5000 ) N ;
- u_store.pair_ram_b fakeram_256x64 + FIXED ( 180000 5000 ) N ;
- u_store.far_ram fakeram_256x64 + FIXED ( 5000 75000 ) N ;
- u_store.inverted_ram fakeram_256x64 + FIXED ( 40000 75000 ) N ;
- u_store.paired_ram fakeram_256x64 + FIXED ( 75000 75000 ) N ;
- u_store.leaf_ram fakeram_256x64 + FIXED ( 110000 75000 ) N ;
- u_store.stray_ram fakeram_256x64 + FIXED ( 145000 75000 ) N ;
- u_store.logic_ram fakeram_256x64 + FIXED ( 180000 75000 ) N ;
- clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 107000 64800 ) N ;
- clkbuf_store BUFx4_ASAP7_75t_R + PLACED ( 60000 64800 ) N ;
- clkbuf_detector BUFx4_ASAP7_75t_R + PLACED ( 120000 59940 ) N ;
- clkbuf_gate_bank0 BUFx4_ASAP7_75t_R + PLACED ( 10000 52380 ) N ;
- clkbuf_macro_bank BUFx4_ASAP7_75t_R + PLACED ( 7000 47520 ) N ;
- clkbuf_macro_open BUFx4_ASAP7_75t_R + PLACED ( 40400 47520 ) N ;
- clkbuf_macro_stage BUFx4_ASAP7_75t_R + PLACED ( 77000 47520 ) N ;
- clkbuf_store_leaf BUFx4_ASAP7_75t_R + PLACED ( 112000 120960 ) N ;
- clkbuf_stray_leaf BUFx4_ASAP7_75t_R + PLACED ( 147000 120960 ) N ;
- clkinv_invert INVx2_ASAP7_75t_R + PLACED ( 42000 117720 ) N ;
- clkinv_paired_a INVx2_ASAP7_75t_R + PLACED ( 77000 117720 ) N ;
- clkinv_paired_b INVx2_ASAP7_75t_R + PLACED ( 78000 117720 ) N ;
- clkand_logic AND2x2_ASAP7_75t_R + PLACED ( 182000 120960 ) N ;
- u_store.u_gate_bank0 ICGx1_ASAP7_75t_R + PLACED ( 5400 47520 ) N ;
- u_store.u_gate_bank1 ICGx1_ASAP7_75t_R + PLACED ( 110400 47520 ) N ;
- u_store.u_gate_stage ICGx1_ASAP7_75t_R + PLACED ( 75400 47520 ) N ;
- u_store.u_gate_pair ICGx1_ASAP7_75t_R + PLACED ( 145400 47520 ) N ;
- u_store.u_gate_far ICGx1_ASAP7_75t_R + PLACED ( 17000 117720 ) N ;
- u_store.u_gate_invert ICGx1_ASAP7_75t_R + PLACED ( 40400 117720 ) N ;
- u_store.u_gate_paired ICGx1_ASAP7_75t_R + PLACED ( 75400 117720 ) N ;
- u_store.u_gate_leaf ICGx1_ASAP7_75t_R + PLACED ( 110400 117720 ) N ;
- u_store.u_gate_stray ICGx1_ASAP7_75t_R + PLACED ( 145400 117720 ) N ;
- u_store.u_gate_logic ICGx1_ASAP7_75t_R + PLACED ( 180400 117720 ) N ;
- u_store.address_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 55080 ) N ;
- u_store.read_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 49680 ) N ;
- u_store.open_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 49680 ) N ;
- u_store.stage_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 85000 49680 ) N ;
- u_store.spare_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 112000 122580 ) N ;
- u_store.stray_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 147000 122580 ) N ;
- u_store.logic_read_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 182000 122580 ) N ;
- u_viterbi.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 120000 49680 ) N ;
END COMPONENTS

PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 107000 140000 ) N ;
- address + NET address_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 55000 ) N ;
- bank_enable + NET bank_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) N ;
- stage_enable + NET stage_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 45000 ) N ;
- logic_enable + NET logic_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 215000 120000 ) N ;
END PINS

NETS 34 ;
- clk ( PIN clk ) ( clkbuf_root A ) ( clkand_logic A ) + USE CLOCK ;
- clk_root ( clkbuf_root Y ) ( clkbuf_store A ) ( clkbuf_detector A ) ( clkbuf_stray_leaf A ) + USE CLOCK ;
- clk_store ( clkbuf_store Y ) ( u_store.address_reg CLK ) ( u_store.read_reg CLK ) ( u_store.open_reg CLK )
  ( clkbuf_gate_bank0 A ) ( clkbuf_macro_open A ) ( u_store.u_gate_stage CLK ) ( u_store.u_gate_pair CLK )
  ( u_store.u_gate_far CLK ) ( u_store.u_gate_invert CLK ) ( u_store.u_gate_paired CLK ) ( clkbuf_store_leaf A ) + USE CLOCK ;
- clk_gate_bank0 ( clkbuf_gate_bank0 Y ) ( u_store.u_gate_bank0 CLK ) + USE CLOCK ;
- clk_bank0 ( u_store.u_gate_bank0 GCLK ) ( clkbuf_macro_bank A ) + USE CLOCK ;
- clk_bank_ram ( clkbuf_macro_bank Y ) ( u_store.bank_ram clk ) + USE CLOCK ;
- clk_open_ram ( clkbuf_macro_open Y ) ( u_store.open_ram clk ) + USE CLOCK ;
- clk_pair ( u_store.u_gate_pair GCLK ) ( u_store.pair_ram_a clk ) ( u_store.pair_ram_b clk ) + USE CLOCK ;
- clk_stage ( u_store.u_gate_stage GCLK ) ( u_store.stage_reg CLK ) ( clkbuf_macro_stage A ) + USE CLOCK ;
- clk_stage_ram ( clkbuf_macro_stage Y ) ( u_store.stage_ram clk ) + USE CLOCK ;
- clk_detector ( clkbuf_detector Y ) ( u_viterbi.state_reg CLK ) ( u_store.u_gate_bank1 CLK ) + USE CLOCK ;
- clk_bank1 ( u_store.u_gate_bank1 GCLK ) ( u_store.detector_ram clk ) + USE CLOCK ;
- clk_far ( u_store.u_gate_far GCLK ) ( u_store.far_ram clk ) + USE CLOCK ;
- clk_invert ( u_store.u_gate_invert GCLK ) ( clkinv_invert A ) + USE CLOCK ;
- clk_inverted_ram ( clkinv_invert Y ) ( u_store.inverted_ram clk ) + USE CLOCK ;
- clk_paired ( u_store.u_gate_paired GCLK ) ( clkinv_paired_a A ) + USE CLOCK ;
- clk_paired_half ( clkinv_paired_a Y ) ( clkinv_paired_b A ) + USE CLOCK ;
- clk_paired_ram ( clkinv_paired_b Y ) ( u_store.paired_ram clk ) + USE CLOCK ;
- clk_store_leaf ( clkbuf_store_leaf Y ) ( u_store.spare_reg CLK ) ( u_store.u_gate_leaf CLK ) + USE CLOCK ;
- clk_leaf ( u_store.u_gate_leaf GCLK ) ( u_store.leaf_ram clk ) + USE CLOCK ;
- clk_stray_leaf ( clkbuf_stray_leaf Y ) ( u_store.stray_reg CLK ) ( u_store.u_gate_stray CLK ) + USE CLOCK ;
- clk_stray ( u_store.u_gate_stray GCLK ) ( u_store.stray_ram clk ) + USE CLOCK ;
- clk_logic_feed ( clkand_logic Y ) ( u_store.u_gate_logic CLK ) ( u_store.logic_read_reg CLK ) + USE CLOCK ;
- clk_logic ( u_store.u_gate_logic GCLK ) ( u_store.logic_ram clk ) + USE CLOCK ;
- address_in ( PIN address ) ( u_store.address_reg D ) ;
- bank_enable ( PIN bank_enable ) ( u_store.u_gate_bank0 ENA ) ( u_store.u_gate_bank1 ENA ) ( u_store.u_gate_pair ENA )
  ( u_store.u_gate_far ENA ) ( u_store.u_gate_invert ENA ) ( u_store.u_gate_paired ENA ) ( u_store.u_gate_leaf ENA )
  ( u_store.u_gate_stray ENA ) ( u_store.u_gate_logic ENA ) ;
- stage_enable ( PIN stage_enable ) ( u_store.u_gate_stage ENA ) ;
- logic_enable ( PIN logic_enable ) ( clkand_logic B ) ;
- address ( u_store.address_reg QN ) ( u_store.bank_ram addr_in[0] ) ( u_store.open_ram addr_in[0] )
  ( u_store.stage_ram addr_in[0] ) ( u_store.detector_ram addr_in[0] ) ( u_store.pair_ram_a addr_in[0] )
  ( u_store.pair_ram_b addr_in[0] ) ( u_store.far_ram addr_in[0] ) ( u_store.inverted_ram addr_in[0] )
  ( u_store.paired_ram addr_in[0] ) ( u_store.leaf_ram addr_in[0] ) ( u_store.stray_ram addr_in[0] )
  ( u_store.logic_ram addr_in[0] ) ;
- bank_read ( u_store.bank_ram rd_out[0] ) ( u_store.read_reg D ) ;
- open_read ( u_store.open_ram rd_out[0] ) ( u_store.open_reg D ) ;
- stage_read ( u_store.stage_ram rd_out[0] ) ( u_store.stage_reg D ) ;
- detector_read ( u_store.detector_ram rd_out[0] ) ( u_viterbi.state_reg D ) ;
- logic_read ( u_store.logic_ram rd_out[0] ) ( u_store.logic_read_reg D ) ;
END NETS

END DESIGN
