// Scan shift bench of the chain partition's stitched netlist.
`timescale 1ns / 1ps
module scan_shift_chain_bench;

  logic       clk_core;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(
    .CHAINS (4)
  ) u_driver (
    .clk_core   (clk_core),
    .clk_fabric (),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  toa_chain dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cir_valid   (1'b0),
    .cir_data    (64'd0),
    .cir_ready   (),
    .buf_start   (),
    .buf_full    (),
    .buf_release (1'b0),
    .cmd_valid   (1'b0),
    .cmd_tap     (10'd0),
    .cal_we      (1'b0),
    .cal_addr    (3'd0),
    .cal_data    (16'd0),
    .pwr_data    ()
  );

endmodule
