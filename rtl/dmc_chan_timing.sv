// Channel timers and timing registers

module dmc_chan_timing (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // shadow timing words and swap strobe
  input  logic        tt_write,
  input  logic [2:0]  tt_index,
  input  logic [26:0] tt_data,
  input  logic        tt_swap,

  // command granted in this cycle
  input  logic        grant_cas,
  input  logic        grant_act,
  input  logic        grant_ref,
  input  logic        grant_mrw,
  input  logic        grant_rank,
  input  logic [1:0]  grant_bank_group,
  input  logic        grant_write,
  input  logic        grant_bl32,

  // legality per command target, all from flops
  output logic [15:0] cas_ok,
  output logic [1:0]  act_ok,
  output logic [1:0]  pre_ok,
  output logic [1:0]  ref_ok,
  output logic [1:0]  mrw_ok,
  output logic        idle,

  // bank timer load values
  output logic [6:0]  load_rcd,
  output logic [6:0]  load_rc,
  output logic [6:0]  load_ras,
  output logic [6:0]  load_rtp,
  output logic [6:0]  load_wr,
  output logic [8:0]  load_rp,
  output logic [8:0]  load_rp_auto,
  output logic [8:0]  load_rpab,
  output logic [8:0]  load_rfc,

  // refresh and training settings
  output logic        swapped,
  output logic [12:0] refresh_interval,
  output logic [3:0]  refresh_pull_in,
  output logic [14:0] phy_wait
);

  // shadow fields, by timing-table word
  logic [6:0]  shadow_rcd;
  logic [6:0]  shadow_rp;
  logic [6:0]  shadow_rpab;
  logic [5:0]  shadow_ras;
  logic [6:0]  shadow_rc;
  logic [5:0]  shadow_wr;
  logic [4:0]  shadow_rtp;
  logic [3:0]  shadow_rrd;
  logic [4:0]  shadow_faw;
  logic [3:0]  shadow_ccd_s;
  logic [3:0]  shadow_ccd_l;
  logic [4:0]  shadow_wtr_s;
  logic [5:0]  shadow_wtr_l;
  logic [5:0]  shadow_rtw;
  logic [3:0]  shadow_rrd_rank;
  logic [3:0]  shadow_wwd_rank;
  logic [4:0]  shadow_mrw;
  logic [5:0]  shadow_mrd;
  logic [8:0]  shadow_rfc;
  logic [12:0] shadow_refi;
  logic [3:0]  shadow_pull_in;
  logic [6:0]  shadow_pbr;
  logic [14:0] shadow_phy_wait;

  logic [5:0]  word_write;
  logic [5:0]  word_clk;
  logic        active_clk;

  // write the shadow words, each behind its own clock gate
  always_comb begin
    for (int w = 0; w < 6; w++) begin
      word_write[w] = tt_write && (tt_index == 3'(w));
    end
  end

  for (genvar w = 0; w < 6; w++) begin : g_word_gate
    dmc_icg u_gate (
      .clk         (clk),
      .enable      (word_write[w]),
      .test_enable (test_mode),
      .gated_clk   (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    shadow_rcd  <= tt_data[6:0];
    shadow_rp   <= tt_data[13:7];
    shadow_rpab <= tt_data[20:14];
    shadow_ras  <= tt_data[26:21];
  end

  always_ff @(posedge word_clk[1]) begin
    shadow_rc  <= tt_data[6:0];
    shadow_wr  <= tt_data[12:7];
    shadow_rtp <= tt_data[17:13];
    shadow_rrd <= tt_data[21:18];
    shadow_faw <= tt_data[26:22];
  end

  always_ff @(posedge word_clk[2]) begin
    shadow_ccd_s <= tt_data[3:0];
    shadow_ccd_l <= tt_data[7:4];
    shadow_wtr_s <= tt_data[12:8];
    shadow_wtr_l <= tt_data[18:13];
    shadow_rtw   <= tt_data[24:19];
  end

  always_ff @(posedge word_clk[3]) begin
    shadow_rrd_rank <= tt_data[3:0];
    shadow_wwd_rank <= tt_data[7:4];
    shadow_mrw      <= tt_data[12:8];
    shadow_mrd      <= tt_data[18:13];
  end

  always_ff @(posedge word_clk[4]) begin
    shadow_rfc     <= tt_data[8:0];
    shadow_refi    <= tt_data[21:9];
    shadow_pull_in <= tt_data[25:22];
  end

  always_ff @(posedge word_clk[5]) begin
    shadow_pbr      <= tt_data[6:0];
    shadow_phy_wait <= tt_data[26:12];
  end

  // A counter loaded at the grant of cycle g with T-2 reads zero in the cycle
  // before g+T, which is when the ready flag for a grant in g+T is registered.
  // A constraint that starts at an activate or a mode-register write counts
  // from its second slot, so it loads T-1.
  function automatic logic [8:0] less_one(input logic [8:0] value);
    return (value == 9'd0) ? 9'd0 : value - 9'd1;
  endfunction

  function automatic logic [8:0] less_two(input logic [8:0] value);
    return (value < 9'd2) ? 9'd0 : value - 9'd2;
  endfunction

  // active load values; a BL32 column command adds tCCD_S to every gap
  logic [6:0]  ccd_s_short;
  logic [6:0]  ccd_s_long;
  logic [6:0]  ccd_l_short;
  logic [6:0]  ccd_l_long;
  logic [6:0]  wtr_s_short;
  logic [6:0]  wtr_s_long;
  logic [6:0]  wtr_l_short;
  logic [6:0]  wtr_l_long;
  logic [6:0]  rtw_short;
  logic [6:0]  rtw_long;
  logic [6:0]  rrd_rank_short;
  logic [6:0]  rrd_rank_long;
  logic [6:0]  wwd_rank_short;
  logic [6:0]  wwd_rank_long;
  logic [3:0]  rrd_act;
  logic [3:0]  rrd_ref;
  logic [4:0]  faw_act;
  logic [4:0]  faw_ref;
  logic [4:0]  mrw_load;
  logic [5:0]  mrd_load;
  logic [6:0]  pbr_load;
  logic [12:0] refi;
  logic [3:0]  pull_in;

  // Take the shadow copy at the swap strobe, into every timer at once. The
  // load values are derived from the shadow words ahead of the strobe, so no
  // adder sits between the active registers and the timers.
  dmc_icg u_active_gate (
    .clk         (clk),
    .enable      (tt_swap || rst),
    .test_enable (test_mode),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      load_rcd       <= '0;
      load_rc        <= '0;
      load_ras       <= '0;
      load_rtp       <= '0;
      load_wr        <= '0;
      load_rp        <= '0;
      load_rp_auto   <= '0;
      load_rpab      <= '0;
      load_rfc       <= '0;
      ccd_s_short    <= '0;
      ccd_s_long     <= '0;
      ccd_l_short    <= '0;
      ccd_l_long     <= '0;
      wtr_s_short    <= '0;
      wtr_s_long     <= '0;
      wtr_l_short    <= '0;
      wtr_l_long     <= '0;
      rtw_short      <= '0;
      rtw_long       <= '0;
      rrd_rank_short <= '0;
      rrd_rank_long  <= '0;
      wwd_rank_short <= '0;
      wwd_rank_long  <= '0;
      rrd_act        <= '0;
      rrd_ref        <= '0;
      faw_act        <= '0;
      faw_ref        <= '0;
      mrw_load       <= '0;
      mrd_load       <= '0;
      pbr_load       <= '0;
      refi           <= '0;
      pull_in        <= '0;
      phy_wait       <= '0;
    end else begin
      load_rcd       <= 7'(less_one(9'(shadow_rcd)));
      load_rc        <= 7'(less_one(9'(shadow_rc)));
      load_ras       <= 7'(less_one(9'(shadow_ras)));
      load_rtp       <= 7'(less_two(9'(shadow_rtp)));
      load_wr        <= 7'(less_two(9'(shadow_wr)));
      load_rp        <= less_two(9'(shadow_rp));
      load_rp_auto   <= less_one(9'(shadow_rp));
      load_rpab      <= less_two(9'(shadow_rpab));
      load_rfc       <= less_two(shadow_rfc);
      ccd_s_short    <= 7'(less_two(9'(shadow_ccd_s)));
      ccd_s_long     <= 7'(less_two(9'(shadow_ccd_s) + 9'(shadow_ccd_s)));
      ccd_l_short    <= 7'(less_two(9'(shadow_ccd_l)));
      ccd_l_long     <= 7'(less_two(9'(shadow_ccd_l) + 9'(shadow_ccd_s)));
      wtr_s_short    <= 7'(less_two(9'(shadow_wtr_s)));
      wtr_s_long     <= 7'(less_two(9'(shadow_wtr_s) + 9'(shadow_ccd_s)));
      wtr_l_short    <= 7'(less_two(9'(shadow_wtr_l)));
      wtr_l_long     <= 7'(less_two(9'(shadow_wtr_l) + 9'(shadow_ccd_s)));
      rtw_short      <= 7'(less_two(9'(shadow_rtw)));
      rtw_long       <= 7'(less_two(9'(shadow_rtw) + 9'(shadow_ccd_s)));
      rrd_rank_short <= 7'(less_two(9'(shadow_rrd_rank)));
      rrd_rank_long  <= 7'(less_two(9'(shadow_rrd_rank) + 9'(shadow_ccd_s)));
      wwd_rank_short <= 7'(less_two(9'(shadow_wwd_rank)));
      wwd_rank_long  <= 7'(less_two(9'(shadow_wwd_rank) + 9'(shadow_ccd_s)));
      rrd_act        <= 4'(less_one(9'(shadow_rrd)));
      rrd_ref        <= 4'(less_two(9'(shadow_rrd)));
      faw_act        <= 5'(less_one(9'(shadow_faw)));
      faw_ref        <= 5'(less_two(9'(shadow_faw)));
      mrw_load       <= 5'(less_one(9'(shadow_mrw)));
      mrd_load       <= 6'(less_one(9'(shadow_mrd)));
      pbr_load       <= 7'(less_two(9'(shadow_pbr)));
      refi           <= shadow_refi;
      pull_in        <= shadow_pull_in;
      phy_wait       <= shadow_phy_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swapped <= 1'b0;
    end else begin
      swapped <= tt_swap;
    end
  end

  assign refresh_interval = refi;
  assign refresh_pull_in  = pull_in;

  // time column to column, per bank group and across ranks
  logic [3:0] ccd_expired;

  for (genvar g = 0; g < 4; g++) begin : g_ccd
    logic same_group;

    assign same_group = (grant_bank_group == 2'(g));

    dmc_countdown #(.WIDTH(7), .SOURCES(4), .LATER(1'b1)) u_ccd (
      .clk     (clk),
      .rst     (rst),
      .load    ({grant_cas && same_group && grant_bl32,
                 grant_cas && same_group && !grant_bl32,
                 grant_cas && !same_group && grant_bl32,
                 grant_cas && !same_group && !grant_bl32}),
      .value   ({ccd_l_long, ccd_l_short, ccd_s_long, ccd_s_short}),
      .expired (ccd_expired[g])
    );
  end

  // time write to read, per rank and bank group
  logic [7:0] wtr_expired;

  for (genvar r = 0; r < 2; r++) begin : g_wtr_rank
    for (genvar g = 0; g < 4; g++) begin : g_wtr_group
      logic write_here;
      logic same_group;

      assign write_here = grant_cas && grant_write && (grant_rank == 1'(r));
      assign same_group = (grant_bank_group == 2'(g));

      dmc_countdown #(.WIDTH(7), .SOURCES(4), .LATER(1'b1)) u_wtr (
        .clk     (clk),
        .rst     (rst),
        .load    ({write_here && same_group && grant_bl32,
                   write_here && same_group && !grant_bl32,
                   write_here && !same_group && grant_bl32,
                   write_here && !same_group && !grant_bl32}),
        .value   ({wtr_l_long, wtr_l_short, wtr_s_long, wtr_s_short}),
        .expired (wtr_expired[4*r+g])
      );
    end
  end

  // time read to write on the channel
  logic rtw_expired;
  logic grant_read;

  assign grant_read = grant_cas && !grant_write;

  dmc_countdown #(.WIDTH(7), .SOURCES(2)) u_rtw (
    .clk     (clk),
    .rst     (rst),
    .load    ({grant_read && grant_bl32, grant_read && !grant_bl32}),
    .value   ({rtw_long, rtw_short}),
    .expired (rtw_expired)
  );

  // time rank to rank, rank-level activates and mode-register writes
  logic [1:0] read_rank_expired;
  logic [1:0] write_rank_expired;
  logic [1:0] rrd_expired;
  logic [1:0] faw_expired;
  logic [1:0] mrw_expired;
  logic [1:0] mrd_expired;
  logic [1:0] pbr_expired;
  logic [1:0] window_idle;

  for (genvar r = 0; r < 2; r++) begin : g_rank
    logic other_read;
    logic other_write;
    logic act_here;
    logic ref_here;
    logic mrw_here;
    logic [1:0] window_pointer;
    logic [3:0] window_expired;

    assign other_read  = grant_cas && !grant_write && (grant_rank != 1'(r));
    assign other_write = grant_cas && grant_write && (grant_rank != 1'(r));
    assign act_here    = grant_act && (grant_rank == 1'(r));
    assign ref_here    = grant_ref && (grant_rank == 1'(r));
    assign mrw_here    = grant_mrw && (grant_rank == 1'(r));

    dmc_countdown #(.WIDTH(7), .SOURCES(2)) u_read_rank (
      .clk     (clk),
      .rst     (rst),
      .load    ({other_read && grant_bl32, other_read && !grant_bl32}),
      .value   ({rrd_rank_long, rrd_rank_short}),
      .expired (read_rank_expired[r])
    );

    dmc_countdown #(.WIDTH(7), .SOURCES(2)) u_write_rank (
      .clk     (clk),
      .rst     (rst),
      .load    ({other_write && grant_bl32, other_write && !grant_bl32}),
      .value   ({wwd_rank_long, wwd_rank_short}),
      .expired (write_rank_expired[r])
    );

    // time activate to activate; a per-bank refresh counts as an activate
    dmc_countdown #(.WIDTH(4), .SOURCES(2)) u_rrd (
      .clk     (clk),
      .rst     (rst),
      .load    ({ref_here, act_here}),
      .value   ({rrd_ref, rrd_act}),
      .expired (rrd_expired[r])
    );

    // keep the four-activate window, one counter per activate in it
    always_ff @(posedge clk) begin
      if (rst) begin
        window_pointer <= 2'd0;
      end else if (act_here || ref_here) begin
        window_pointer <= window_pointer + 2'd1;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_window
      logic slot;

      assign slot = (window_pointer == 2'(k));

      dmc_countdown #(.WIDTH(5), .SOURCES(2)) u_faw (
        .clk     (clk),
        .rst     (rst),
        .load    ({ref_here && slot, act_here && slot}),
        .value   ({faw_ref, faw_act}),
        .expired (window_expired[k])
      );
    end

    assign faw_expired[r] = window_expired[window_pointer];
    assign window_idle[r] = &window_expired;

    dmc_countdown #(.WIDTH(5), .SOURCES(1)) u_mrw (
      .clk     (clk),
      .rst     (rst),
      .load    (mrw_here),
      .value   (mrw_load),
      .expired (mrw_expired[r])
    );

    dmc_countdown #(.WIDTH(6), .SOURCES(1)) u_mrd (
      .clk     (clk),
      .rst     (rst),
      .load    (mrw_here),
      .value   (mrd_load),
      .expired (mrd_expired[r])
    );

    dmc_countdown #(.WIDTH(7), .SOURCES(1)) u_pbr (
      .clk     (clk),
      .rst     (rst),
      .load    (ref_here),
      .value   (pbr_load),
      .expired (pbr_expired[r])
    );
  end

  // combine legality per target, index {write, rank, bank group} for column commands
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int g = 0; g < 4; g++) begin
        cas_ok[4*r+g]     = ccd_expired[g] && wtr_expired[4*r+g] && read_rank_expired[r] && mrd_expired[r];
        cas_ok[8+4*r+g]   = ccd_expired[g] && rtw_expired && write_rank_expired[r] && mrd_expired[r];
      end
      act_ok[r] = rrd_expired[r] && faw_expired[r] && mrd_expired[r];
      pre_ok[r] = mrd_expired[r];
      ref_ok[r] = rrd_expired[r] && faw_expired[r] && mrd_expired[r] && pbr_expired[r];
      mrw_ok[r] = mrw_expired[r];
    end
  end

  assign idle = (&ccd_expired) && (&wtr_expired) && rtw_expired && (&read_rank_expired)
             && (&write_rank_expired) && (&rrd_expired) && (&window_idle) && (&mrw_expired)
             && (&mrd_expired) && (&pbr_expired);

endmodule
