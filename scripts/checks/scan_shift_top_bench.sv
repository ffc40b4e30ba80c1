// Scan shift bench of the top's stitched netlist with its eight partition netlists.
`timescale 1ns / 1ps
module scan_shift_top_bench;

  logic        clk_core;
  logic        clk_fabric;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  scan_shift_driver #(
    .CHAINS (36)
  ) u_driver (
    .clk_core   (clk_core),
    .clk_fabric (clk_fabric),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  toa_combiner dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cir0_valid    (1'b0),
    .cir0_data     (64'd0),
    .cir0_ready    (),
    .cir1_valid    (1'b0),
    .cir1_data     (64'd0),
    .cir1_ready    (),
    .cir2_valid    (1'b0),
    .cir2_data     (64'd0),
    .cir2_ready    (),
    .cir3_valid    (1'b0),
    .cir3_data     (64'd0),
    .cir3_ready    (),
    .cir4_valid    (1'b0),
    .cir4_data     (64'd0),
    .cir4_ready    (),
    .cir5_valid    (1'b0),
    .cir5_data     (64'd0),
    .cir5_ready    (),
    .cir6_valid    (1'b0),
    .cir6_data     (64'd0),
    .cir6_ready    (),
    .cir7_valid    (1'b0),
    .cir7_data     (64'd0),
    .cir7_ready    (),
    .res_valid     (),
    .res_data      (),
    .res_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     ()
  );

endmodule
