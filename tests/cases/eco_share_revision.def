VERSION 5.8 ;
DESIGN eco_share_case ;
COMPONENTS 12 ;
    - cell_0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_R + PLACED ( 702 0 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - cell_6 NAND2x1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - cell_7 NAND2x1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - cell_8 NAND2x1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - cell_9 NAND2x1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - eco_cell_0 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
