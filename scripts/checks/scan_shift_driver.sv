// Drives every scan chain through a flush and a second pattern, and records each cycle.
`timescale 1ns / 1ps
module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk_core,
  output logic              clk_fabric,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;             // both clocks at 100 MHz in shift
  localparam real FABRIC_OFFSET = 3.0;       // the fabric edges stay clear of the core's
  localparam logic [15:0] LFSR_TAPS = 16'hB400;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  int                flush_cycles;
  int                pattern_cycles;
  logic [CHAINS-1:0] core_chains;
  logic [CHAINS-1:0] fabric_chains;
  logic [15:0]       lfsr [CHAINS];

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #(FABRIC_OFFSET);
    forever #(PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // PATTERNS
  // The flush shifts 0011 repeated, and the second pattern is a pseudo-random sequence of its own on each
  // chain, so that a chain's delay is found at exactly one place and crossed chains show.
  function automatic logic pattern_bit(int chain, int cycle);
    logic next;
    if (cycle < flush_cycles) begin
      return cycle[1];
    end
    next = lfsr[chain][0];
    lfsr[chain] = next ? (lfsr[chain] >> 1) ^ LFSR_TAPS : lfsr[chain] >> 1;
    return next;
  endfunction

  task automatic drive(input logic [CHAINS-1:0] chains, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chains[chain]) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end
  endtask

  // SHIFT
  // A clock's chains are sampled and driven a quarter period before its rising edge, after its falling
  // edge, so that falling-edge flops have moved by then.
  task automatic shift(input string clock, input logic [CHAINS-1:0] chains, const ref logic clk);
    logic [CHAINS-1:0] outputs;
    drive(chains, 0);
    $display("shift %s 0 %b %b", clock, scan_out, scan_in);
    for (int cycle = 1; cycle < flush_cycles + pattern_cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD / 4);
      outputs = scan_out;
      drive(chains, cycle);
      $display("shift %s %0d %b %b", clock, cycle, outputs, scan_in);
    end
  endtask

  initial begin
    core_chains = '0;
    fabric_chains = '0;
    scan_in = '0;
    if (!$value$plusargs("scan_flush=%d", flush_cycles) || !$value$plusargs("scan_pattern=%d", pattern_cycles)) begin
      $fatal(1, "scan_shift: no cycle counts given");
    end
    void'($value$plusargs("scan_clk_core=%h", core_chains));
    void'($value$plusargs("scan_clk_fabric=%h", fabric_chains));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = LFSR_SEED ^ 16'(chain * 40503);
    end
    fork
      if (core_chains != '0) shift("clk_core", core_chains, clk_core);
      if (fabric_chains != '0) shift("clk_fabric", fabric_chains, clk_fabric);
    join
    $display("scan_shift: shifted %0d cycles", flush_cycles + pattern_cycles);
    $finish;
  end

endmodule
