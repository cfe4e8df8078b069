// Per-bank refresh

module dmc_refresh (
  input  logic        clk,
  input  logic        rst,

  // settings; refresh runs only on an enabled channel whose DRAM is out of reset
  input  logic        refresh_enable,
  input  logic        dram_ready,
  input  logic [12:0] refresh_interval,
  input  logic [3:0]  refresh_pull_in,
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
  logic [3:0]        next_bank [2];
  logic [1:0]        sent;
  logic              committed;
  logic              target_rank;
  logic [3:0]        target_bank;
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

  // count due refreshes per rank; the interval cut short by a swap counts as owed
  assign sent[0] = grant && request_ref && !request_rank;
  assign sent[1] = grant && request_ref && request_rank;

  for (genvar r = 0; r < 2; r++) begin : g_due
    logic signed [6:0] due_sum;

    assign due_sum = 7'(due[r]) + 7'(tick) + 7'(running && swapped) - 7'(sent[r]);

    always_ff @(posedge clk) begin
      if (rst || !running) begin
        due[r] <= '0;
      end else if (due_sum > 7'sd31) begin
        due[r] <= 6'sd31;
      end else begin
        due[r] <= 6'(due_sum);
      end
    end
  end

  // Refresh the banks of a rank in a fixed order, so that each bank is
  // refreshed once in every sixteen intervals whatever the traffic. Rank 1
  // starts half a turn after rank 0, because both ranks share one bank machine
  // per bank and its tRFCpb can exceed tREFIpb. Ranks that refreshed the same
  // bank in turn would each wait out the other's tRFCpb.
  for (genvar r = 0; r < 2; r++) begin : g_order
    always_ff @(posedge clk) begin
      if (rst) begin
        next_bank[r] <= 4'(8 * r);
      end else if (sent[r]) begin
        next_bank[r] <= next_bank[r] + 4'd1;
      end
    end
  end

  // Flush for a frequency switch: send every postponed refresh and pull in
  // more, once the queue has drained. A refresh that falls due afterwards is
  // owed until the hold ends.
  logic signed [5:0] floor;

  assign floor = flushing ? -6'(refresh_pull_in) : 6'sd0;

  always_ff @(posedge clk) begin
    if (rst || !flush) begin
      flushing   <= 1'b0;
      flush_done <= 1'b0;
    end else if (!flushing && !flush_done && queue_empty) begin
      flushing <= 1'b1;
    end else if (flushing && !committed && !(|want)) begin
      flushing   <= 1'b0;
      flush_done <= 1'b1;
    end
  end

  // Send a due refresh while its bank has no queued entry, and postpone it
  // while requests wait there, until the postponement limit nears.
  logic [1:0] ready;
  logic [1:0] start_rank;
  logic       rank_choice;
  logic       start;

  // Commit a refresh that is not yet urgent only once its rank and bank
  // timers allow it. The unit holds one target at a time, and a target left
  // waiting on tPBR2PBR or on tRFCpb of the bank machine that both ranks share
  // would keep the other rank from refreshing in the meantime.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      want[r]       = running && (due[r] > floor);
      urgent[r]     = want[r] && (due[r] >= 6'sd8);
      ready[r]      = chan_ref_ok[r] && (bank_open[next_bank[r]] || bank_act_ok[next_bank[r]]);
      start_rank[r] = want[r] && (urgent[r]
                   || (ready[r] && (queue_empty || flushing || !bank_queued[next_bank[r]])));
    end
  end

  // prefer the urgent rank, then the ready one
  assign rank_choice = start_rank[1] && (!start_rank[0] || (urgent[1] && !urgent[0])
                    || ((urgent[1] == urgent[0]) && ready[1] && !ready[0]));

  // A committed refresh still completes under the hold; only new ones wait.
  assign start       = !committed && allowed && !hold && start_rank[rank_choice];

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      committed   <= 1'b0;
      target_rank <= 1'b0;
      target_bank <= '0;
    end else if (start) begin
      committed   <= 1'b1;
      target_rank <= rank_choice;
      target_bank <= next_bank[rank_choice];
    end else if (grant && request_ref) begin
      committed <= 1'b0;
    end
  end

  // close the target bank first if it is open in either rank
  logic target_open;
  logic target_rank_open;
  logic pre_ready;
  logic ref_ready;

  assign target_open      = bank_open[target_bank];
  assign target_rank_open = bank_rank[target_bank];
  assign pre_ready        = target_open && !bank_busy[target_bank] && bank_pre_ok[target_bank] && chan_pre_ok[target_rank_open];
  assign ref_ready        = !target_open && bank_act_ok[target_bank] && chan_ref_ok[target_rank];

  always_ff @(posedge clk) begin
    if (rst) begin
      request      <= 1'b0;
      request_pre  <= 1'b0;
      request_ref  <= 1'b0;
      request_rank <= 1'b0;
      request_bank <= '0;
    end else begin
      request      <= committed && allowed && !grant && (pre_ready || ref_ready);
      request_pre  <= target_open;
      request_ref  <= !target_open;
      request_rank <= target_open ? target_rank_open : target_rank;
      request_bank <= target_bank;
    end
  end

  always_comb begin
    refresh_block = '0;
    refresh_block[target_bank] = committed;
  end

  assign busy = committed;

endmodule
