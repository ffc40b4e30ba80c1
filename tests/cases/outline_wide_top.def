VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toa_combiner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 255984 456840 ) ;
COMPONENTS 15 ;
    - u_chain_0 toa_chain + FIXED ( 2160 4320 ) N ;
    - u_chain_1 toa_chain + FIXED ( 148200 4320 ) FN ;
    - u_chain_2 toa_chain + FIXED ( 2160 120420 ) FS ;
    - u_chain_3 toa_chain + FIXED ( 148200 120420 ) S ;
    - u_chain_4 toa_chain + FIXED ( 2160 236520 ) N ;
    - u_chain_5 toa_chain + FIXED ( 148200 236520 ) FN ;
    - u_chain_6 toa_chain + FIXED ( 2160 352620 ) FS ;
    - u_chain_7 toa_chain + FIXED ( 148200 352620 ) S ;
    - u_slave DFFHQNx1_ASAP7_75t_R + PLACED ( 125000 10000 ) N ;
    - u_adder AND2x2_ASAP7_75t_R + PLACED ( 128000 150000 ) N ;
    - u_peak DFFHQNx1_ASAP7_75t_R + PLACED ( 118000 260000 ) N ;
    - u_history DFFHQNx1_ASAP7_75t_R + PLACED ( 120000 400000 ) N ;
    - u_repeater_0 BUFx4_ASAP7_75t_R + PLACED ( 50000 112000 ) N ;
    - u_repeater_1 BUFx4_ASAP7_75t_R + PLACED ( 200000 228000 ) N ;
    - u_repeater_2 BUFx4_ASAP7_75t_R + PLACED ( 50000 344000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 300 16 )
        + FIXED ( 300 228000 ) N ;
    - cir0_data[0] + NET cir0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 30000 300 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 119744 300 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 124064 300 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 128384 300 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 132704 300 ) N ;
    - ahb_hrdata[31] + NET ahb_hrdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 138992 300 ) N ;
    - cir1_data[0] + NET cir1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 220000 300 ) N ;
END PINS
END DESIGN
