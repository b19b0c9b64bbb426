VERSION 5.8 ;
DESIGN dmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - cell_3 TAPCELL_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - cell_4 FILLER_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
