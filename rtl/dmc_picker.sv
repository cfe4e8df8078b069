// Command picker

module dmc_picker #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                               clk,
  input  logic                               rst,

  // entry state
  input  logic [QUEUE_DEPTH-1:0]             entry_valid,
  input  logic [QUEUE_DEPTH-1:0]             entry_rank,
  input  logic [4*QUEUE_DEPTH-1:0]           entry_bank,
  input  logic [QUEUE_DEPTH-1:0]             entry_write,
  input  logic [QUEUE_DEPTH-1:0]             entry_bl32,
  input  logic [QUEUE_DEPTH-1:0]             entry_auto_precharge,
  input  logic [2*QUEUE_DEPTH-1:0]           entry_priority,
  input  logic [QUEUE_DEPTH-1:0]             entry_row_match,
  input  logic [QUEUE_DEPTH-1:0]             entry_blocked,
  input  logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] older,

  // bank machines
  input  logic [15:0]                        bank_open,
  input  logic [15:0]                        bank_rank,
  input  logic [15:0]                        bank_busy,
  input  logic [15:0]                        bank_act_ok,
  input  logic [15:0]                        bank_pre_ok,
  input  logic [15:0]                        bank_cas_ok,

  // channel timers and refresh
  input  logic [15:0]                        chan_cas_ok,
  input  logic [1:0]                         chan_act_ok,
  input  logic [1:0]                         chan_pre_ok,
  input  logic [15:0]                        refresh_block,
  input  logic [11:0]                        cfg_age_limit,

  // refresh and sequencer command, registered by its source
  input  logic                               special_request,
  input  logic                               special_pre,
  input  logic                               special_ref,
  input  logic                               special_preab,
  input  logic                               special_mrw,
  input  logic                               special_rank,
  input  logic [3:0]                         special_bank,
  output logic                               special_grant,

  // grant of this cycle
  output logic [QUEUE_DEPTH-1:0]             grant,
  output logic                               grant_cas,
  output logic                               grant_act,
  output logic                               grant_pre,
  output logic                               grant_ref,
  output logic                               grant_preab,
  output logic                               grant_mrw,
  output logic                               grant_rank,
  output logic [1:0]                         grant_bank_group,
  output logic [15:0]                        grant_bank_select,
  output logic                               grant_write,
  output logic                               grant_bl32,
  output logic                               grant_auto_precharge,

  // registered grant
  output logic [QUEUE_DEPTH-1:0]             granted,
  output logic                               granted_valid,
  output logic                               granted_cas,
  output logic                               granted_act,
  output logic                               granted_pre,
  output logic                               granted_ref,
  output logic                               granted_preab,
  output logic                               granted_mrw,
  output logic                               granted_rank,
  output logic [3:0]                         granted_bank,
  output logic                               granted_write,
  output logic                               granted_bl32,
  output logic                               granted_auto_precharge
);

  localparam int D = QUEUE_DEPTH;

  // age limit state, from flops
  logic [D-1:0] oldest;
  logic [D-1:0] oldest_q;
  logic         age_on;
  logic         age_write;
  logic         age_rank;
  logic [3:0]   age_bank;

  // registered flags
  logic [D-1:0] ready_q;
  logic [D-1:0] cas_q;
  logic [D-1:0] act_q;
  logic [D-1:0] rank_q;

  // per-bank command legality, shared by all entries of the bank
  logic [15:0] bank_cas;
  logic [15:0] bank_pre;
  logic [15:0] bank_act;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_cas[b] = bank_open[b] && !bank_busy[b] && bank_cas_ok[b] && !refresh_block[b];
      bank_pre[b] = bank_open[b] && !bank_busy[b] && bank_pre_ok[b] && chan_pre_ok[bank_rank[b]] && !refresh_block[b];
      bank_act[b] = !bank_open[b] && bank_act_ok[b] && !refresh_block[b];
    end
  end

  // Ready flags for the next cycle's grant. Past the age limit the oldest
  // entry holds every command of the other entries to its bank address, on
  // both ranks, row hit or row miss alike. Otherwise another entry's PREpb
  // can close its row while it waits for tRCD, and with tRCD above tRAS the
  // two would reopen the bank in turn without end. Column commands in the
  // other direction or to the other rank are held as well, since each one
  // restarts a turnaround or rank-to-rank gap that the oldest entry waits for.
  logic [D-1:0] ready_next;
  logic [D-1:0] cas_next;
  logic [D-1:0] act_next;
  logic [D-1:0] rank_next;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      logic [3:0] bank;
      logic       open;
      logic       hit;
      logic       age_block;
      logic       age_hold;
      logic       cas_legal;
      logic       pre_legal;
      logic       act_legal;

      bank      = entry_bank[4*i +: 4];
      open      = bank_open[bank];
      hit       = open && (bank_rank[bank] == entry_rank[i]) && entry_row_match[i];
      age_block = age_on && ((entry_write[i] != age_write) || (entry_rank[i] != age_rank));
      age_hold  = age_on && (bank == age_bank) && !oldest_q[i];
      cas_legal = hit && bank_cas[bank] && chan_cas_ok[{entry_write[i], entry_rank[i], bank[3:2]}] && !age_block;
      pre_legal = !hit && bank_pre[bank];
      act_legal = bank_act[bank] && chan_act_ok[entry_rank[i]];

      ready_next[i] = entry_valid[i] && !entry_blocked[i] && !age_hold && (cas_legal || pre_legal || act_legal);
      cas_next[i]   = hit;
      act_next[i]   = !open;
      rank_next[i]  = (open && !hit) ? bank_rank[bank] : entry_rank[i];
    end
  end

  // Flags computed in this cycle do not yet see this cycle's grant, so every
  // entry whose bank or column timing the grant changes is masked as its flag
  // is registered. The slot after an activate or a mode-register write holds
  // its second half, and a special command waits for a slot that follows no
  // grant, so both mask every entry.
  logic [D-1:0] mask;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      mask[i] = special_grant || grant_act || grant_bank_select[entry_bank[4*i +: 4]] || (grant_cas && cas_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
      cas_q   <= '0;
      act_q   <= '0;
      rank_q  <= '0;
    end else begin
      ready_q <= ready_next & ~mask;
      cas_q   <= cas_next;
      act_q   <= act_next;
      rank_q  <= rank_next;
    end
  end

  // find the oldest entry for the age limit
  logic [1:0]  oldest_priority;
  logic        oldest_write;
  logic        oldest_rank;
  logic [3:0]  oldest_bank;
  logic [12:0] limit;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      logic any_older;
      any_older = 1'b0;
      for (int j = 0; j < D; j++) begin
        any_older = any_older || (entry_valid[j] && older[j*D+i]);
      end
      oldest[i] = entry_valid[i] && !any_older;
    end
  end

  always_comb begin
    oldest_priority = '0;
    oldest_write    = 1'b0;
    oldest_rank     = 1'b0;
    oldest_bank     = '0;
    for (int i = 0; i < D; i++) begin
      oldest_priority = oldest_priority | (entry_priority[2*i +: 2] & {2{oldest_q[i]}});
      oldest_write    = oldest_write | (entry_write[i] && oldest_q[i]);
      oldest_rank     = oldest_rank | (entry_rank[i] && oldest_q[i]);
      oldest_bank     = oldest_bank | (entry_bank[4*i +: 4] & {4{oldest_q[i]}});
    end
  end

  assign limit = {1'b0, cfg_age_limit} >> oldest_priority;

  // Count the oldest entry's wait from the cycle it became the oldest. A
  // change of the oldest entry clears the count, and the limit stays passed
  // until the next change, so the count saturates rather than wraps.
  logic [12:0] wait_cycles;
  logic [12:0] limit_q;
  logic        settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_q  <= '0;
      wait_cycles <= '0;
      limit_q   <= '0;
      settled   <= 1'b0;
      age_on    <= 1'b0;
      age_write <= 1'b0;
      age_rank  <= 1'b0;
      age_bank  <= '0;
    end else begin
      oldest_q  <= oldest;
      wait_cycles <= (oldest != oldest_q) ? 13'd0 : wait_cycles + 13'(wait_cycles != '1);
      limit_q   <= limit;
      settled   <= (oldest == oldest_q);
      age_on    <= (oldest == oldest_q) && (|oldest_q) && (age_on || (settled && (wait_cycles > limit_q)));
      age_write <= oldest_write;
      age_rank  <= oldest_rank;
      age_bank  <= oldest_bank;
    end
  end

  // Grant loop: the oldest ready row hit, or else the oldest ready entry
  logic [D-1:0] candidate;
  logic [D-1:0] hit_candidate;
  logic [D-1:0] older_hit;
  logic [D-1:0] older_any;
  logic [D-1:0] win;
  logic         any_hit;

  assign candidate     = ready_q;
  assign hit_candidate = candidate & cas_q;
  assign any_hit       = |hit_candidate;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      logic hit_before;
      logic any_before;
      hit_before = 1'b0;
      any_before = 1'b0;
      for (int j = 0; j < D; j++) begin
        hit_before = hit_before || (hit_candidate[j] && older[j*D+i]);
        any_before = any_before || (candidate[j] && older[j*D+i]);
      end
      older_hit[i] = hit_before;
      older_any[i] = any_before;
    end
  end

  // a ready special command takes the slot; its request comes from a flop, so it gates the winner late
  assign win           = (any_hit ? (hit_candidate & ~older_hit) : (candidate & ~older_any)) & {D{!special_request}};
  assign special_grant = special_request && !granted_valid;
  assign grant         = win;

  // select the fields of the granted command
  logic [3:0] grant_bank;

  always_comb begin
    grant_cas            = 1'b0;
    grant_act            = 1'b0;
    grant_pre            = 1'b0;
    grant_rank           = 1'b0;
    grant_bank           = '0;
    grant_write          = 1'b0;
    grant_bl32           = 1'b0;
    grant_auto_precharge = 1'b0;
    for (int i = 0; i < D; i++) begin
      grant_cas            = grant_cas || (win[i] && cas_q[i]);
      grant_act            = grant_act || (win[i] && act_q[i]);
      grant_pre            = grant_pre || (win[i] && !cas_q[i] && !act_q[i]);
      grant_rank           = grant_rank || (win[i] && rank_q[i]);
      grant_bank           = grant_bank | (entry_bank[4*i +: 4] & {4{win[i]}});
      grant_write          = grant_write || (win[i] && entry_write[i]);
      grant_bl32           = grant_bl32 || (win[i] && entry_bl32[i]);
      grant_auto_precharge = grant_auto_precharge || (win[i] && cas_q[i] && entry_auto_precharge[i]);
    end
    if (special_grant) begin
      grant_pre  = special_pre;
      grant_rank = special_rank;
      grant_bank = special_bank;
    end
  end

  // decode the granted bank straight from the winner, for the bank machines
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic any;
      any = special_grant && (special_bank == 4'(b));
      for (int i = 0; i < D; i++) begin
        any = any || (win[i] && (entry_bank[4*i +: 4] == 4'(b)));
      end
      grant_bank_select[b] = any;
    end
  end

  assign grant_bank_group = grant_bank[3:2];
  assign grant_ref        = special_grant && special_ref;
  assign grant_preab      = special_grant && special_preab;
  assign grant_mrw        = special_grant && special_mrw;

  // register the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      granted                <= '0;
      granted_valid          <= 1'b0;
      granted_cas            <= 1'b0;
      granted_act            <= 1'b0;
      granted_pre            <= 1'b0;
      granted_ref            <= 1'b0;
      granted_preab          <= 1'b0;
      granted_mrw            <= 1'b0;
      granted_rank           <= 1'b0;
      granted_bank           <= '0;
      granted_write          <= 1'b0;
      granted_bl32           <= 1'b0;
      granted_auto_precharge <= 1'b0;
    end else begin
      granted                <= win;
      granted_valid          <= (|win) || special_grant;
      granted_cas            <= grant_cas;
      granted_act            <= grant_act;
      granted_pre            <= grant_pre;
      granted_ref            <= grant_ref;
      granted_preab          <= grant_preab;
      granted_mrw            <= grant_mrw;
      granted_rank           <= grant_rank;
      granted_bank           <= grant_bank;
      granted_write          <= grant_write;
      granted_bl32           <= grant_bl32;
      granted_auto_precharge <= grant_auto_precharge;
    end
  end

endmodule
