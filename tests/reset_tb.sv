// Control outputs after reset, from an unknown start

`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 32;
  localparam int IDLE_CYCLES = 400;
  localparam int PORTS = 12;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Run core_clk at 800 MHz and ring_clk at 200 MHz
  always #0.625 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  // Control outputs
  // These are the outputs that the front end, the PHY, the DRAM, the ring
  // and the clock controller act on in every cycle: handshakes, strobes,
  // chip selects, the DRAM reset and the WCK controls. tag_id, tag_error,
  // dfi_address, dfi_frequency, dfi_freq_fsp, phy_dly_select, phy_dly_code,
  // ring_out_data and fsw_error are read only while one of these qualifies
  // them, and scan_out only in test mode, so they may stay unknown.
  wire [3:0] req_ready;
  wire [3:0] tag_valid;
  wire [7:0] dfi_cs;
  wire [3:0] dfi_reset_n;
  wire [3:0] dfi_wck_en;
  wire [7:0] dfi_wck_toggle;
  wire [3:0] dfi_init_start;
  wire [3:0] phy_dly_load;
  wire [3:0] phy_probe_req;
  wire       ring_out_valid;
  wire       fsw_ack;
  wire       fsw_clk_req;

  // Hold the inputs idle, with the PHY ready as after its own reset
  swale_dmc dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (32'h0),
    .scan_out          (),
    .req_valid         (4'h0),
    .req_desc          (256'h0),
    .req_ready         (req_ready),
    .tag_valid         (tag_valid),
    .tag_id            (),
    .tag_error         (),
    .dfi_address       (),
    .dfi_cs            (dfi_cs),
    .dfi_reset_n       (dfi_reset_n),
    .dfi_wck_en        (dfi_wck_en),
    .dfi_wck_toggle    (dfi_wck_toggle),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (4'hf),
    .dfi_frequency     (),
    .dfi_freq_fsp      (),
    .phy_dly_load      (phy_dly_load),
    .phy_dly_select    (),
    .phy_dly_code      (),
    .phy_probe_req     (phy_probe_req),
    .phy_probe_done    (4'h0),
    .phy_probe_pass    (8'h0),
    .ring_in_valid     (1'b0),
    .ring_in_data      (48'h0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (),
    .fsw_req           (1'b0),
    .fsw_point         (3'h0),
    .fsw_ack           (fsw_ack),
    .fsw_error         (),
    .fsw_clk_req       (fsw_clk_req),
    .fsw_clk_ack       (1'b0)
  );

  string names [PORTS] = '{"req_ready", "tag_valid", "dfi_cs", "dfi_reset_n", "dfi_wck_en", "dfi_wck_toggle",
                           "dfi_init_start", "phy_dly_load", "phy_probe_req", "ring_out_valid", "fsw_ack",
                           "fsw_clk_req"};
  int unknown [PORTS];
  int first_unknown [PORTS];

  function automatic logic [7:0] port_value(int index);
    case (index)
      0: return {4'h0, req_ready};
      1: return {4'h0, tag_valid};
      2: return dfi_cs;
      3: return {4'h0, dfi_reset_n};
      4: return {4'h0, dfi_wck_en};
      5: return dfi_wck_toggle;
      6: return {4'h0, dfi_init_start};
      7: return {4'h0, phy_dly_load};
      8: return {4'h0, phy_probe_req};
      9: return {7'h0, ring_out_valid};
      10: return {7'h0, fsw_ack};
      default: return {7'h0, fsw_clk_req};
    endcase
  endfunction

  // Look at every control output on each falling core_clk edge
  task automatic sample(int cycle);
    for (int index = 0; index < PORTS; index++) begin
      if ($isunknown(port_value(index))) begin
        if (unknown[index] == 0) first_unknown[index] = cycle;
        unknown[index]++;
      end
    end
  endtask

  initial begin
    automatic int checked = 0;
    automatic int failures = 0;
    for (int index = 0; index < PORTS; index++) unknown[index] = 0;

    // Hold both resets with the clocks running
    // A reset acts within four cycles of its clock, so the outputs are
    // judged from 32 core_clk cycles (8 ring_clk cycles) into the reset.
    $display("holding core_rst_n and ring_rst_n low for %0d core_clk cycles", RESET_CYCLES);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= SETTLE_CYCLES) begin
        sample(cycle);
        checked++;
      end
    end

    // Release both resets and run idle
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("released both resets, running %0d idle cycles", IDLE_CYCLES);
    for (int cycle = RESET_CYCLES; cycle < RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      sample(cycle);
      checked++;
    end

    for (int index = 0; index < PORTS; index++) begin
      if (unknown[index]) begin
        $display("FAIL: %s unknown in %0d of %0d cycles, first in cycle %0d (reset released in cycle %0d)",
                 names[index], unknown[index], checked, first_unknown[index], RESET_CYCLES);
        failures++;
      end else begin
        $display("%s known in all %0d cycles", names[index], checked);
      end
    end
    if (failures) begin
      $display("four-state reset check: FAIL, %0d of %0d control outputs unknown after reset", failures, PORTS);
      $fatal(1);
    end
    $display("four-state reset check: PASS, all %0d control outputs known from cycle %0d of the reset to %0d cycles after its release",
             PORTS, SETTLE_CYCLES, IDLE_CYCLES);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2 * (RESET_CYCLES + IDLE_CYCLES) * 1.25ns);
    $display("four-state reset check: FAIL, the run did not finish");
    $fatal(1);
  end

endmodule
