VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hyades_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 60480 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_store.g_bank\[0\].g_slice\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 20034 60160 ) S ;
    - u_store.g_bank\[1\].g_slice\[2\].u_sram.u_ram fakeram_256x64 + FIXED ( 50034 2160 ) N ;
    - u_fir.stage_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
    - u_fir.invert INVx1_ASAP7_75t_L + PLACED ( 12042 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - smp_rd0[0] + NET smp_rd0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 104296 52000 ) N ;
    - eq_sample[0] + NET eq_sample[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 104300 30000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3012 24 ) N ;
END PINS
NETS 3 ;
    - smp_rd0[0] ( PIN smp_rd0[0] ) ( u_fir.stage_reg D ) ;
    - eq_sample[0] ( PIN eq_sample[0] ) ( u_fir.invert Y ) ;
    - clk_core ( PIN clk_core ) ( u_fir.stage_reg CLK ) ;
END NETS
END DESIGN
