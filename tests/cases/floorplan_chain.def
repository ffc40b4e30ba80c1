VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toa_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_driver BUFx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_load DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 80000 ) N ;
END COMPONENTS
NETS 1 ;
    - data ( u_driver Y ) ( u_load D )
      + ROUTED M2 ( 10100 10100 ) ( 10100 20000 ) M2_M1 
      NEW M7 ( 10100 20000 ) ( 80100 20000 ) 
      NEW M4 ( 80100 20000 ) ( 80100 80100 ) ;
END NETS
END DESIGN
