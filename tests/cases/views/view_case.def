VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN view_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - root BUFx4_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - in_buf BUFx2_ASAP7_75t_L + PLACED ( 1080 4860 ) N ;
    - in_buf_b0 BUFx2_ASAP7_75t_L + PLACED ( 1080 8100 ) N ;
    - in_buf_b1 BUFx2_ASAP7_75t_L + PLACED ( 1080 8370 ) N ;
    - nand NAND2xp5_ASAP7_75t_L + PLACED ( 4320 8100 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 4860 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 8100 ) N ;
    - out_buf BUFx2_ASAP7_75t_L + PLACED ( 17280 4860 ) N ;
    - tie TIELOx1_ASAP7_75t_L + PLACED ( 18360 14040 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 11340 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10008 0 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 5016 ) N ;
    - in_b[0] + NET in_b[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 8208 ) N ;
    - in_b[1] + NET in_b[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 8400 ) N ;
    - in_spare + NET in_spare + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 12000 ) N ;
    - in_north + NET in_north + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 12024 20000 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 20000 5016 ) N ;
    - out_z + NET out_z + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 20000 8208 ) N ;
    - out_zero + NET out_zero + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 20000 14016 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -9000 ) ( 800 9000 )
        + FIXED ( 5000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -9000 ) ( 800 9000 )
        + FIXED ( 15000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + ROUTED M9 1600 ( 5000 1000 ) ( 5000 19000 ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + ROUTED M9 1600 ( 15000 1000 ) ( 15000 19000 ) + USE GROUND ;
END SPECIALNETS
NETS 16 ;
    - clk ( PIN clk ) ( root A ) + USE SIGNAL ;
    - clk_root ( root Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( in_buf A ) + USE SIGNAL ;
    - a_buf ( in_buf Y ) ( flop_0 D ) + USE SIGNAL ;
    - in_b[0] ( PIN in_b[0] ) ( in_buf_b0 A ) + USE SIGNAL ;
    - in_b[1] ( PIN in_b[1] ) ( in_buf_b1 A ) + USE SIGNAL ;
    - b0_buf ( in_buf_b0 Y ) ( nand A ) + USE SIGNAL ;
    - b1_buf ( in_buf_b1 Y ) ( nand B ) + USE SIGNAL ;
    - b_nand ( nand Y ) ( flop_1 D ) + USE SIGNAL ;
    - q0 ( flop_0 QN ) ( out_buf A ) ( flop_2 D ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( out_buf Y ) + USE SIGNAL ;
    - out_z ( PIN out_z ) ( flop_1 QN ) + USE SIGNAL ;
    - out_zero ( PIN out_zero ) ( tie L ) + USE SIGNAL ;
    - in_spare ( PIN in_spare ) + USE SIGNAL ;
    - in_north ( PIN in_north ) + USE SIGNAL ;
    - q2 ( flop_2 QN ) + USE SIGNAL ;
END NETS
END DESIGN
