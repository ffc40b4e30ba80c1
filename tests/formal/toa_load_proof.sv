// Sequencer and calibration loader joined as in the top, with the checks of the load state.
module toa_load_proof
  import toa_pkg::*;
#(
  parameter bit LOADER = 1'b1   // 0: loader_busy is a free input
) (
  input  logic                                                   clk,
  input  logic                                                   reset_n,
  input  logic [CHAINS-1:0]                                      buf_full,
  input  logic [CHAINS-1:0]                                      buf_start,
  input  logic                                                   snapshot_valid,
  input  logic                                                   res_valid,
  input  logic                                                   free_busy,
  input  logic [CHAINS-1:0][TAP_BITS-1:0]                        shadow_offset,
  input  logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] shadow_coefficient,
  output logic                                                   cmd_valid,
  output logic [TAP_BITS-1:0]                                    cmd_tap,
  output logic                                                   buf_release,
  output logic                                                   sample_noise,
  output logic                                                   sample_detect,
  output logic [CHAINS-1:0]                                      cal_we,
  output logic [2:0]                                             cal_addr,
  output logic [COEFFICIENT_BITS-1:0]                            cal_data
);

  logic                     start;
  logic                     loader_busy;
  logic                     busy;
  logic                     buffer_started;
  logic [SEQUENCE_BITS-1:0] next_sequence;
  logic [SEQUENCE_BITS-1:0] measurement_sequence;
  logic                     load;
  logic                     noise;
  logic                     previous_load;
  logic                     past_valid = 1'b0;

  // UNITS
  toa_sequencer u_sequencer (
    .clk                  (clk),
    .reset_n              (reset_n),
    .buf_full             (buf_full),
    .buf_start            (buf_start),
    .buffer_started       (buffer_started),
    .snapshot_valid       (snapshot_valid),
    .start                (start),
    .loader_busy          (busy),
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
    .clk                (clk),
    .reset_n            (reset_n),
    .start              (start),
    .busy               (loader_busy),
    .shadow_offset      (shadow_offset),
    .shadow_coefficient (shadow_coefficient),
    .cal_we             (cal_we),
    .cal_addr           (cal_addr),
    .cal_data           (cal_data)
  );

  assign busy = LOADER ? loader_busy : free_busy;

  // RESET AT THE FIRST EDGE
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    previous_load <= load;
  end

  always_comb begin
    if (!past_valid) assume (!reset_n);
  end

  // LOAD STATE
  // The loader starts on the edge that enters the load state, so it is busy
  // in that state's first cycle. The count is 1 when the noise pass begins,
  // with the loader or with busy free (LOADER = 0).
  assign load = u_sequencer.u_state.load;
  assign noise = u_sequencer.u_state.noise;

  always_comb begin
    if (past_valid && LOADER && load && !previous_load) begin
      assert (loader_busy);
    end
    if (past_valid && noise && previous_load) begin
      assert (u_sequencer.count == 1);
    end
  end

endmodule

// State decode bound into the sequencer, where the state names are visible.
module toa_sequencer_states (
  input  logic load_state,
  input  logic noise_state,
  output logic load,
  output logic noise
);
  assign load = load_state;
  assign noise = noise_state;
endmodule

bind toa_sequencer toa_sequencer_states u_state (
  .load_state  (state == SEQUENCE_LOAD),
  .noise_state (state == SEQUENCE_NOISE),
  .load        (),
  .noise       ()
);
