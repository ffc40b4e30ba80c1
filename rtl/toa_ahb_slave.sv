// AHB-Lite slave that decodes the register map and times the responses.
module toa_ahb_slave
  import toa_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                 ahb_htrans,      // bit 1 tells NONSEQ and SEQ
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  input  logic                       commit_hold,     // snapshot in progress
  output logic                       write_enable,
  output logic [REGISTER_BITS-1:0]   register_index,  // word address of the data phase
  input  logic [31:0]                read_data
);

  typedef enum logic [2:0] {
    RESPONSE_RESET,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND,
    RESPONSE_IDLE,
    RESPONSE_READ,
    RESPONSE_WRITE
  } response_t;

  response_t                response;
  logic [REGISTER_BITS-1:0] address_index;
  logic                     address_accept;
  logic                     address_mapped;
  logic                     address_read_only;
  logic                     address_error;
  logic                     control_write;    // data phase writes CTRL
  logic                     stall;

  // ADDRESS DECODE
  assign address_index = ahb_haddr[11:2];
  assign address_accept = ahb_hready && ahb_hsel && ahb_htrans[1];
  assign address_mapped = address_index <= REGISTER_SCALE
                       || (address_index[REGISTER_BITS-1:6] == REGISTER_CALIBRATION[REGISTER_BITS-1:6]
                           && address_index[2:0] <= 3'(INTERP_TAPS));
  assign address_read_only = address_index == REGISTER_STATUS || address_index == REGISTER_CONFIG;
  assign address_error = !address_mapped
                      || ahb_hsize != 3'b010
                      || ahb_haddr[1:0] != 2'b00
                      || (ahb_hwrite && address_read_only);

  // DATA PHASE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response <= RESPONSE_RESET;
      control_write <= 1'b0;
    end else begin
      case (response)
        RESPONSE_RESET: begin
          response <= RESPONSE_ERROR_FIRST;
        end
        default: begin
          // In an ERROR's first cycle a low ahb_hready is this slave's own, and the second cycle follows. A
          // high one is another slave's: no transfer of this slave is in its data phase (the release ERROR),
          // and the edge samples an address phase as any other does.
          if (response == RESPONSE_ERROR_FIRST && !ahb_hready) begin
            response <= RESPONSE_ERROR_SECOND;
          end else if (ahb_hready) begin
            if (!address_accept) begin
              response <= RESPONSE_IDLE;
            end else if (address_error) begin
              response <= RESPONSE_ERROR_FIRST;
            end else if (ahb_hwrite) begin
              response <= RESPONSE_WRITE;
            end else begin
              response <= RESPONSE_READ;
            end
            control_write <= address_accept && !address_error && ahb_hwrite && address_index == REGISTER_CONTROL;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (address_accept) begin
      register_index <= address_index;
    end
  end

  // RESPONSE
  // A commit must not change the committed set while the core copies it, so
  // any write of CTRL waits for the snapshot to end.
  assign stall = control_write && commit_hold;

  // The synchronized reset holds the bus one edge before the registers reset,
  // so no transfer completes at the edge that clears them.
  assign ahb_hreadyout = reset_n
                      && (response == RESPONSE_IDLE
                          || response == RESPONSE_READ
                          || response == RESPONSE_ERROR_SECOND
                          || (response == RESPONSE_WRITE && !stall));
  assign ahb_hresp = response == RESPONSE_ERROR_FIRST || response == RESPONSE_ERROR_SECOND;
  assign ahb_hrdata = response == RESPONSE_READ ? read_data : 32'd0;
  assign write_enable = response == RESPONSE_WRITE && ahb_hready;

endmodule
