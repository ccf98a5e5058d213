VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 10800 ) ;

COMPONENTS 6 ;
- near DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
- far DFFHQNx1_ASAP7_75t_R + PLACED ( 75600 5400 ) N ;
- chain_0 BUFx2_ASAP7_75t_R + PLACED ( 15120 5400 ) N ;
- chain_1 BUFx2_ASAP7_75t_R + PLACED ( 30240 5400 ) N ;
- chain_2 BUFx2_ASAP7_75t_R + PLACED ( 45360 5400 ) N ;
- chain_3 BUFx2_ASAP7_75t_R + PLACED ( 60480 5400 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5400 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8100 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 8100 ) N ;
END PINS

NETS 8 ;
- clk ( PIN clk ) ( near CLK ) ( chain_0 A ) + USE CLOCK ;
- clk_1 ( chain_0 Y ) ( chain_1 A ) + USE CLOCK ;
- clk_2 ( chain_1 Y ) ( chain_2 A ) + USE CLOCK ;
- clk_3 ( chain_2 Y ) ( chain_3 A ) + USE CLOCK ;
- clk_far ( chain_3 Y ) ( far CLK ) + USE CLOCK ;
- d ( PIN d ) ( near D ) ;
- middle ( near QN ) ( far D ) ;
- q ( far QN ) ( PIN q ) ;
END NETS

END DESIGN
