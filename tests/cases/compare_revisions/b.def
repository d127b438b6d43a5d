VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40284 54600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 666 BY 186 STEP 54 270 ;
COMPONENTS 6 ;
    - u_engine\/u_tmax\/u_macro fakeregfile_64x64 + FIXED ( 10000 10000 ) N + HALO 2000 2000 2000 2000 ;
    - u_engine\/hit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 24000 30240 ) N ;
    - u_engine\/hit_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 26000 30240 ) N ;
    - u_engine\/valid_buffer BUFx2_ASAP7_75t_L + PLACED ( 28000 30240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
END COMPONENTS
PINS 9 ;
    - ray_valid + NET ray_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
    - hit_valid + NET hit_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12000 ) N ;
    - leaf_valid + NET leaf_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 40242 30000 ) N ;
    - disp_tvalid + NET disp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19760 54558 ) N ;
    - disp_tready + NET disp_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 54558 ) N ;
    - disp_tdata[0] + NET disp_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20240 54558 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19760 42 ) N ;
    - csr_awvalid + NET csr_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19520 42 ) N ;
END PINS
END DESIGN
