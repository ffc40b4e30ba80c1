VERSION 5.8 ;
DESIGN toa_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 6 ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 1080 ) N ;
END COMPONENTS
END DESIGN
