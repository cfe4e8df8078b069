// Per-bank refresh

module dmc_refresh (
  input  logic        clk,
  input  logic        rst,

  // settings; refresh runs only on an enabled channel whose DRAM is out of reset
  input  logic        refresh_enable,
  input  logic        dram_ready,
  input  logic [12:0] refresh_interval,
  input  logic [3:0]  refresh_pull_in,
  input  logic [6:0]  row_cycle,
  input  logic        swapped,

  // channel state
  input  logic        allowed,
  input  logic        hold,
  input  logic        flush,
  input  logic        queue_empty,
  input  logic [15:0] bank_queued,
  input  logic [15:0] bank_open,
  input  logic [15:0] bank_rank,
  input  logic [15:0] bank_busy,
  input  logic [15:0] bank_act_ok,
  input  logic [15:0] bank_pre_ok,
  input  logic [1:0]  chan_ref_ok,
  input  logic [1:0]  chan_pre_ok,

  // command to the picker, registered
  output logic        request,
  output logic        request_pre,
  output logic        request_ref,
  output logic        request_rank,
  output logic [3:0]  request_bank,
  input  logic        grant,

  output logic [15:0] refresh_block,
  output logic        flush_done,
  output logic        busy
);

  logic [12:0]       interval_count;
  logic              tick;
  logic signed [5:0] due [2];
  logic signed [6:0] due_next [2];
  logic [1:0]        sent;
  logic [3:0]        pair;
  logic [1:0]        done;
  logic              committed;
  logic              flushing;
  logic              running;
  logic [1:0]        want;
  logic [1:0]        urgent;

  assign running = refresh_enable && dram_ready && (refresh_interval != '0);

  // count the interval, restarted with the new interval after a timing swap
  assign tick = running && !swapped && (interval_count <= 13'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_count <= '0;
    end else if (!running || swapped || tick) begin
      interval_count <= refresh_interval;
    end else begin
      interval_count <= interval_count - 13'd1;
    end
  end

  // Owe nothing before the swap that ends the start sequence. The DRAM holds
  // no data yet, and the start holds refresh through the mode-register
  // writes and a handshake that only the PHY wait limit bounds, which can
  // span more than eight intervals at a slow set point.
  logic fresh;

  always_ff @(posedge clk) begin
    if (rst || !dram_ready) begin
      fresh <= 1'b1;
    end else if (!hold || swapped) begin
      fresh <= 1'b0;
    end
  end

  // count due refreshes per rank; the interval cut short by a swap counts as owed
  assign sent[0] = grant && request_ref && !request_rank;
  assign sent[1] = grant && request_ref && request_rank;

  for (genvar r = 0; r < 2; r++) begin : g_due
    assign due_next[r] = 7'(due[r]) + 7'(tick) + 7'(running && swapped) - 7'(sent[r]);

    always_ff @(posedge clk) begin
      if (rst || !running || (fresh && !swapped)) begin
        due[r] <= '0;
      end else if (due_next[r] > 7'sd31) begin
        due[r] <= 6'sd31;
      end else begin
        due[r] <= 6'(due_next[r]);
      end
    end
  end

  // Refresh the ranks in pairs, rank 0 bank p with rank 1 bank p+8, so that
  // each rank walks its sixteen banks in a fixed order. Both ranks share one
  // bank machine per bank, and its tRFCpb can exceed tREFIpb. A pair ends
  // only when both ranks have refreshed, so the two refreshes of a bank
  // machine stay eight pairs apart and neither rank can hold the other back.
  logic [3:0] bank_of [2];
  logic [1:0] pending;
  logic       pair_end;

  assign bank_of[0] = pair;
  assign bank_of[1] = pair ^ 4'd8;
  assign pair_end   = (sent[0] && done[1]) || (sent[1] && done[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
      done <= '0;
    end else if (pair_end) begin
      pair <= pair + 4'd1;
      done <= '0;
    end else begin
      done <= done | sent;
    end
  end

  // Flush for a frequency switch: send every postponed refresh and pull in
  // more, once the queue has drained. The flush is done once the pull-in is
  // reached, and refresh keeps to it until the hold, which waits for the
  // other channels' flushes. A refresh that falls due under the hold is owed
  // until the hold ends.
  logic signed [5:0] floor;

  assign floor = flushing ? -6'(refresh_pull_in) : 6'sd0;

  always_ff @(posedge clk) begin
    if (rst || !flush) begin
      flushing   <= 1'b0;
      flush_done <= 1'b0;
    end else if (!flushing && queue_empty) begin
      flushing <= 1'b1;
    end else if (flushing && !committed && !(|want)) begin
      flush_done <= 1'b1;
    end
  end

  // Start a pair while a refresh is due and neither of its banks has a
  // queued entry, and postpone it while one has, until a rank owes eight.
  // Both ranks of a postponed pair then owe eight and must refresh within one
  // interval. Such a pair starts tRC early and holds its refreshes until the
  // eighth falls due, so that a row opened just before its banks are blocked
  // has closed by then.
  logic [1:0] forced;
  logic       lead;
  logic       queued;
  logic       start;
  logic       early;

  assign lead = (interval_count >= 13'd2) && (interval_count <= 13'(row_cycle) + 13'd3);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      want[r]   = running && (due_next[r] > 7'(floor));
      forced[r] = want[r] && (due_next[r] >= 7'sd8);
      urgent[r] = forced[r] || (want[r] && (due_next[r] == 7'sd7) && lead);
    end
  end

  assign queued = (bank_queued[bank_of[0]] && !done[0]) || (bank_queued[bank_of[1]] && !done[1]);

  // A committed pair still completes under the hold; only new ones wait.
  assign start = !committed && allowed && !hold && (|want)
              && ((|urgent) || queue_empty || flushing || !queued);

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      committed <= 1'b0;
      early     <= 1'b0;
    end else if (start) begin
      committed <= 1'b1;
      early     <= !(|forced) && queued && !queue_empty && !flushing;
    end else begin
      if (pair_end) begin
        committed <= 1'b0;
      end
      if (|forced) begin
        early <= 1'b0;
      end
    end
  end

  // close the pair's banks, then refresh them, precharges first
  logic [1:0] to_close;
  logic [1:0] ready;
  logic       pick;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic pre_ready;
      logic ref_ready;
      pending[r]  = committed && !done[r];
      to_close[r] = bank_open[bank_of[r]];
      pre_ready   = to_close[r] && !bank_busy[bank_of[r]] && bank_pre_ok[bank_of[r]]
                 && chan_pre_ok[bank_rank[bank_of[r]]];
      ref_ready   = !to_close[r] && bank_act_ok[bank_of[r]] && chan_ref_ok[r] && !early;
      ready[r]    = pending[r] && (pre_ready || ref_ready);
    end
  end

  assign pick = ready[1] && (!ready[0] || (to_close[1] && !to_close[0]));

  // The slot after a grant cannot take a special command. Keep the request
  // up through it while the other bank has a command ready, so that no entry
  // takes the slot and renews that command's rank timers.
  logic picked;

  always_ff @(posedge clk) begin
    if (rst) begin
      request      <= 1'b0;
      request_pre  <= 1'b0;
      request_ref  <= 1'b0;
      request_rank <= 1'b0;
      request_bank <= '0;
      picked       <= 1'b0;
    end else begin
      request      <= running && allowed && (grant ? ready[!picked] : (|ready));
      request_pre  <= to_close[pick];
      request_ref  <= !to_close[pick];
      request_rank <= to_close[pick] ? bank_rank[bank_of[pick]] : pick;
      request_bank <= bank_of[pick];
      picked       <= pick;
    end
  end

  always_comb begin
    refresh_block = '0;
    refresh_block[bank_of[0]] = pending[0];
    refresh_block[bank_of[1]] = pending[1];
  end

  assign busy = committed;

endmodule
