VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - a_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - y_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - _3_ TIELOx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 1000 ) N ;
    - flag + NET flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 3000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9000 ) N ;
END PINS
END DESIGN
