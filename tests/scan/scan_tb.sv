`timescale 1ns/1ps

module scan_tb;
  import scan_chains_pkg::*;

  localparam realtime PERIOD = 40ns;
  localparam int WINDOW = 96;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  scan_dut u_dut (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bit stream[CHAINS][];
  int first_known[CHAINS];
  int wrong[CHAINS];
  int longest;

  // a seven-bit PRBS for each chain, from a seed of its own, so that swapped chains show too
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [6:0] state = 7'(chain + 1);
      stream[chain] = new[LENGTH[chain] + WINDOW];
      for (int index = 0; index < LENGTH[chain] + WINDOW; index++) begin
        stream[chain][index] = state[6];
        state = {state[5:0], state[6] ^ state[5]};
      end
      first_known[chain] = -1;
      wrong[chain] = 0;
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
  end

  // The flops start unknown, so the first known bit at scan_out comes after as many shifts as the chain has
  // flops. Inputs change on the falling edge and scan_out is sampled there, after shift number shift + 1.
  initial begin
    automatic int failed = 0;
    #1;
    for (int shift = 0; shift < longest + WINDOW; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift < stream[chain].size() ? stream[chain][shift] : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = shift + 1 - LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift + 1;
        end
        if (index >= 0 && index < WINDOW && scan_out[chain] !== (stream[chain][index] ^ INVERTED[chain])) begin
          wrong[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] == LENGTH[chain] && wrong[chain] == 0) begin
        $display("SCAN chain %0d: length %0d, first bit out after %0d shifts, %0d of %0d bits right", chain,
                 LENGTH[chain], first_known[chain], WINDOW, WINDOW);
      end else begin
        failed++;
        $error("SCAN chain %0d: length %0d expected, first bit out after %0d shifts, %0d of %0d bits wrong", chain,
               LENGTH[chain], first_known[chain], wrong[chain], WINDOW);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains at %0t", CHAINS, $time);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
