// Beat intake, buffer fill count and buffer status of one chain.
module toa_chain_ingest (
  input  logic        clk,
  input  logic        ingest_clk,
  input  logic        reset_n,
  input  logic        rst_core_n,
  input  logic        cir_valid,
  input  logic [63:0] cir_data,
  output logic        cir_ready,
  output logic        buf_start,
  output logic        buf_full,
  input  logic        buf_release,
  output logic        ingest_active,
  output logic        beat_valid,
  output logic [9:0]  beat_index,  // beat held in beat_data, counted from beat 0
  output logic [63:0] beat_data
);

  logic release_held;
  logic first_beat;
  logic last_beat;
  logic full_set;
  logic full_hold;

  // BEAT POSITION
  assign first_beat = !beat_valid && beat_index == 10'd0;
  assign last_beat = beat_valid ? beat_index == 10'd1022 : beat_index == 10'd1023;
  assign full_set = beat_valid && beat_index == 10'd1023;
  assign full_hold = buf_full && !release_held;

  // BOUNDARY
  // cir_valid meets cir_ready in one gate ahead of these registers. They need
  // no reset term, since cir_ready is already low while the partition resets.
  always_ff @(posedge clk) begin
    beat_valid <= cir_valid && cir_ready;
    buf_start <= cir_valid && cir_ready && first_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_held <= 1'b0;
    end else begin
      release_held <= buf_release;
    end
  end

  // READY AND FULL
  // The port term loads cir_ready low one edge before the reset register
  // clears the rest, so no beat is taken while the partition enters reset.
  always_ff @(posedge clk) begin
    cir_ready <= rst_core_n && reset_n && !full_set && !full_hold && !(cir_valid && cir_ready && last_beat);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buf_full <= 1'b0;
    end else begin
      buf_full <= full_set || full_hold;
    end
  end

  assign ingest_active = cir_ready || beat_valid;

  // BEAT HOLD
  always_ff @(posedge ingest_clk) begin
    if (!reset_n) begin
      beat_index <= 10'd0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 10'd1;
    end
  end

  always_ff @(posedge ingest_clk) begin
    beat_data <= cir_data;
  end

endmodule
