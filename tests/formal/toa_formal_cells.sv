// Formal models of the clock gate cell and the SRAM macro, whose read data is free.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule

// Read data is free at every step.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  (* anyseq *) logic [31:0] free_data;

  assign rd_out = free_data;

endmodule

// Stands in while the SystemVerilog is read. The proof script then reads
// the module itself, which needs the global clock of the Verilog frontend.
(* blackbox *)
module toa_formal_clock (
  input logic clk
);
endmodule
