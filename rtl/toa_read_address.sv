// Read command boundary, chain offset and macro select of both tap buffers.
module toa_read_address
  import toa_pkg::*;
(
  input  logic                clk,
  input  logic                datapath_clk,
  input  logic                reset_n,
  input  logic                cmd_valid,
  input  logic [TAP_BITS-1:0] cmd_tap,
  input  logic [TAP_BITS-1:0] offset,
  output logic                command_valid,
  output logic [3:0]          macro_select,  // one-hot {bank, parity}, valid reads only
  output logic [7:0]          macro_word,
  output logic [3:0]          lane_select    // macro_select of the read in flight
);

  logic [TAP_BITS-1:0] command_tap;
  logic [TAP_BITS-1:0] address;
  logic [1:0]          lane;

  // BOUNDARY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_tap <= cmd_tap;
  end

  // OFFSET AND DECODE
  assign address = command_tap + offset;
  assign lane = {address[9], address[0]};

  always_ff @(posedge datapath_clk) begin
    if (!reset_n) begin
      macro_select <= 4'd0;
    end else if (command_valid) begin
      macro_select <= 4'd1 << lane;
    end else begin
      macro_select <= 4'd0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    macro_word <= address[8:1];
  end

  // READ SELECT
  always_ff @(posedge datapath_clk) begin
    if (!reset_n) begin
      lane_select <= 4'd0;
    end else begin
      lane_select <= macro_select;
    end
  end

endmodule
