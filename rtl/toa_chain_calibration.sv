// Tap offset and interpolator coefficients of one chain.
module toa_chain_calibration
  import toa_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              cal_we,
  input  logic [2:0]                        cal_addr,
  input  logic [15:0]                       cal_data,
  output logic [TAP_BITS-1:0]               offset,
  output logic [INTERP_TAPS-1:0][15:0]      coefficients
);

  logic        write_valid;
  logic [2:0]  write_address;
  logic [15:0] write_data;

  // BOUNDARY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cal_we;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= cal_addr;
    write_data <= cal_data;
  end

  // OFFSET
  always_ff @(posedge clk) begin
    if (write_valid && write_address == 3'd0) begin
      offset <= write_data[TAP_BITS-1:0];
    end
  end

  // COEFFICIENTS
  for (genvar k = 0; k < INTERP_TAPS; k++) begin : gen_coefficient
    always_ff @(posedge clk) begin
      if (write_valid && write_address == 3'(k + 1)) begin
        coefficients[k] <= write_data;
      end
    end
  end

endmodule
