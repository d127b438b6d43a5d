VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 64000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 666 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_engine\/u_tmax\/u_macro fakeregfile_64x64 + FIXED ( 10000 20000 ) N ;
    - u_engine\/hit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 24000 30000 ) N ;
    - u_engine\/hit_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 19000 30000 ) N ;
    - u_clocking\/u_core_sync\/stage_1$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L + PLACED ( 20000 4000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - ray_valid + NET ray_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 39958 30000 ) N ;
    - hit_valid + NET hit_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
END PINS
NETS 5 ;
    - ray_valid ( PIN ray_valid ) ( u_engine\/hit_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - hit_valid ( PIN hit_valid ) ( u_engine\/hit_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - q0 ( u_engine\/hit_q\[0\]$_DFF_P_ QN ) ( u_engine\/hit_q\[0\]$_DFF_P_ SI ) ( u_engine\/u_tmax\/u_macro wdata_in[0] ) + USE SIGNAL ;
    - q1 ( u_engine\/hit_q\[1\]$_DFF_P_ QN ) ( u_engine\/u_tmax\/u_macro wdata_in[1] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_engine\/hit_q\[0\]$_DFF_P_ CLK ) ( u_engine\/hit_q\[1\]$_DFF_P_ CLK ) ( u_engine\/u_tmax\/u_macro wclk ) + USE SIGNAL ;
END NETS
END DESIGN
