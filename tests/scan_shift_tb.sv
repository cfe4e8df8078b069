// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int WINDOW = 128;
  localparam int MOST_CYCLES = 2048;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  // Shift at 100 MHz on both clocks
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  swale_dmc dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .req_valid         (4'h0),
    .req_desc          (256'h0),
    .req_ready         (),
    .tag_valid         (),
    .tag_id            (),
    .tag_error         (),
    .dfi_address       (),
    .dfi_cs            (),
    .dfi_reset_n       (),
    .dfi_wck_en        (),
    .dfi_wck_toggle    (),
    .dfi_init_start    (),
    .dfi_init_complete (4'hf),
    .dfi_frequency     (),
    .dfi_freq_fsp      (),
    .phy_dly_load      (),
    .phy_dly_select    (),
    .phy_dly_code      (),
    .phy_probe_req     (),
    .phy_probe_done    (4'h0),
    .phy_probe_pass    (8'h0),
    .ring_in_valid     (1'b0),
    .ring_in_data      (48'h0),
    .ring_out_valid    (),
    .ring_out_data     (),
    .fsw_req           (1'b0),
    .fsw_point         (3'h0),
    .fsw_ack           (),
    .fsw_error         (),
    .fsw_clk_req       (),
    .fsw_clk_ack       (1'b0)
  );

  logic [31:0] lengths [CHAINS];
  bit          pattern [CHAINS][MOST_CYCLES];
  logic        observed [CHAINS][MOST_CYCLES];

  // Compare a chain's output with its input delayed by a number of cycles
  function automatic int mismatches(int chain, int delay, int cycles, bit inverted);
    int count = 0;
    for (int n = delay; n < cycles; n++) begin
      if (observed[chain][n] !== (pattern[chain][n - delay] ^ inverted)) count++;
    end
    return count;
  endfunction

  // Count the unknown samples of a chain
  function automatic int count_unknown(int chain, int cycles);
    int count = 0;
    for (int n = 0; n < cycles; n++) begin
      if ($isunknown(observed[chain][n])) count++;
    end
    return count;
  endfunction

  initial begin
    automatic string chains_file;
    automatic int cycles;
    automatic int longest = 0;
    automatic int shortest = MOST_CYCLES;
    automatic int failures = 0;
    automatic int inverted_count = 0;
    automatic bit [31:0] state;

    // Read the chain lengths
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan shift check: FAIL, no +chains=FILE");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) lengths[chain] = 'x;
    $readmemh(chains_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MOST_CYCLES - WINDOW) begin
        $display("scan shift check: FAIL, chain %0d has no usable length in %s", chain, chains_file);
        $fatal(1);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      if (lengths[chain] < shortest) shortest = lengths[chain];
    end
    cycles = longest + WINDOW;

    // Draw a pseudo-random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 * (chain + 1);
      for (int n = 0; n < cycles; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][n] = state[0];
      end
    end
    $display("shifting %0d cycles through 32 chains of %0d to %0d flops", cycles, shortest, longest);

    // Shift, driving on the falling edge and sampling before the next drive
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][n];
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][n] = scan_out[chain];
      if (n % 256 == 255) $display("shifted %0d cycles", n + 1);
    end

    // Judge each chain at its own length, then search for the delay it has
    // A flop that holds the bit driven before edge k shows it at scan_out
    // after edge k + length - 1, which is sample k + length - 1. Every scan
    // flop drives the next from QN, so a chain of odd length inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = lengths[chain] - 1;
      automatic bit inverted = lengths[chain] % 2;
      automatic int found = -1;
      automatic bit found_inverted = 1'b0;
      if (mismatches(chain, delay, cycles, inverted) == 0) begin
        $display("chain %0d: %0d flops, pattern after %0d cycles, %s", chain, lengths[chain], lengths[chain],
                 inverted ? "inverted" : "true");
        inverted_count += inverted;
        continue;
      end
      for (int other = 0; other < cycles - WINDOW && found < 0; other++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (found < 0 && mismatches(chain, other, cycles, polarity[0]) == 0) begin
            found = other;
            found_inverted = polarity[0];
          end
        end
      end
      if (found >= 0) begin
        $display("FAIL: chain %0d: %0d flops, but the pattern comes out %s after %0d cycle%s, not %s after %0d",
                 chain, lengths[chain], found_inverted ? "inverted" : "true", found + 1, found ? "s" : "",
                 inverted ? "inverted" : "true", lengths[chain]);
      end else begin
        $display("FAIL: chain %0d: %0d flops, and the pattern never comes out (%0d of %0d samples unknown)",
                 chain, lengths[chain], count_unknown(chain, cycles), cycles);
      end
      failures++;
    end

    if (failures) begin
      $display("scan shift check: FAIL, %0d of 32 chains do not shift the pattern through at their length",
               failures);
      $fatal(1);
    end
    $display("scan shift check: PASS, 32 chains of %0d to %0d flops shift the pattern through at their length, the %0d of odd length inverted",
             shortest, longest, inverted_count);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20 * MOST_CYCLES * 1ns);
    $display("scan shift check: FAIL, the run did not finish");
    $fatal(1);
  end

endmodule
