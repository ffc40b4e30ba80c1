// Measurement sequencer: start, read passes, buffer release and sample tags.
module toa_sequencer
  import toa_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic [CHAINS-1:0]        buf_full,
  input  logic [CHAINS-1:0]        buf_start,
  output logic                     buffer_started,        // a chain took beat 0
  input  logic                     snapshot_valid,
  output logic                     start,                 // start edge S
  input  logic                     loader_busy,
  input  logic                     res_valid,
  output logic                     cmd_valid,
  output logic [TAP_BITS-1:0]      cmd_tap,
  output logic                     buf_release,
  output logic [SEQUENCE_BITS-1:0] next_sequence,
  output logic [SEQUENCE_BITS-1:0] measurement_sequence,
  output logic                     sample_noise,          // tags aligned with pwr_data
  output logic                     sample_detect
);

  localparam int COUNT_BITS = 11;
  localparam int FIRST_SAMPLE = INTERP_TAPS - 1;                    // reads before it fill the window
  localparam int NOISE_LAST_READ = INTERP_TAPS + NOISE_TAPS - 2;
  localparam int DETECT_EARLIEST = INTERP_TAPS + 263;               // threshold ready with margin
  localparam int DETECT_LAST_READ = INTERP_TAPS + TAPS - 2;
  localparam int RELEASE_COUNT = DETECT_LAST_READ + 1;
  localparam int FINISH_COUNT = DETECT_LAST_READ + CHAIN_LATENCY + TOP_LATENCY + FIT_LATENCY;
  localparam logic [TAP_BITS-1:0] NOISE_FIRST_TAP = TAP_BITS'(NOISE_FIRST - INTERP_CENTER);
  localparam logic [TAP_BITS-1:0] DETECT_FIRST_TAP = TAP_BITS'(TAPS - INTERP_CENTER);

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_LOAD,
    SEQUENCE_NOISE,
    SEQUENCE_DETECT
  } sequence_state_t;

  sequence_state_t        state;
  logic [COUNT_BITS-1:0]  count;     // index of the read loaded at the next edge
  logic [CHAINS-1:0]      full_registered;
  logic [CHAINS-1:0]      start_registered;
  logic                   noise_read;
  logic                   detect_read;
  logic                   detect_begin;
  logic                   command_noise;
  logic                   command_detect;
  logic [CHAIN_LATENCY:1] noise_tag;
  logic [CHAIN_LATENCY:1] detect_tag;

  // BUFFER STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_registered <= '0;
      start_registered <= '0;
    end else begin
      full_registered <= buf_full;
      start_registered <= buf_start;
    end
  end

  assign buffer_started = |start_registered;
  assign start = state == SEQUENCE_IDLE && &full_registered && snapshot_valid;

  // STATE
  assign noise_read = state == SEQUENCE_NOISE && count <= COUNT_BITS'(NOISE_LAST_READ);
  assign detect_read = state == SEQUENCE_DETECT && count <= COUNT_BITS'(DETECT_LAST_READ);
  assign detect_begin = state == SEQUENCE_NOISE && count == COUNT_BITS'(DETECT_EARLIEST) && !res_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SEQUENCE_IDLE;
      count <= '0;
    end else begin
      case (state)
        SEQUENCE_IDLE: begin
          if (start) begin
            state <= SEQUENCE_LOAD;
          end
        end
        SEQUENCE_LOAD: begin
          if (!loader_busy) begin
            state <= SEQUENCE_NOISE;
            count <= COUNT_BITS'(1);
          end
        end
        SEQUENCE_NOISE: begin
          if (detect_begin) begin
            state <= SEQUENCE_DETECT;
            count <= COUNT_BITS'(1);
          end else if (count != COUNT_BITS'(DETECT_EARLIEST)) begin
            count <= count + COUNT_BITS'(1);
          end
        end
        default: begin
          count <= count + COUNT_BITS'(1);
          if (count == COUNT_BITS'(FINISH_COUNT)) begin
            state <= SEQUENCE_IDLE;
          end
        end
      endcase
    end
  end

  // READ COMMANDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      command_noise <= 1'b0;
      command_detect <= 1'b0;
    end else begin
      cmd_valid <= (state == SEQUENCE_LOAD && !loader_busy) || noise_read || detect_begin || detect_read;
      command_noise <= noise_read && count >= COUNT_BITS'(FIRST_SAMPLE);
      command_detect <= detect_read && count >= COUNT_BITS'(FIRST_SAMPLE);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEQUENCE_LOAD) begin
      cmd_tap <= NOISE_FIRST_TAP;
    end else if (detect_begin) begin
      cmd_tap <= DETECT_FIRST_TAP;
    end else if (noise_read || detect_read) begin
      cmd_tap <= cmd_tap + TAP_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buf_release <= 1'b0;
    end else begin
      buf_release <= state == SEQUENCE_DETECT && count == COUNT_BITS'(RELEASE_COUNT);
    end
  end

  // SEQUENCE NUMBERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_sequence <= '0;
    end else if (start) begin
      next_sequence <= next_sequence + SEQUENCE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      measurement_sequence <= next_sequence;
    end
  end

  // SAMPLE TAGS
  // The tags follow each read through the chains' fixed latency and mark
  // which powers belong to which pass, leaving out the window fill.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      noise_tag <= '0;
      detect_tag <= '0;
    end else begin
      noise_tag <= {noise_tag[CHAIN_LATENCY-1:1], command_noise};
      detect_tag <= {detect_tag[CHAIN_LATENCY-1:1], command_detect};
    end
  end

  assign sample_noise = noise_tag[CHAIN_LATENCY];
  assign sample_detect = detect_tag[CHAIN_LATENCY];

endmodule
