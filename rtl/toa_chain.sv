// Chain partition: tap buffers, calibration, interpolation and chain power.
module toa_chain
  import toa_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAIN_SCAN_CHAINS-1:0] scan_in,  // stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAIN_SCAN_CHAINS-1:0] scan_out,
  input  logic                         cir_valid,
  input  logic [63:0]                  cir_data,
  output logic                         cir_ready,
  output logic                         buf_start,
  output logic                         buf_full,
  input  logic                         buf_release,
  input  logic                         cmd_valid,
  input  logic [TAP_BITS-1:0]          cmd_tap,
  input  logic                         cal_we,
  input  logic [2:0]                   cal_addr,
  input  logic [15:0]                  cal_data,
  output logic [CHAIN_POWER_BITS-1:0]  pwr_data
);

  logic                         reset_register;
  logic                         reset_n;
  logic                         ingest_active;
  logic                         ingest_enable;
  logic                         ingest_clk;
  logic                         datapath_enable;
  logic                         datapath_clk;
  logic                         beat_valid;
  logic [9:0]                   beat_index;
  logic [63:0]                  beat_data;
  logic [TAP_BITS-1:0]          offset;
  logic [INTERP_TAPS-1:0][15:0] coefficients;
  logic                         command_valid;
  logic [3:0]                   macro_select;
  logic [7:0]                   macro_word;
  logic [3:0]                   lane_select;
  logic [31:0]                  segment_tap [2];
  logic [31:0]                  interpolated [2];
  logic [8:1]                   stage_valid;  // bit e is loaded at edge e after the macro read

  // RESET
  // The registered reset fans out to the partition. In test mode the port
  // drives it directly so that scan capture controls it.
  always_ff @(posedge clk_core) begin
    reset_register <= rst_core_n;
  end

  assign reset_n = test_mode ? rst_core_n : reset_register;

  // CLOCK GATES
  assign ingest_enable = !reset_n || ingest_active;
  assign datapath_enable = !reset_n || command_valid || macro_select != 4'd0 || lane_select != 4'd0 || stage_valid != 8'd0;

  toa_clock_gate u_ingest_gate (
    .clk       (clk_core),
    .enable    (ingest_enable),
    .scan_en   (scan_en),
    .gated_clk (ingest_clk)
  );

  toa_clock_gate u_datapath_gate (
    .clk       (clk_core),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // INGEST
  toa_chain_ingest u_ingest (
    .clk           (clk_core),
    .ingest_clk    (ingest_clk),
    .reset_n       (reset_n),
    .rst_core_n    (rst_core_n),
    .cir_valid     (cir_valid),
    .cir_data      (cir_data),
    .cir_ready     (cir_ready),
    .buf_start     (buf_start),
    .buf_full      (buf_full),
    .buf_release   (buf_release),
    .ingest_active (ingest_active),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data)
  );

  // CALIBRATION
  toa_chain_calibration u_calibration (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .cal_we       (cal_we),
    .cal_addr     (cal_addr),
    .cal_data     (cal_data),
    .offset       (offset),
    .coefficients (coefficients)
  );

  // READ ADDRESS
  toa_read_address u_read_address (
    .clk           (clk_core),
    .datapath_clk  (datapath_clk),
    .reset_n       (reset_n),
    .cmd_valid     (cmd_valid),
    .cmd_tap       (cmd_tap),
    .offset        (offset),
    .command_valid (command_valid),
    .macro_select  (macro_select),
    .macro_word    (macro_word),
    .lane_select   (lane_select)
  );

  // TAP BUFFERS
  // Beat b goes to segment b[9], bank b[8] and word b[7:0] of both parities.
  toa_tap_buffer u_segment0_buffer (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (beat_valid && !beat_index[9]),
    .write_bank   (beat_index[8]),
    .write_word   (beat_index[7:0]),
    .write_even   (beat_data[31:0]),
    .write_odd    (beat_data[63:32]),
    .read_select  (macro_select),
    .read_word    (macro_word),
    .lane_select  (lane_select),
    .tap          (segment_tap[0])
  );

  toa_tap_buffer u_segment1_buffer (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (beat_valid && beat_index[9]),
    .write_bank   (beat_index[8]),
    .write_word   (beat_index[7:0]),
    .write_even   (beat_data[31:0]),
    .write_odd    (beat_data[63:32]),
    .read_select  (macro_select),
    .read_word    (macro_word),
    .lane_select  (lane_select),
    .tap          (segment_tap[1])
  );

  // INTERPOLATORS
  toa_interpolator u_segment0_interpolator (
    .clk          (datapath_clk),
    .coefficients (coefficients),
    .tap          (segment_tap[0]),
    .interpolated (interpolated[0])
  );

  toa_interpolator u_segment1_interpolator (
    .clk          (datapath_clk),
    .coefficients (coefficients),
    .tap          (segment_tap[1]),
    .interpolated (interpolated[1])
  );

  // POWER
  toa_power u_power (
    .clk      (datapath_clk),
    .segment0 (interpolated[0]),
    .segment1 (interpolated[1]),
    .power    (pwr_data)
  );

  // SAMPLE VALID
  always_ff @(posedge datapath_clk) begin
    if (!reset_n) begin
      stage_valid <= 8'd0;
    end else begin
      stage_valid <= {stage_valid[7:1], lane_select != 4'd0};
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
