// Writes the snapshot's calibration into the chains over the shared bus.
module toa_calibration_loader
  import toa_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   reset_n,
  input  logic                                                   start,
  output logic                                                   busy,
  input  logic [CHAINS-1:0][TAP_BITS-1:0]                        shadow_offset,
  input  logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] shadow_coefficient,
  output logic [CHAINS-1:0]                                      cal_we,
  output logic [2:0]                                             cal_addr,
  output logic [COEFFICIENT_BITS-1:0]                            cal_data
);

  logic [2:0]                                   chain;
  logic [2:0]                                   word;          // 0 offset, 1 + i coefficient i
  logic                                         last;
  logic [CHAINS-1:0][7:0][COEFFICIENT_BITS-1:0] bus_words;     // by chain and cal_addr

  assign last = chain == 3'(CHAINS - 1) && word == 3'(INTERP_TAPS);

  // WRITE COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      chain <= '0;
      word <= '0;
    end else if (start) begin
      busy <= 1'b1;
      chain <= '0;
      word <= '0;
    end else if (busy) begin
      busy <= !last;
      if (word == 3'(INTERP_TAPS)) begin
        word <= '0;
        chain <= chain + 3'd1;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  // BUS WORDS
  always_comb begin
    for (int k = 0; k < CHAINS; k++) begin
      for (int a = 0; a < 8; a++) begin
        if (a == 0) begin
          bus_words[k][a] = COEFFICIENT_BITS'(shadow_offset[k]);
        end else if (a <= INTERP_TAPS) begin
          bus_words[k][a] = shadow_coefficient[k][a - 1];
        end else begin
          bus_words[k][a] = '0;
        end
      end
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cal_we <= '0;
    end else begin
      for (int k = 0; k < CHAINS; k++) begin
        cal_we[k] <= busy && chain == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      cal_addr <= word;
      cal_data <= bus_words[chain][word];
    end
  end

endmodule
