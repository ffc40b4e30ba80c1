VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toa_combiner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 250000 ) ;
COMPONENTS 22 ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 240000 10800 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 252000 1080 ) N ;
    - _001_ AND2x2_ASAP7_75t_R + PLACED ( 252000 8100 ) N ;
    - u_result.res_valid$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 250000 10800 ) FS ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 246000 5400 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 241000 1080 ) N ;
    - u_result.res_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 244000 21600 ) N ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 243000 10800 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 242000 1080 ) FS ;
    - u_result.res_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 380000 210600 ) FS ;
    - _004_ INVx1_ASAP7_75t_R + PLACED ( 245000 16200 ) N ;
    - output3 BUFx2_ASAP7_75t_R + PLACED ( 243000 1350 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 256000 1080 ) N ;
    - u_ahb_slave.selected$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 258000 27000 ) N ;
    - _005_ INVx1_ASAP7_75t_R + PLACED ( 258000 13500 ) FS ;
    - output4 BUFx2_ASAP7_75t_R + PLACED ( 259000 1080 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 257000 1350 ) N ;
    - input4 BUFx2_ASAP7_75t_R + PLACED ( 258000 1350 ) N ;
    - u_register_file.scale\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 262000 43200 ) FS ;
    - _006_ INVx1_ASAP7_75t_R + PLACED ( 261000 21600 ) N ;
    - output5 BUFx2_ASAP7_75t_R + PLACED ( 260000 1350 ) N ;
    - output6 BUFx2_ASAP7_75t_R + PLACED ( 261000 1080 ) N ;
END COMPONENTS
PINS 12 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 300 16 )
        + FIXED ( 300 112000 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 300 16 )
        + FIXED ( 300 113000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 241000 300 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 242000 300 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 243000 300 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 252000 300 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 256000 300 ) N ;
    - ahb_hwdata[0] + NET ahb_hwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 257000 300 ) N ;
    - ahb_hwdata[1] + NET ahb_hwdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 258000 300 ) N ;
    - ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 259000 300 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 260000 300 ) N ;
    - ahb_hrdata[1] + NET ahb_hrdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 261000 300 ) N ;
END PINS
END DESIGN
