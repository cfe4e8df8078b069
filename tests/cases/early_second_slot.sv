// Commands one cycle early after ACT-2 and MRW-2

`timescale 1ns/1ps

module early_second_slot;
  import swale_model_pkg::*;
  import dram_protocol_pkg::*;

  localparam int PERIOD_PS = 1250;

  DramChecker protocol;
  SetPoint    point;
  longint     stream [$];
  int         late;

  // one command word per cycle: {cycle, chip selects, address}
  function automatic void put(int cycle, logic [13:0] a);
    stream.push_back((longint'(cycle) << 16) | a);
  endfunction

  initial begin
    cmd_t c;
    int seq [$];
    int rcd;
    int mrw_gap;

    // +legal moves both late commands to their first legal cycle, which must pass
    late = $test$plusargs("legal") ? 1 : 0;

    point = new(0, PERIOD_PS, 1);
    point.ps[T_RCD] = 18000;
    point.ps[T_RAS] = 42000;
    point.ps[T_RTP] = 7500;
    point.ps[T_MRW] = 10000;
    point.ps[T_MRD] = 14000;
    point.ps[T_CCD_S] = 2 * PERIOD_PS;
    point.ps[T_CCD_L] = 4 * PERIOD_PS;
    rcd = point.cyc(T_RCD);
    mrw_gap = point.cyc(T_MRW);
    protocol = new(0);
    protocol.pts[0] = point;
    protocol.set_point(0);

    // ACT to bank 0 row 5, then RD tRCD counted from ACT-1 instead of ACT-2
    put(10, 14'h0002);
    put(11, 14'(5 << 3) | 14'h0006);
    put(11 + rcd - 1 + late, 14'h0001);

    // close the bank, then two MRW with tMRW counted from MRW-1 instead of MRW-2
    put(100, 14'h0004);
    put(200, 14'(1 << 5) | 14'h0010);
    put(201, 14'(8'h12 << 5) | 14'h0014);
    put(201 + mrw_gap - 1 + late, 14'(2 << 5) | 14'h0010);
    put(202 + mrw_gap - 1 + late, 14'(8'h34 << 5) | 14'h0014);
    seq.push_back((1 << 8) | 8'h12);
    seq.push_back((2 << 8) | 8'h34);
    protocol.mr_expect_set(0, seq);

    // feed every cycle, idle ones with the chip selects low
    for (int s = 0; s < 260; s++) begin
      logic [1:0] cs;
      logic [13:0] a;
      cs = 2'b00;
      a = '0;
      if (stream.size() > 0 && int'(stream[0] >> 16) == s) begin
        cs = 2'b01;
        a = 14'(stream.pop_front());
      end
      protocol.sample(s, longint'(s) * PERIOD_PS, cs, a, 1'b0, c);
    end
    protocol.mr_finish("early command stream");

    Report::summary();
    $display("%0d misses, %0d expected", miss_count(), late ? 0 : 2);
    if (miss_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses in the early command stream", miss_count());
    end
    $finish;
  end

endmodule
