VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN detector_skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 10800 ) ;

COMPONENTS 10 ;
- u_viterbi.early DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
- u_viterbi.late DFFHQNx1_ASAP7_75t_R + PLACED ( 60480 2700 ) N ;
- u_viterbi.join AND2x2_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
- u_fir.source DFFHQNx1_ASAP7_75t_R + PLACED ( 75600 5400 ) N ;
- chain_0 BUFx2_ASAP7_75t_R + PLACED ( 15120 5400 ) N ;
- chain_1 BUFx2_ASAP7_75t_R + PLACED ( 30240 5400 ) N ;
- chain_2 BUFx2_ASAP7_75t_R + PLACED ( 45360 5400 ) N ;
- chain_3 BUFx2_ASAP7_75t_R + PLACED ( 60480 5400 ) N ;
- chain_4 BUFx2_ASAP7_75t_R + PLACED ( 70200 5400 ) N ;
- chain_5 BUFx2_ASAP7_75t_R + PLACED ( 75600 8100 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5400 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 2700 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8100 ) N ;
END PINS

NETS 12 ;
- clk ( PIN clk ) ( u_viterbi.early CLK ) ( chain_0 A ) + USE CLOCK ;
- clk_1 ( chain_0 Y ) ( chain_1 A ) + USE CLOCK ;
- clk_2 ( chain_1 Y ) ( chain_2 A ) + USE CLOCK ;
- clk_3 ( chain_2 Y ) ( chain_3 A ) + USE CLOCK ;
- clk_late ( chain_3 Y ) ( u_viterbi.late CLK ) ( chain_4 A ) + USE CLOCK ;
- clk_5 ( chain_4 Y ) ( chain_5 A ) + USE CLOCK ;
- clk_far ( chain_5 Y ) ( u_fir.source CLK ) + USE CLOCK ;
- d ( PIN d ) ( u_fir.source D ) ;
- late_out ( u_viterbi.late QN ) ( u_viterbi.join A ) ;
- source_out ( u_fir.source QN ) ( u_viterbi.join B ) ;
- joined ( u_viterbi.join Y ) ( u_viterbi.early D ) ;
- q ( u_viterbi.early QN ) ( u_viterbi.late D ) ( PIN q ) ;
END NETS

END DESIGN
