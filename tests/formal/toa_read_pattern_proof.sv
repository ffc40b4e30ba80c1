// Sequencer, calibration loader and the last partition that the loader writes, joined as in the top, with the checks of the read pattern.
module toa_read_pattern_proof
  import toa_pkg::*;
(
  input  logic                                                   clk_core,
  input  logic                                                   synchronized_n,
  input  logic [CHAINS-2:0]                                      other_full,
  input  logic [CHAINS-2:0]                                      other_start,
  input  logic                                                   snapshot_valid,
  input  logic                                                   res_valid,
  input  logic [CHAINS-1:0][TAP_BITS-1:0]                        shadow_offset,
  input  logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] shadow_coefficient,
  input  logic                                                   cir_valid,
  input  logic [63:0]                                            cir_data
);

  localparam int CHAIN = CHAINS - 1;   // its offset is the last one the loader writes

  logic                     past_valid = 1'b0;
  logic [1:0]               reset_seen = 2'b00;  // the partition's reset has acted on its registers
  logic                     reset_n;
  logic                     start;
  logic                     loader_busy;
  logic                     buffer_started;
  logic                     cmd_valid;
  logic [TAP_BITS-1:0]      cmd_tap;
  logic                     buf_release;
  logic [SEQUENCE_BITS-1:0] next_sequence;
  logic [SEQUENCE_BITS-1:0] measurement_sequence;
  logic                     sample_noise;
  logic                     sample_detect;
  logic [CHAINS-1:0]        cal_we;
  logic [2:0]               cal_addr;
  logic [15:0]              cal_data;
  logic                     chain_full;
  logic                     chain_start;

  // CLOCK AND RESET
  // The top registers the synchronized reset once for its own logic, as
  // each partition does.
  toa_formal_clock u_clock (
    .clk (clk_core)
  );

  always_ff @(posedge clk_core) begin
    past_valid <= 1'b1;
    reset_n <= synchronized_n;
  end

  always_comb begin
    if (!past_valid) assume (!synchronized_n);
  end

  // UNITS
  toa_sequencer u_sequencer (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .buf_full             ({other_full, chain_full}),
    .buf_start            ({other_start, chain_start}),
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
    .reset_n            (reset_n),
    .start              (start),
    .busy               (loader_busy),
    .shadow_offset      (shadow_offset),
    .shadow_coefficient (shadow_coefficient),
    .cal_we             (cal_we),
    .cal_addr           (cal_addr),
    .cal_data           (cal_data)
  );

  toa_chain u_chain (
    .clk_core    (clk_core),
    .rst_core_n  (synchronized_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .cir_valid   (cir_valid),
    .cir_data    (cir_data),
    .cir_ready   (),
    .buf_start   (chain_start),
    .buf_full    (chain_full),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we[CHAIN]),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    ()
  );

  // PROTOCOL
  // What the argument rests on, each stated so that the induction can
  // carry it: the partition and the top leave reset together, the offset
  // is written only in the load state, reads run only in the two passes,
  // and the buffer is held full from the start to its release.
  logic load;
  logic passes;
  logic held_full;

  assign load = u_sequencer.u_passes.load;
  assign passes = u_sequencer.u_passes.noise || u_sequencer.u_passes.detect;
  assign held_full = load || u_sequencer.u_passes.noise
                     || (u_sequencer.u_passes.detect && u_sequencer.count <= u_sequencer.RELEASE_COUNT);

  always_ff @(posedge clk_core) begin
    if (reset_seen[1]) begin
      assert (u_chain.reset_n == reset_n);
      if (u_sequencer.u_passes.noise) assert (u_sequencer.count >= 1 && u_sequencer.count <= u_sequencer.DETECT_EARLIEST);
      if (u_sequencer.u_passes.detect) assert (u_sequencer.count >= 1 && u_sequencer.count <= u_sequencer.FINISH_COUNT);
      if (loader_busy) assert (load);
      if (cal_we[CHAIN] && cal_addr == 3'd0) assert (load && loader_busy);
      if (u_chain.u_calibration.write_valid && u_chain.u_calibration.write_address == 3'd0) begin
        assert (load && loader_busy);
      end
      if (cmd_valid || u_chain.command_valid || u_chain.macro_select != '0) assert (passes);
      if (u_sequencer.u_passes.detect && u_sequencer.count > u_sequencer.RELEASE_COUNT + 2) begin
        assert (!cmd_valid && !u_chain.command_valid && u_chain.macro_select == '0);
      end
      if (held_full) begin
        assert (u_chain.buf_full && !u_chain.u_ingest.release_held);
        assert (!u_chain.cir_ready && !u_chain.u_ingest.beat_valid);
      end
      if (buf_release) assert (u_sequencer.u_passes.detect && u_sequencer.count == u_sequencer.RELEASE_COUNT + 1);
      if (u_chain.u_ingest.release_held) begin
        assert (u_sequencer.u_passes.detect && u_sequencer.count == u_sequencer.RELEASE_COUNT + 2);
      end
    end
  end

  // MACRO ACCESS
  // A macro that is read at one edge is not enabled at the next, in either
  // segment, so its read data holds until the read select takes it. Every
  // run of read commands is at least two long.
  logic [3:0] enable [2];
  logic       write [2];
  logic [3:0] read_previous [2];
  logic [1:0] command_history;
  logic       reset_previous_n;

  assign enable[0] = u_chain.u_segment0_buffer.macro_enable;
  assign enable[1] = u_chain.u_segment1_buffer.macro_enable;
  assign write[0] = u_chain.u_segment0_buffer.write_enable;
  assign write[1] = u_chain.u_segment1_buffer.write_enable;

  always_ff @(posedge clk_core) begin
    reset_seen <= {reset_seen[0], reset_seen[0] || !u_chain.reset_n};
    command_history <= {command_history[0], u_chain.command_valid};
    reset_previous_n <= u_chain.reset_n;
    for (int segment = 0; segment < 2; segment++) begin
      read_previous[segment] <= write[segment] ? 4'd0 : enable[segment];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen[1]) begin
      for (int segment = 0; segment < 2; segment++) begin
        assert ((read_previous[segment] & enable[segment]) == 4'd0);
      end
      if (command_history == 2'b01 && reset_previous_n) assert (u_chain.command_valid);
    end
  end

endmodule

// State decode bound into the sequencer, where the state names are visible.
module toa_sequencer_passes (
  input  logic load_state,
  input  logic noise_state,
  input  logic detect_state,
  output logic load,
  output logic noise,
  output logic detect
);
  assign load = load_state;
  assign noise = noise_state;
  assign detect = detect_state;
endmodule

bind toa_sequencer toa_sequencer_passes u_passes (
  .load_state   (state == SEQUENCE_LOAD),
  .noise_state  (state == SEQUENCE_NOISE),
  .detect_state (state == SEQUENCE_DETECT),
  .load         (),
  .noise        (),
  .detect       ()
);
