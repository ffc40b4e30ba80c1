// Read probe bound into every SRAM wrapper for the latency check.
module toa_read_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int chain = -1;
  int segment = -1;
  int bank = -1;
  int parity = -1;

  // PLACE IN THE MEMORY MAP
  // The instance path names the chain, segment, bank and parity.
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return path.getc(i + key.len()) - "0";
    end
    return -1;
  endfunction

  function automatic bit holds(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    chain = digit_after(path, "u_chain_");
    segment = digit_after(path, "u_segment");
    bank = digit_after(path, "u_bank");
    parity = holds(path, "_odd") ? 1 : holds(path, "_even") ? 0 : -1;
    if (chain < 0 || chain > 7 || segment < 0 || segment > 1 || bank < 0 || bank > 1 || parity < 0) begin
      $display("latency: FAIL cannot place the macro at %s", path);
      $fatal(1);
    end
  end

  // READS
  // The macro samples at the next rising edge what it holds in this cycle.
  always @(negedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      toa_check_bench.note_read(chain, segment, 512 * bank + 2 * int'(addr_in) + parity, toa_check_bench.core_edge + 1);
    end
  end

endmodule
