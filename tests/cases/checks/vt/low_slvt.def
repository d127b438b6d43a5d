VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 21 ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - cell_5 NAND2xp5_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - cell_6 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - cell_7 NAND2xp5_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - cell_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - cell_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - cell_10 INVx2_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - cell_11 AO21x1_ASAP7_75t_SL + PLACED ( 5940 0 ) N ;
    - cell_12 TAPCELL_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - cell_13 TAPCELL_ASAP7_75t_L + PLACED ( 7020 0 ) N ;
    - cell_14 TAPCELL_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - cell_15 TAPCELL_ASAP7_75t_L + PLACED ( 8100 0 ) N ;
    - cell_16 TAPCELL_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - cell_17 TAPCELL_ASAP7_75t_L + PLACED ( 9180 0 ) N ;
    - cell_18 FILLERxp5_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - cell_19 DECAPx2_ASAP7_75t_L + PLACED ( 10260 0 ) N ;
    - cell_20 fakeram_256x128 + PLACED ( 0 540 ) N ;
END COMPONENTS
END DESIGN
