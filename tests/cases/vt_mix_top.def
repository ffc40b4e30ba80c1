VERSION 5.8 ;
DESIGN toa_combiner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 21600 ) ;
COMPONENTS 4 ;
    - u_chain_0 toa_chain + FIXED ( 0 0 ) N ;
    - u_chain_1 toa_chain + FIXED ( 21600 0 ) N ;
    - u_buffer BUFx4_ASAP7_75t_SL + PLACED ( 1080 12960 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 12960 ) N ;
END COMPONENTS
END DESIGN
