// Scan shift bench

`timescale 1ns/1ps

module mca_scan_tb;

  `include "chains.svh"

  localparam int COMPARED = 128;
  localparam int RUN = 8;

  function automatic int length_of(input int k);
    length_of = int'(LENGTHS[16*k +: 16]);
  endfunction

  // Shift mode: both clocks at 10 ns, mac_clk a quarter period behind
  logic clk = 1'b0;
  logic mac_clk = 1'b0;
  logic rst_n = 1'b1;
  logic mac_rst_n = 1'b1;
  logic scan_en = 1'b1;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 mac_clk = ~mac_clk;
  end

  `include "dut.svh"

  // Longest chain sets the run
  function automatic int longest();
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      longest = length_of(k) > longest ? length_of(k) : longest;
  endfunction

  localparam int EDGES = longest() + COMPARED;

  int failed_chains = 0;
  int finished_chains = 0;

  for (genvar k = 0; k < CHAINS; k++) begin : chain
    logic       shift_clock;
    logic [EDGES+1:1] pattern;
    int         edges = 0;
    int         compared = 0;
    int         errors = 0;
    logic       expected;
    localparam int LENGTH = length_of(k);

    assign shift_clock = ON_MAC_CLK[k] ? mac_clk : clk;

    // Fill the pattern in runs of equal bits, each run's value from an LFSR. Runs keep
    // most flops still at each edge, which sets the simulation time.
    initial begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ 16'(k * 16'h1357);
      for (int t = 1; t <= EDGES + 1; t++) begin
        if ((t - 1) % RUN == 0)
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        pattern[t] = lfsr[0];
      end
      scan_in[k] = pattern[1];
    end

    // Sample after each edge, then present the next bit. The output must still be
    // unknown one edge before the chain length and carry the pattern from then on.
    always @(negedge shift_clock) begin
      if (edges > 0 && edges <= EDGES) begin
        if (edges == LENGTH - 1 && scan_out[k] !== 1'bx) begin
          if (errors < 4)
            $display("ERROR chain %0d: scan_out known (%b) after %0d edges, before the chain length", k, scan_out[k], edges);
          errors++;
        end
        if (edges >= LENGTH) begin
          expected = pattern[edges - LENGTH + 1] ^ INVERTED[k];
          compared++;
          if (scan_out[k] !== expected) begin
            if (errors < 4)
              $display("ERROR chain %0d: edge %0d scan_out %b, expected %b", k, edges, scan_out[k], expected);
            errors++;
          end
        end
        if (edges == EDGES) begin
          $display("scan: chain %2d on %-7s %4d flops, %s, %0d bits compared, %0d errors",
            k, ON_MAC_CLK[k] ? "mac_clk" : "clk", LENGTH, INVERTED[k] ? "inverting" : "in phase", compared, errors);
          if (errors > 0)
            failed_chains++;
          finished_chains++;
        end
      end
      scan_in[k] = pattern[edges + 1 > EDGES + 1 ? EDGES + 1 : edges + 1];
    end

    always @(posedge shift_clock)
      edges++;
  end

  // Report progress and stop a run that hangs
  int clock_edges = 0;

  always @(posedge clk) begin
    clock_edges++;
    if (clock_edges % 256 == 0)
      $display("scan: %0d of %0d edges", clock_edges, EDGES);
    if (clock_edges > EDGES + 16) begin
      $display("ERROR shift did not finish on every chain");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
  end

  initial begin
    $display("scan: %0d chains, %0d shift edges", CHAINS, EDGES);
    wait (finished_chains == CHAINS);
    if (failed_chains == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL, %0d chains", failed_chains);
    $finish;
  end

endmodule
