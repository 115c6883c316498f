// Scan flush stimulus and check: a pseudo-random stream through every chain in shift mode
`timescale 1ns/1ps

module scan_flush_check #(
  parameter int CHAINS = 4,
  parameter real PERIOD_NS = 2.0
) (
  output logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  initial clk = 1'b0;
  initial scan_in = '0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Chains from the netlist
  int chains;
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_chains();
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan_chains must be given and equal %0d", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert%0d=%%d", chain), invert)) begin
        $fatal(1, "no length or inversion for chain %0d", chain);
      end
      inverted[chain] = invert[0];
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // Pattern
  // Each chain has its own LFSR seed, so two swapped chains also mismatch.
  logic [15:0] lfsr [CHAINS];
  bit history [CHAINS][$];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Shift and compare
  // scan_out after shift edge k holds the bit driven before edge k - length + 1.
  int compared [CHAINS];
  int mismatches [CHAINS];

  task automatic compare(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int entered = edge_count - length[chain] + 1;
      logic expected;
      if (entered < 0) continue;
      expected = history[chain][entered] ^ inverted[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 5) begin
          $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int failed;
    failed = 0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
    cycles = 2 * longest + 16;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) compare(cycle - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
      end
    end
    @(negedge clk);
    compare(cycles - 1);

    $display("%5s %6s %8s %8s %10s", "chain", "flops", "inverted", "compared", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %6d %8d %8d %10d", chain, length[chain], inverted[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("SCAN FLUSH FAIL");
    else $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
