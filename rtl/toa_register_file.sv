// Staging and committed calibration sets, the commit and the status word.
module toa_register_file
  import toa_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   reset_n,
  input  logic                                                   write_enable,
  input  logic [REGISTER_BITS-1:0]                               register_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                                            write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                                            read_data,
  input  logic                                                   snapshot_taken,    // acknowledge rises
  input  logic [SEQUENCE_BITS-1:0]                               request_sequence,  // qualified by the request
  output logic [SCALE_BITS-1:0]                                  committed_scale,
  output logic [CHAINS-1:0][TAP_BITS-1:0]                        committed_offset,
  output logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] committed_coefficient
);

  logic [SCALE_BITS-1:0]                                  staging_scale;
  logic [CHAINS-1:0][TAP_BITS-1:0]                        staging_offset;
  logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] staging_coefficient;
  logic [SEQUENCE_BITS-1:0]                               commit_sequence;
  logic                                                   commit_pending;
  logic                                                   commit;
  logic                                                   calibration_select;
  logic [2:0]                                             calibration_chain;
  logic [2:0]                                             calibration_word;
  logic [CHAINS-1:0][7:0][COEFFICIENT_BITS-1:0]           staging_words;   // by chain and word address

  // DECODE
  assign calibration_select = register_index[REGISTER_BITS-1:6] == REGISTER_CALIBRATION[REGISTER_BITS-1:6];
  assign calibration_chain = register_index[5:3];
  assign calibration_word = register_index[2:0];
  assign commit = write_enable && register_index == REGISTER_CONTROL && write_data[0];

  // STAGING SET
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging_scale <= SCALE_RESET;
      for (int k = 0; k < CHAINS; k++) begin
        staging_offset[k] <= '0;
        for (int i = 0; i < INTERP_TAPS; i++) begin
          staging_coefficient[k][i] <= i == INTERP_CENTER ? COEFFICIENT_UNITY : '0;
        end
      end
    end else if (write_enable) begin
      if (register_index == REGISTER_SCALE) begin
        staging_scale <= write_data[SCALE_BITS-1:0];
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (calibration_select && calibration_chain == 3'(k)) begin
          if (calibration_word == 3'd0) begin
            staging_offset[k] <= write_data[TAP_BITS-1:0];
          end
          for (int i = 0; i < INTERP_TAPS; i++) begin
            if (calibration_word == 3'(i + 1)) begin
              staging_coefficient[k][i] <= write_data[COEFFICIENT_BITS-1:0];
            end
          end
        end
      end
    end
  end

  // COMMITTED SET
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      committed_scale <= SCALE_RESET;
      for (int k = 0; k < CHAINS; k++) begin
        committed_offset[k] <= '0;
        for (int i = 0; i < INTERP_TAPS; i++) begin
          committed_coefficient[k][i] <= i == INTERP_CENTER ? COEFFICIENT_UNITY : '0;
        end
      end
    end else if (commit) begin
      committed_scale <= staging_scale;
      committed_offset <= staging_offset;
      committed_coefficient <= staging_coefficient;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b1;
    end else if (snapshot_taken) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_sequence <= '0;
    end else if (snapshot_taken && commit_pending) begin
      commit_sequence <= request_sequence;
    end
  end

  // READ
  always_comb begin
    for (int k = 0; k < CHAINS; k++) begin
      for (int a = 0; a < 8; a++) begin
        if (a == 0) begin
          staging_words[k][a] = COEFFICIENT_BITS'(staging_offset[k]);
        end else if (a <= INTERP_TAPS) begin
          staging_words[k][a] = staging_coefficient[k][a - 1];
        end else begin
          staging_words[k][a] = '0;
        end
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (register_index == REGISTER_STATUS) begin
      read_data = {15'd0, commit_pending, commit_sequence};
    end else if (register_index == REGISTER_CONFIG) begin
      read_data[2:0] = 3'(INTERP_TAPS);
    end else if (register_index == REGISTER_SCALE) begin
      read_data[SCALE_BITS-1:0] = staging_scale;
    end else if (calibration_select) begin
      read_data[COEFFICIENT_BITS-1:0] = staging_words[calibration_chain][calibration_word];
    end
  end

endmodule
