module toa_combiner (ahb_hreadyout,
    ahb_hsel,
    clk_core,
    clk_fabric,
    res_ready,
    res_valid,
    ahb_hrdata,
    ahb_hwdata,
    res_data);
 output ahb_hreadyout;
 input ahb_hsel;
 input clk_core;
 input clk_fabric;
 input res_ready;
 output res_valid;
 output [1:0] ahb_hrdata;
 input [1:0] ahb_hwdata;
 output [1:0] res_data;

 wire low;
 wire ready_in;
 wire valid_next;
 wire valid_q;
 wire valid_out;
 wire data_0_q;
 wire data_0_out;
 wire data_1_q;
 wire data_1_out;
 wire select_in;
 wire select_q;
 wire ready_out;
 wire write_0_in;
 wire write_1_in;
 wire scale_0_q;
 wire read_0_out;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 BUFx2_ASAP7_75t_R input1 (.A(res_ready),
    .Y(ready_in));
 AND2x2_ASAP7_75t_R _001_ (.A(ready_in),
    .B(valid_q),
    .Y(valid_next));
 SDFHx1_ASAP7_75t_R \u_result.res_valid$_DFFE_PP_  (.CLK(clk_core),
    .D(valid_next),
    .QN(valid_q),
    .SE(low),
    .SI(low));
 INVx1_ASAP7_75t_R _002_ (.A(valid_q),
    .Y(valid_out));
 BUFx2_ASAP7_75t_R output1 (.A(valid_out),
    .Y(res_valid));
 SDFHx1_ASAP7_75t_R \u_result.res_data[0]$_DFFE_PP_  (.CLK(clk_core),
    .D(ready_in),
    .QN(data_0_q),
    .SE(low),
    .SI(valid_q));
 INVx1_ASAP7_75t_R _003_ (.A(data_0_q),
    .Y(data_0_out));
 BUFx2_ASAP7_75t_R output2 (.A(data_0_out),
    .Y(res_data[0]));
 SDFHx1_ASAP7_75t_R \u_result.res_data[1]$_DFFE_PP_  (.CLK(clk_core),
    .D(ready_in),
    .QN(data_1_q),
    .SE(low),
    .SI(data_0_q));
 INVx1_ASAP7_75t_R _004_ (.A(data_1_q),
    .Y(data_1_out));
 BUFx2_ASAP7_75t_R output3 (.A(data_1_out),
    .Y(res_data[1]));
 BUFx2_ASAP7_75t_R input2 (.A(ahb_hsel),
    .Y(select_in));
 SDFHx1_ASAP7_75t_R \u_ahb_slave.selected$_DFF_P_  (.CLK(clk_fabric),
    .D(select_in),
    .QN(select_q),
    .SE(low),
    .SI(low));
 INVx1_ASAP7_75t_R _005_ (.A(select_q),
    .Y(ready_out));
 BUFx2_ASAP7_75t_R output4 (.A(ready_out),
    .Y(ahb_hreadyout));
 BUFx2_ASAP7_75t_R input3 (.A(ahb_hwdata[0]),
    .Y(write_0_in));
 BUFx2_ASAP7_75t_R input4 (.A(ahb_hwdata[1]),
    .Y(write_1_in));
 SDFHx1_ASAP7_75t_R \u_register_file.scale[0]$_SDFFE_PP0P_  (.CLK(clk_fabric),
    .D(write_0_in),
    .QN(scale_0_q),
    .SE(low),
    .SI(select_q));
 assign read_0_out = ~scale_0_q;
 INVx1_ASAP7_75t_R _006_ (.A(scale_0_q),
    .Y(read_0_out));
 BUFx2_ASAP7_75t_R output5 (.A(read_0_out),
    .Y(ahb_hrdata[0]));
 BUFx2_ASAP7_75t_R output6 (.A(low),
    .Y(ahb_hrdata[1]));
endmodule
