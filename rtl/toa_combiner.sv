// Top of the time-of-arrival combiner: eight chain partitions and the shared logic.
module toa_combiner
  import toa_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,     // top chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   cir0_valid,
  input  logic [63:0]            cir0_data,
  output logic                   cir0_ready,
  input  logic                   cir1_valid,
  input  logic [63:0]            cir1_data,
  output logic                   cir1_ready,
  input  logic                   cir2_valid,
  input  logic [63:0]            cir2_data,
  output logic                   cir2_ready,
  input  logic                   cir3_valid,
  input  logic [63:0]            cir3_data,
  output logic                   cir3_ready,
  input  logic                   cir4_valid,
  input  logic [63:0]            cir4_data,
  output logic                   cir4_ready,
  input  logic                   cir5_valid,
  input  logic [63:0]            cir5_data,
  output logic                   cir5_ready,
  input  logic                   cir6_valid,
  input  logic [63:0]            cir6_data,
  output logic                   cir6_ready,
  input  logic                   cir7_valid,
  input  logic [63:0]            cir7_data,
  output logic                   cir7_ready,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_ready,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp
);

  // Core reset
  logic                                                   core_synchronized_n;   // partitions' rst_core_n
  logic                                                   core_reset_register;
  logic                                                   core_reset_n;

  // Fabric reset
  logic                                                   fabric_reset_n;

  // Register file and snapshot
  logic                                                   register_write;
  logic [REGISTER_BITS-1:0]                               register_index;
  logic [31:0]                                            register_read_data;
  logic                                                   snapshot_request;
  logic                                                   snapshot_acknowledge;
  logic                                                   snapshot_taken;
  logic                                                   snapshot_in_progress;
  logic                                                   snapshot_valid;
  logic [SCALE_BITS-1:0]                                  committed_scale;
  logic [CHAINS-1:0][TAP_BITS-1:0]                        committed_offset;
  logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] committed_coefficient;
  logic [SCALE_BITS-1:0]                                  shadow_scale;
  logic [CHAINS-1:0][TAP_BITS-1:0]                        shadow_offset;
  logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] shadow_coefficient;

  // Sequencer and chain buses
  logic                                                   start;
  logic                                                   buffer_started;
  logic                                                   loader_busy;
  logic [SEQUENCE_BITS-1:0]                               next_sequence;
  logic [SEQUENCE_BITS-1:0]                               measurement_sequence;
  logic [SEQUENCE_BITS-1:0]                               request_sequence;
  logic                                                   cmd_valid;
  logic [TAP_BITS-1:0]                                    cmd_tap;
  logic                                                   buf_release;
  logic [CHAINS-1:0]                                      cal_we;
  logic [2:0]                                             cal_addr;
  logic [COEFFICIENT_BITS-1:0]                            cal_data;
  logic [CHAINS-1:0]                                      buf_start;
  logic [CHAINS-1:0]                                      buf_full;
  logic [CHAINS-1:0][CHAIN_POWER_BITS-1:0]                pwr_data;
  logic                                                   sample_noise;
  logic                                                   sample_detect;

  // Combined power and detection
  logic [COMBINED_POWER_BITS-1:0]                         power;
  logic                                                   power_noise;
  logic                                                   power_detect;
  logic                                                   next_detect;
  logic [THRESHOLD_BITS-1:0]                              threshold;
  logic                                                   fit_start;
  logic                                                   candidate_found;
  logic [AGE_BITS-1:0]                                    candidate_age;
  logic [TAP_BITS-1:0]                                    peak_index;
  logic [COMBINED_POWER_BITS-1:0]                         power_before;
  logic [COMBINED_POWER_BITS-1:0]                         power_at;
  logic [COMBINED_POWER_BITS-1:0]                         power_after;
  logic                                                   fit_done;
  logic [TAP_BITS-1:0]                                    fit_tap;
  logic [OFFSET_BITS-1:0]                                 fit_offset;
  logic                                                   fit_detected;
  logic                                                   fit_clamped;
  logic                                                   fit_edge;

  // RESETS
  // The synchronized core reset goes to the partitions, which register it
  // once, so the top registers it once too and both levels reset together.
  toa_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset_n   (core_synchronized_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_register <= core_synchronized_n;
  end

  assign core_reset_n = test_mode ? core_synchronized_n : core_reset_register;

  toa_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .test_mode (test_mode),
    .reset_n   (fabric_reset_n)
  );

  // AHB SLAVE
  toa_ahb_slave u_ahb_slave (
    .clk            (clk_fabric),
    .reset_n        (fabric_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .commit_hold    (snapshot_in_progress),
    .write_enable   (register_write),
    .register_index (register_index),
    .read_data      (register_read_data)
  );

  // REGISTER FILE
  toa_register_file u_register_file (
    .clk                   (clk_fabric),
    .reset_n               (fabric_reset_n),
    .write_enable          (register_write),
    .register_index        (register_index),
    .write_data            (ahb_hwdata),
    .read_data             (register_read_data),
    .snapshot_taken        (snapshot_taken),
    .request_sequence      (request_sequence),
    .committed_scale       (committed_scale),
    .committed_offset      (committed_offset),
    .committed_coefficient (committed_coefficient)
  );

  // SNAPSHOT
  // The request and the acknowledge each cross through a synchronizer. The
  // request's sequence number and the committed set cross as data qualified
  // by them.
  toa_snapshot_fabric u_snapshot_fabric (
    .clk            (clk_fabric),
    .reset_n        (fabric_reset_n),
    .request        (snapshot_request),
    .acknowledge    (snapshot_acknowledge),
    .snapshot_taken (snapshot_taken),
    .in_progress    (snapshot_in_progress)
  );

  toa_snapshot u_snapshot (
    .clk                   (clk_core),
    .reset_n               (core_reset_n),
    .start                 (start),
    .buffer_started        (buffer_started),
    .next_sequence         (next_sequence),
    .request               (snapshot_request),
    .request_sequence      (request_sequence),
    .acknowledge           (snapshot_acknowledge),
    .committed_scale       (committed_scale),
    .committed_offset      (committed_offset),
    .committed_coefficient (committed_coefficient),
    .snapshot_valid        (snapshot_valid),
    .shadow_scale          (shadow_scale),
    .shadow_offset         (shadow_offset),
    .shadow_coefficient    (shadow_coefficient)
  );

  // SEQUENCER
  toa_sequencer u_sequencer (
    .clk                  (clk_core),
    .reset_n              (core_reset_n),
    .buf_full             (buf_full),
    .buf_start            (buf_start),
    .buffer_started       (buffer_started),
    .snapshot_valid       (snapshot_valid),
    .start                (start),
    .loader_busy          (loader_busy),
    .res_valid            (res_valid),
    .cmd_valid            (cmd_valid),
    .cmd_tap              (cmd_tap),
    .buf_release          (buf_release),
    .next_sequence        (next_sequence),
    .measurement_sequence (measurement_sequence),
    .sample_noise         (sample_noise),
    .sample_detect        (sample_detect)
  );

  toa_calibration_loader u_calibration_loader (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .start              (start),
    .busy               (loader_busy),
    .shadow_offset      (shadow_offset),
    .shadow_coefficient (shadow_coefficient),
    .cal_we             (cal_we),
    .cal_addr           (cal_addr),
    .cal_data           (cal_data)
  );

  // CHAIN PARTITIONS
  toa_chain u_chain_0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_synchronized_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .cir_valid   (cir0_valid),
    .cir_data    (cir0_data),
    .cir_ready   (cir0_ready),
    .buf_start   (buf_start[0]),
    .buf_full    (buf_full[0]),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[0]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data[0])
  );

  toa_chain u_chain_1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_synchronized_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .cir_valid   (cir1_valid),
    .cir_data    (cir1_data),
    .cir_ready   (cir1_ready),
    .buf_start   (buf_start[1]),
    .buf_full    (buf_full[1]),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[1]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data[1])
  );

  toa_chain u_chain_2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_synchronized_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .cir_valid   (cir2_valid),
    .cir_data    (cir2_data),
    .cir_ready   (cir2_ready),
    .buf_start   (buf_start[2]),
    .buf_full    (buf_full[2]),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[2]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data[2])
  );

  toa_chain u_chain_3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_synchronized_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .cir_valid   (cir3_valid),
    .cir_data    (cir3_data),
    .cir_ready   (cir3_ready),
    .buf_start   (buf_start[3]),
    .buf_full    (buf_full[3]),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[3]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data[3])
  );

  toa_chain u_chain_4 (
    .clk_core    (clk_core),
    .rst_core_n  (core_synchronized_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .cir_valid   (cir4_valid),
    .cir_data    (cir4_data),
    .cir_ready   (cir4_ready),
    .buf_start   (buf_start[4]),
    .buf_full    (buf_full[4]),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[4]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data[4])
  );

  toa_chain u_chain_5 (
    .clk_core    (clk_core),
    .rst_core_n  (core_synchronized_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .cir_valid   (cir5_valid),
    .cir_data    (cir5_data),
    .cir_ready   (cir5_ready),
    .buf_start   (buf_start[5]),
    .buf_full    (buf_full[5]),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[5]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data[5])
  );

  toa_chain u_chain_6 (
    .clk_core    (clk_core),
    .rst_core_n  (core_synchronized_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .cir_valid   (cir6_valid),
    .cir_data    (cir6_data),
    .cir_ready   (cir6_ready),
    .buf_start   (buf_start[6]),
    .buf_full    (buf_full[6]),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[6]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data[6])
  );

  toa_chain u_chain_7 (
    .clk_core    (clk_core),
    .rst_core_n  (core_synchronized_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .cir_valid   (cir7_valid),
    .cir_data    (cir7_data),
    .cir_ready   (cir7_ready),
    .buf_start   (buf_start[7]),
    .buf_full    (buf_full[7]),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[7]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data[7])
  );

  assign scan_out[SCAN_CHAINS-1:CHAINS*CHAIN_SCAN_CHAINS] = '0;

  // COMBINED POWER
  toa_adder_tree u_adder_tree (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .pwr_data      (pwr_data),
    .sample_noise  (sample_noise),
    .sample_detect (sample_detect),
    .power         (power),
    .power_noise   (power_noise),
    .power_detect  (power_detect),
    .next_detect   (next_detect)
  );

  // THRESHOLD
  toa_threshold u_threshold (
    .clk         (clk_core),
    .reset_n     (core_reset_n),
    .power       (power),
    .power_noise (power_noise),
    .scale       (shadow_scale),
    .threshold   (threshold)
  );

  // DETECTION
  toa_detector u_detector (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .power           (power),
    .power_detect    (power_detect),
    .next_detect     (next_detect),
    .threshold       (threshold),
    .fit_start       (fit_start),
    .candidate_found (candidate_found),
    .candidate_age   (candidate_age),
    .peak_index      (peak_index),
    .power_before    (power_before),
    .power_at        (power_at),
    .power_after     (power_after)
  );

  // FIT
  toa_fit u_fit (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .start           (fit_start),
    .candidate_found (candidate_found),
    .candidate_age   (candidate_age),
    .peak_index      (peak_index),
    .power_before    (power_before),
    .power_at        (power_at),
    .power_after     (power_after),
    .done            (fit_done),
    .tap             (fit_tap),
    .offset          (fit_offset),
    .detected        (fit_detected),
    .clamped         (fit_clamped),
    .edge_tap        (fit_edge)
  );

  // RESULT
  toa_result u_result (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .load            (fit_done),
    .tap             (fit_tap),
    .offset          (fit_offset),
    .peak_index      (peak_index),
    .detected        (fit_detected),
    .clamped         (fit_clamped),
    .edge_tap        (fit_edge),
    .sequence_number (measurement_sequence),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

endmodule
