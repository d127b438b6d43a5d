VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 30 ;
    - root BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_bank/u_macro fakeram_256x128 + PLACED ( 12000 0 ) N ;
    - sram_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 1620 3240 ) N ;
    - sram_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - sram_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 2700 3240 ) N ;
    - sram_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
    - sram_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 3780 3240 ) N ;
    - sram_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
    - sram_delay_6 BUFx2_ASAP7_75t_L + PLACED ( 4860 3240 ) N ;
    - sram_delay_7 BUFx2_ASAP7_75t_L + PLACED ( 5400 3240 ) N ;
    - sram_delay_8 BUFx2_ASAP7_75t_L + PLACED ( 5940 3240 ) N ;
    - sram_delay_9 BUFx2_ASAP7_75t_L + PLACED ( 6480 3240 ) N ;
    - sram_delay_10 BUFx2_ASAP7_75t_L + PLACED ( 7020 3240 ) N ;
    - sram_delay_11 BUFx2_ASAP7_75t_L + PLACED ( 7560 3240 ) N ;
    - sram_delay_12 BUFx2_ASAP7_75t_L + PLACED ( 8100 3240 ) N ;
    - sram_delay_13 BUFx2_ASAP7_75t_L + PLACED ( 8640 3240 ) N ;
    - sram_delay_14 BUFx2_ASAP7_75t_L + PLACED ( 9180 3240 ) N ;
    - sram_delay_15 BUFx2_ASAP7_75t_L + PLACED ( 9720 3240 ) N ;
    - sram_delay_16 BUFx2_ASAP7_75t_L + PLACED ( 10260 3240 ) N ;
    - sram_delay_17 BUFx2_ASAP7_75t_L + PLACED ( 10800 3240 ) N ;
    - sram_delay_18 BUFx2_ASAP7_75t_L + PLACED ( 11340 3240 ) N ;
    - sram_delay_19 BUFx2_ASAP7_75t_L + PLACED ( 11880 3240 ) N ;
    - sram_delay_20 BUFx2_ASAP7_75t_L + PLACED ( 12420 3240 ) N ;
    - sram_delay_21 BUFx2_ASAP7_75t_L + PLACED ( 12960 3240 ) N ;
    - sram_delay_22 BUFx2_ASAP7_75t_L + PLACED ( 13500 3240 ) N ;
    - sram_delay_23 BUFx2_ASAP7_75t_L + PLACED ( 14040 3240 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1890 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1890 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 540 0 ) N ;
END PINS
NETS 30 ;
    - clk ( PIN clk ) ( root A ) + USE SIGNAL ;
    - clk_root ( root Y ) ( sram_delay_0 A ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE SIGNAL ;
    - clk_sram_delay_0 ( sram_delay_0 Y ) ( sram_delay_1 A ) + USE SIGNAL ;
    - clk_sram_delay_1 ( sram_delay_1 Y ) ( sram_delay_2 A ) + USE SIGNAL ;
    - clk_sram_delay_2 ( sram_delay_2 Y ) ( sram_delay_3 A ) + USE SIGNAL ;
    - clk_sram_delay_3 ( sram_delay_3 Y ) ( sram_delay_4 A ) + USE SIGNAL ;
    - clk_sram_delay_4 ( sram_delay_4 Y ) ( sram_delay_5 A ) + USE SIGNAL ;
    - clk_sram_delay_5 ( sram_delay_5 Y ) ( sram_delay_6 A ) + USE SIGNAL ;
    - clk_sram_delay_6 ( sram_delay_6 Y ) ( sram_delay_7 A ) + USE SIGNAL ;
    - clk_sram_delay_7 ( sram_delay_7 Y ) ( sram_delay_8 A ) + USE SIGNAL ;
    - clk_sram_delay_8 ( sram_delay_8 Y ) ( sram_delay_9 A ) + USE SIGNAL ;
    - clk_sram_delay_9 ( sram_delay_9 Y ) ( sram_delay_10 A ) + USE SIGNAL ;
    - clk_sram_delay_10 ( sram_delay_10 Y ) ( sram_delay_11 A ) + USE SIGNAL ;
    - clk_sram_delay_11 ( sram_delay_11 Y ) ( sram_delay_12 A ) + USE SIGNAL ;
    - clk_sram_delay_12 ( sram_delay_12 Y ) ( sram_delay_13 A ) + USE SIGNAL ;
    - clk_sram_delay_13 ( sram_delay_13 Y ) ( sram_delay_14 A ) + USE SIGNAL ;
    - clk_sram_delay_14 ( sram_delay_14 Y ) ( sram_delay_15 A ) + USE SIGNAL ;
    - clk_sram_delay_15 ( sram_delay_15 Y ) ( sram_delay_16 A ) + USE SIGNAL ;
    - clk_sram_delay_16 ( sram_delay_16 Y ) ( sram_delay_17 A ) + USE SIGNAL ;
    - clk_sram_delay_17 ( sram_delay_17 Y ) ( sram_delay_18 A ) + USE SIGNAL ;
    - clk_sram_delay_18 ( sram_delay_18 Y ) ( sram_delay_19 A ) + USE SIGNAL ;
    - clk_sram_delay_19 ( sram_delay_19 Y ) ( sram_delay_20 A ) + USE SIGNAL ;
    - clk_sram_delay_20 ( sram_delay_20 Y ) ( sram_delay_21 A ) + USE SIGNAL ;
    - clk_sram_delay_21 ( sram_delay_21 Y ) ( sram_delay_22 A ) + USE SIGNAL ;
    - clk_sram_delay_22 ( sram_delay_22 Y ) ( sram_delay_23 A ) + USE SIGNAL ;
    - clk_sram_delay_23 ( sram_delay_23 Y ) ( u_bank/u_macro clk ) + USE SIGNAL ;
    - q_n_0 ( flop_0 QN ) ( flop_1 D ) + USE SIGNAL ;
    - q_n_1 ( flop_1 QN ) ( flop_2 D ) + USE SIGNAL ;
    - q_n_2 ( flop_2 QN ) ( flop_3 D ) + USE SIGNAL ;
    - q_n_3 ( flop_3 QN ) ( flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
