VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toa_combiner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 230000 ) ;
COMPONENTS 7 ;
    - u_chain_0 toa_chain + FIXED ( 0 0 ) N ;
    - u_chain_1 toa_chain + FIXED ( 140000 0 ) N ;
    - u_chain_2 toa_chain + FIXED ( 0 120000 ) FS ;
    - u_chain_3 toa_chain + FIXED ( 140000 120000 ) FS ;
    - u_adder AND2x2_ASAP7_75t_R + PLACED ( 110000 50000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 120000 160000 ) N ;
    - u_repeater BUFx4_ASAP7_75t_R + PLACED ( 50000 110000 ) N ;
END COMPONENTS
END DESIGN
