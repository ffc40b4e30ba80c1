// Partition with free inputs, and the check that its datapath gate is open while a read crosses the datapath.
module toa_datapath_gate_proof
  import toa_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                cir_valid,
  input  logic [63:0]         cir_data,
  input  logic                buf_release,
  input  logic                cmd_valid,
  input  logic [TAP_BITS-1:0] cmd_tap,
  input  logic                cal_we,
  input  logic [2:0]          cal_addr,
  input  logic [15:0]         cal_data
);

  // Cycles after the command's own in which its read is still in the datapath
  localparam int DRAIN_CYCLES = CHAIN_LATENCY - 2;

  logic                    past_valid = 1'b0;
  logic [DRAIN_CYCLES:1]   flight;      // bit k: a read was registered k cycles ago
  logic [1:0]              reset_cycles = 2'd0;

  toa_chain u_chain (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .cir_valid   (cir_valid),
    .cir_data    (cir_data),
    .cir_ready   (),
    .buf_start   (),
    .buf_full    (),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    ()
  );

  // CLOCK
  toa_formal_clock u_clock (
    .clk (clk_core)
  );

  // RESET AT THE FIRST EDGE
  always_ff @(posedge clk_core) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) assume (!rst_core_n);
  end

  // READS IN FLIGHT
  // A reset drops them.
  always_ff @(posedge clk_core) begin
    if (!u_chain.reset_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[DRAIN_CYCLES-1:1], u_chain.command_valid};
    end
  end

  // GATE OPEN
  always_ff @(posedge clk_core) begin
    if (past_valid && u_chain.reset_n && (u_chain.command_valid || flight != '0)) begin
      assert (u_chain.datapath_enable);
    end
  end

  // RESET
  // From the third cycle of a partition reset, every valid term of the
  // gate is zero. This holds without the read select's own reset term too,
  // because the command is cleared at the first reset edge and the gate is
  // open in reset.
  always_ff @(posedge clk_core) begin
    if (u_chain.reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (past_valid && !u_chain.reset_n && reset_cycles == 2'd2) begin
      assert (!u_chain.command_valid && u_chain.macro_select == '0);
      assert (u_chain.lane_select == '0 && u_chain.stage_valid == '0);
    end
  end

  // STAGES OF THE READ
  // Each read in flight has its valid term in the gate's enable.
  always_ff @(posedge clk_core) begin
    if (past_valid && u_chain.reset_n) begin
      if (flight[1]) assert (u_chain.macro_select != '0);
      if (flight[2]) assert (u_chain.lane_select != '0);
      for (int k = 3; k <= DRAIN_CYCLES; k++) begin
        if (flight[k]) assert (u_chain.stage_valid[k-2]);
      end
    end
  end

endmodule
