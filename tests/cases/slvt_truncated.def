VERSION 5.8 ;
DESIGN slvt_truncated ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
