// Core side of the calibration snapshot: request, copy and confirmation.
module toa_snapshot
  import toa_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   reset_n,
  input  logic                                                   start,            // start edge of a measurement
  input  logic                                                   buffer_started,   // a chain took beat 0
  input  logic [SEQUENCE_BITS-1:0]                               next_sequence,    // number of the next measurement
  output logic                                                   request,
  output logic [SEQUENCE_BITS-1:0]                               request_sequence, // the request's number
  input  logic                                                   acknowledge,      // fabric domain
  input  logic [SCALE_BITS-1:0]                                  committed_scale,
  input  logic [CHAINS-1:0][TAP_BITS-1:0]                        committed_offset,
  input  logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] committed_coefficient,
  output logic                                                   snapshot_valid,
  output logic [SCALE_BITS-1:0]                                  shadow_scale,
  output logic [CHAINS-1:0][TAP_BITS-1:0]                        shadow_offset,
  output logic [CHAINS-1:0][INTERP_TAPS-1:0][COEFFICIENT_BITS-1:0] shadow_coefficient
);

  typedef enum logic [1:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_REQUEST,
    SNAPSHOT_CONFIRM,
    SNAPSHOT_RELEASE
  } snapshot_state_t;

  snapshot_state_t state;
  logic            armed;
  logic            acknowledge_synchronized;
  logic [1:0]      confirm_count;
  logic            copy;

  toa_sync u_acknowledge_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (acknowledge),
    .q       (acknowledge_synchronized)
  );

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SNAPSHOT_IDLE;
      request <= 1'b0;
      confirm_count <= '0;
    end else begin
      case (state)
        SNAPSHOT_IDLE: begin
          if (armed && buffer_started) begin
            state <= SNAPSHOT_REQUEST;
            request <= 1'b1;
          end
        end
        SNAPSHOT_REQUEST: begin
          if (acknowledge_synchronized) begin
            state <= SNAPSHOT_CONFIRM;
            confirm_count <= '0;
          end
        end
        SNAPSHOT_CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (confirm_count == 2'd2) begin
            if (acknowledge_synchronized) begin
              state <= SNAPSHOT_RELEASE;
              request <= 1'b0;
            end else begin
              state <= SNAPSHOT_REQUEST;
            end
          end
        end
        default: begin
          if (!acknowledge_synchronized) begin
            state <= SNAPSHOT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b1;
    end else if (state == SNAPSHOT_IDLE && buffer_started) begin
      armed <= 1'b0;
    end
  end

  // The request's number is loaded as the request rises and held until the next one rises. A core reset
  // drops the request and clears the sequencer's number while the fabric can still sample the request for
  // up to three of its edges, so this register has no reset: the minimum core reset outlasts that window.
  always_ff @(posedge clk) begin
    if (state == SNAPSHOT_IDLE && armed && buffer_started && reset_n) begin
      request_sequence <= next_sequence;
    end
  end

  // A copy is kept only if the acknowledge is still high three edges later,
  // because a fabric reset can drop it while the committed set changes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_valid <= 1'b0;
    end else if (start) begin
      snapshot_valid <= 1'b0;
    end else if (state == SNAPSHOT_CONFIRM && confirm_count == 2'd2 && acknowledge_synchronized) begin
      snapshot_valid <= 1'b1;
    end
  end

  // SHADOW SET
  assign copy = state == SNAPSHOT_REQUEST && acknowledge_synchronized;

  always_ff @(posedge clk) begin
    if (copy) begin
      shadow_scale <= committed_scale;
      shadow_offset <= committed_offset;
      shadow_coefficient <= committed_coefficient;
    end
  end

endmodule
