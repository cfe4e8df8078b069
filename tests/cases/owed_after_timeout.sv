// Refresh one interval late after a recovery from a time-out

`timescale 1ns/1ps

module owed_after_timeout;
  import swale_model_pkg::*;
  import dram_protocol_pkg::*;

  localparam int PERIOD_PS = 1250;
  localparam int TIMEOUT   = 120;
  localparam int RECOVERY  = 250;

  DramChecker protocol;
  SetPoint    point;
  longint     stream [$];
  int         early;
  int         interval;

  // one command word per cycle: {cycle, chip selects, address}
  function automatic void put(int cycle, logic [1:0] cs, logic [13:0] a);
    stream.push_back((longint'(cycle) << 16) | (longint'(cs) << 14) | a);
  endfunction

  initial begin
    cmd_t c;
    int late_at;

    // +legal sends the two refreshes 20 cycles sooner, which must pass
    early = $test$plusargs("legal") ? 20 : 0;

    point = new(0, PERIOD_PS, 1);
    point.ps[T_REFIPB] = 100 * PERIOD_PS;
    interval = point.cyc(T_REFIPB);
    protocol = new(0);
    protocol.pts[0] = point;
    protocol.set_point(0);
    protocol.enable_refresh(1);

    // Nothing is refreshed before the recovery, so the reload's swap leaves
    // 3 owed. The ninth falls due 6 intervals later, where the old count,
    // one short, reaches only 8.
    late_at = RECOVERY + 6 * interval + 10 - early;
    put(late_at, 2'b01, 14'h000c);
    put(late_at + 1, 2'b10, 14'(2 << 7) | 14'h000c);

    // feed every cycle, idle ones with the chip selects low
    for (int s = 0; s < RECOVERY + 6 * interval + 40; s++) begin
      logic [1:0] cs;
      logic [13:0] a;

      // the handshake runs out and leaves the channel silent
      if (s == TIMEOUT) protocol.silent = 1;

      // the recovery takes the timings of the point in use and starts its switch
      if (s == RECOVERY) begin
        protocol.set_point(0);
        protocol.switch_begin(1);
        $display("cycle %0d: recovery, %0d refreshes owed on rank 0 and %0d on rank 1", s, protocol.owed(0),
                 protocol.owed(1));
      end

      cs = 2'b00;
      a = '0;
      if (stream.size() > 0 && int'(stream[0] >> 16) == s) begin
        cs = 2'(stream[0] >> 14);
        a = 14'(stream.pop_front());
      end
      protocol.tick(s);
      protocol.sample(s, longint'(s) * PERIOD_PS, cs, a, 1'b0, c);
    end

    Report::summary();
    $display("%0d misses, %0d expected, at most %0d refreshes owed on rank 0", miss_count(), early ? 0 : 2,
             protocol.max_owed[0]);
    if (miss_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses in the stream after the recovery", miss_count());
    end
    $finish;
  end

endmodule
