// One segment's 1,024-tap buffer in four macros, by bank and tap parity.
module toa_tap_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic        write_bank,
  input  logic [7:0]  write_word,
  input  logic [31:0] write_even,
  input  logic [31:0] write_odd,
  input  logic [3:0]  read_select,  // one-hot {bank, parity}
  input  logic [7:0]  read_word,
  input  logic [3:0]  lane_select,
  output logic [31:0] tap
);

  logic [3:0]  write_select;
  logic [3:0]  macro_enable;
  logic [7:0]  macro_address;
  logic [31:0] read_data [4];

  // MACRO CONTROL
  // Enables are held low in scan shift, where the address and data toggle freely.
  assign write_select = write_enable ? (write_bank ? 4'b1100 : 4'b0011) : 4'b0000;
  assign macro_enable = scan_en ? 4'b0000 : write_select | read_select;
  assign macro_address = write_enable ? write_word : read_word;

  // MACROS
  toa_sram u_bank0_even (
    .clk     (clk),
    .ce_in   (macro_enable[0]),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (write_even),
    .rd_out  (read_data[0])
  );

  toa_sram u_bank0_odd (
    .clk     (clk),
    .ce_in   (macro_enable[1]),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (write_odd),
    .rd_out  (read_data[1])
  );

  toa_sram u_bank1_even (
    .clk     (clk),
    .ce_in   (macro_enable[2]),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (write_even),
    .rd_out  (read_data[2])
  );

  toa_sram u_bank1_odd (
    .clk     (clk),
    .ce_in   (macro_enable[3]),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (write_odd),
    .rd_out  (read_data[3])
  );

  // READ SELECT
  always_comb begin
    tap = 32'd0;
    for (int m = 0; m < 4; m++) begin
      tap = tap | ({32{lane_select[m]}} & read_data[m]);
    end
  end

endmodule
