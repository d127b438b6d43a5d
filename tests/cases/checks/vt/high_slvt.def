VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 19 ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - cell_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - cell_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - cell_6 INVx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - cell_7 AO21x1_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
    - cell_8 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - cell_9 BUFx2_ASAP7_75t_SL + PLACED ( 4860 0 ) N ;
    - cell_10 TAPCELL_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - cell_11 TAPCELL_ASAP7_75t_L + PLACED ( 5940 0 ) N ;
    - cell_12 TAPCELL_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - cell_13 TAPCELL_ASAP7_75t_L + PLACED ( 7020 0 ) N ;
    - cell_14 TAPCELL_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - cell_15 TAPCELL_ASAP7_75t_L + PLACED ( 8100 0 ) N ;
    - cell_16 FILLERxp5_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - cell_17 DECAPx2_ASAP7_75t_L + PLACED ( 9180 0 ) N ;
    - cell_18 fakeram_256x128 + PLACED ( 9720 0 ) N ;
END COMPONENTS
END DESIGN
