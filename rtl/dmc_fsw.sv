// Frequency-switch and start sequencer

module dmc_fsw (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // clock controller handshake, asynchronous
  input  logic         fsw_req,
  input  logic [2:0]   fsw_point,
  output logic         fsw_ack,
  output logic         fsw_error,
  output logic         fsw_clk_req,
  input  logic         fsw_clk_ack,

  // start sequence from the CONTROL register
  input  logic         start_req,
  input  logic [2:0]   start_point,

  // channel status
  input  logic [3:0]   st_queue_empty,
  input  logic [3:0]   ctl_quiet,
  input  logic [3:0]   ctl_flushed,
  input  logic [3:0]   ctl_mrw_done,
  input  logic [3:0]   ctl_mrw_error,
  input  logic [3:0]   ctl_init_complete,
  input  logic [3:0]   ctl_train_done,
  input  logic [3:0]   ctl_train_error,
  input  logic [3:0]   train_fault,

  // channel control, one registered copy per channel
  output logic [3:0]   ctl_intake_open,
  output logic [3:0]   ctl_quiesce,
  output logic [3:0]   ctl_hold,
  output logic [3:0]   ctl_mrw_start,
  output logic [3:0]   ctl_mrw_commit,
  output logic [11:0]  ctl_point,
  output logic [3:0]   ctl_fsp_current,
  output logic [3:0]   ctl_fsp_target,
  output logic [3:0]   ctl_dfi_init_start,
  output logic [19:0]  ctl_dfi_frequency,
  output logic [3:0]   ctl_dfi_freq_fsp,
  output logic [3:0]   ctl_dfi_reset_n,
  output logic [3:0]   ctl_train_start,

  // shadow timing broadcast
  output logic [3:0]   tt_write,
  output logic [11:0]  tt_index,
  output logic [107:0] tt_data,
  output logic [3:0]   tt_swap,

  // register access to the timing table
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic [5:0]   acc_addr,
  input  logic [26:0]  acc_wdata,
  output logic         acc_ack,
  output logic [30:0]  acc_rdata,
  output logic         acc_rerr,
  input  logic         inj_tt,
  output logic         inj_tt_done,

  // errors and status
  output logic         err_tt_parity,
  output logic         err_phy_wait,
  output logic         st_busy,
  output logic         st_started,
  output logic [2:0]   st_point,
  output logic         st_fsp,
  output logic [3:0]   st_failed
);

  typedef enum logic [4:0] {
    IDLE,
    ACC_READ,
    ACC_DATA,
    REJECT,
    ACCEPT,
    TABLE_READ,
    PHY_WAIT,
    RELOAD,
    RELEASE,
    INIT_RESET,
    INIT_WAIT,
    DRAIN,
    QUIESCE,
    MRW_START,
    MRW_WAIT,
    MRW_COMMIT,
    MRW_WRITE,
    HANDSHAKE,
    CLOCK_RELEASE,
    TRAIN_START,
    TRAIN_WAIT,
    FINISH,
    ACK_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;

  // synchronized request
  logic        req_sync;
  logic [2:0]  point_sync;
  logic        clk_ack_sync;

  // sequence state
  logic        start_pending;
  logic        start_run;
  logic        started;
  logic [2:0]  target;
  logic [2:0]  point_in_use;
  logic        fsp_in_use;
  logic [15:0] count;
  logic [4:0]  freq_code;
  logic [14:0] wait_limit;
  logic [15:0] init_time;
  logic [3:0]  seen;
  logic [3:0]  fell;
  logic        mrw_failed;
  logic        phy_not_ready;
  logic        timings_unknown;
  logic        clock_changed;
  logic        early_failed;
  logic        all_failed;
  logic [3:0]  train_failed;
  logic [3:0]  fault_seen;
  logic [3:0]  probe_timeout;
  logic [3:0]  channel_failed;

  // internal control, copied to each channel
  logic [3:0]  intake_open;
  logic        quiesce;
  logic        init_start;
  logic        dram_reset_n;
  logic        swap_next;

  // timing-table reader
  logic        reader_start;
  logic        reader_busy;
  logic [2:0]  reader_word;
  logic        reader_valid;
  logic [2:0]  reader_index;
  logic        reader_done;
  logic        table_bad;

  // timing-table SRAM port
  logic        tt_enable;
  logic        tt_write_enable;
  logic [5:0]  tt_addr;
  logic [27:0] tt_wdata;
  logic [27:0] tt_rdata;
  logic        tt_rerr;
  logic        tt_inject;
  logic        tt_inject_used;
  logic        acc_armed;
  logic        acc_done_next;
  logic        rdata_clk;
  logic        broadcast_clk;
  logic        frequency_load;
  logic        frequency_clk;
  logic        init_time_load;
  logic        init_time_clk;

  logic        all_seen;
  logic        all_fell;
  logic        clock_ready;
  logic        all_ready;
  logic        all_risen;
  logic        ready_timeout;
  logic        handshake_timeout;
  logic        handshake_done;
  logic        count_restart;
  logic        drain_guard;

  // clock gate of the sequencer
  logic        busy;
  logic        busy_q;
  logic        unit_enable;
  logic        unit_clk;

  // synchronize the request and its point
  dmc_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (fsw_req),
    .sync_out (req_sync)
  );

  dmc_sync #(.WIDTH(3)) u_point_sync (
    .clk      (clk),
    .async_in (fsw_point),
    .sync_out (point_sync)
  );

  dmc_sync #(.WIDTH(1)) u_clk_ack_sync (
    .clk      (clk),
    .async_in (fsw_clk_ack),
    .sync_out (clk_ack_sync)
  );

  // Stop the sequencer's clock while it is idle. The synchronizers above stay
  // on the free-running clock, so that a request is seen. The gate opens for a
  // start, a switch request, a ring access and the reset, and stays open one
  // cycle after the sequencer returns to IDLE, so that the channels' copies
  // take the last step's values and the one-cycle outputs fall, and until it
  // re-arms after an access. The injection flag needs no term, because its
  // register bit clears while the access is still requested. The step counter
  // stops with the clock in IDLE, which never reads it, and leaving IDLE
  // clears it.
  assign busy        = (state != IDLE) || start_pending;
  assign unit_enable = rst || start_req || req_sync || acc_req || busy || busy_q || !acc_armed;

  dmc_icg u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // The flag resets to 1, so that the gate also passes the first edge after
  // the reset, at which ctl_fsp_target takes 1 from fsp_in_use as before.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= busy;
    end
  end

  assign all_seen          = (seen == 4'hf);

  // A training that fails without a sweep-log parity or window error has run
  // out of the PHY wait limit on a probe, which the ERROR register counts with
  // the handshake's. A trained-delay parity error only sends its rank to a
  // sweep, so it does not count here.
  assign probe_timeout     = ctl_train_done & ctl_train_error & ~(fault_seen | train_fault);
  assign all_ready         = (ctl_init_complete == 4'hf);
  assign all_risen         = ((fell & ctl_init_complete) == 4'hf);
  assign all_fell          = (fell == 4'hf);
  assign clock_ready       = start_run || (fsw_clk_req && clk_ack_sync);
  assign handshake_done    = all_risen && clock_ready;
  assign ready_timeout     = (count[14:0] == wait_limit) && !all_ready;
  assign handshake_timeout = (count[14:0] == wait_limit) && !handshake_done;
  assign early_failed      = table_bad || phy_not_ready;
  assign drain_guard       = (count >= 16'd7);
  assign tt_rerr           = ^tt_rdata;

  // choose the next step
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_pending) begin
          state_next = TABLE_READ;
        end else if (req_sync && !started) begin
          state_next = REJECT;
        end else if (req_sync) begin
          state_next = ACCEPT;
        end else if (acc_req && acc_armed) begin
          state_next = ACC_READ;
        end
      end
      ACC_READ: begin
        state_next = ACC_DATA;
      end
      ACC_DATA: begin
        state_next = IDLE;
      end
      REJECT: begin
        state_next = ACK_WAIT;
      end

      // read and check the target's timing words, then wait for every PHY
      // to be ready, before anything is closed
      ACCEPT: begin
        state_next = TABLE_READ;
      end
      TABLE_READ: begin
        if (reader_done && table_bad) begin
          state_next = FINISH;
        end else if (reader_done) begin
          state_next = PHY_WAIT;
        end
      end
      PHY_WAIT: begin
        if (all_ready && (start_run || timings_unknown)) begin
          state_next = RELOAD;
        end else if (all_ready) begin
          state_next = DRAIN;
        end else if (ready_timeout) begin
          state_next = FINISH;
        end
      end

      // The start sequence swaps its timings in before the DRAM leaves reset.
      // After a PHY time-out in the handshake the channels stayed quiesced,
      // and their timings may not match the clock. The recovery swaps in the
      // requested point's timings and lets the channels leave quiet before
      // the switch runs.
      RELOAD: begin
        if (start_run) begin
          state_next = INIT_RESET;
        end else begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (ctl_quiet == 4'h0) begin
          state_next = DRAIN;
        end
      end

      // hold the DRAM in reset for tINIT, then wait tINIT more
      INIT_RESET: begin
        if (count == init_time) begin
          state_next = INIT_WAIT;
        end
      end
      INIT_WAIT: begin
        if (count == init_time) begin
          state_next = MRW_START;
        end
      end

      DRAIN: begin
        if (drain_guard && (st_queue_empty == 4'hf)) begin
          state_next = QUIESCE;
        end
      end
      QUIESCE: begin
        if (ctl_quiet == 4'hf) begin
          state_next = MRW_START;
        end
      end
      MRW_START: begin
        state_next = MRW_WAIT;
      end
      MRW_WAIT: begin
        if (!all_seen) begin
          state_next = MRW_WAIT;
        end else if (mrw_failed) begin
          state_next = FINISH;
        end else begin
          state_next = MRW_COMMIT;
        end
      end
      MRW_COMMIT: begin
        state_next = MRW_WRITE;
      end
      MRW_WRITE: begin
        if (!all_seen) begin
          state_next = MRW_WRITE;
        end else if (mrw_failed) begin
          state_next = FINISH;
        end else begin
          state_next = HANDSHAKE;
        end
      end
      // The wait limit counts the whole handshake, clock change included.
      // A switch always passes through CLOCK_RELEASE so that the clock
      // controller's handshake is closed before anything else happens.
      HANDSHAKE: begin
        if (handshake_done && start_run) begin
          state_next = TRAIN_START;
        end else if (handshake_timeout && start_run) begin
          state_next = FINISH;
        end else if (handshake_done || handshake_timeout) begin
          state_next = CLOCK_RELEASE;
        end
      end
      CLOCK_RELEASE: begin
        if (!fsw_clk_req && !clk_ack_sync && all_failed) begin
          state_next = FINISH;
        end else if (!fsw_clk_req && !clk_ack_sync) begin
          state_next = TRAIN_START;
        end
      end
      TRAIN_START: begin
        state_next = TRAIN_WAIT;
      end
      TRAIN_WAIT: begin
        if (all_seen) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (start_run) begin
          state_next = IDLE;
        end else begin
          state_next = ACK_WAIT;
        end
      end
      ACK_WAIT: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // restart the cycle counter at every step
  assign count_restart = (state_next != state);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      count <= 16'd0;
    end else if (count_restart) begin
      count <= 16'd0;
    end else begin
      count <= count + 16'd1;
    end
  end

  // hold a start request until the sequencer is free; once started, or while
  // a start runs, a start write is ignored
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if ((state == IDLE) && start_pending) begin
      start_pending <= 1'b0;
    end else if (start_req && !started && !start_run) begin
      start_pending <= 1'b1;
    end
  end

  // track the sequence
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state        <= IDLE;
      start_run    <= 1'b0;
      started      <= 1'b0;
      target       <= 3'd0;
      point_in_use <= 3'd0;
      fsp_in_use   <= 1'b0;
      phy_not_ready <= 1'b0;
      timings_unknown <= 1'b0;
      clock_changed <= 1'b0;
      seen         <= 4'h0;
      fell         <= 4'h0;
      mrw_failed   <= 1'b0;
      all_failed   <= 1'b0;
      train_failed <= 4'h0;
      fault_seen   <= 4'h0;
    end else begin
      state <= state_next;

      // accept a start or a switch
      if ((state == IDLE) && (start_pending || (req_sync && started))) begin
        start_run     <= start_pending;
        mrw_failed    <= 1'b0;
        phy_not_ready <= 1'b0;
        clock_changed <= 1'b0;
        all_failed    <= 1'b0;
        train_failed  <= 4'h0;
      end

      // a start begins with FSP0 in use
      if ((state == IDLE) && start_pending) begin
        target     <= start_point;
        fsp_in_use <= 1'b0;
      end

      // Take the point a cycle after the request, so that both have passed
      // their synchronizers; it is stable while the request is high.
      if (state == ACCEPT) begin
        target <= point_sync;
      end
      if ((state == PHY_WAIT) && ready_timeout) begin
        phy_not_ready <= 1'b1;
      end

      // collect the image checks of every channel, then the writes
      if ((state == MRW_START) || (state == MRW_COMMIT) || (state == TRAIN_START)) begin
        seen <= 4'h0;
      end
      if ((state == MRW_WAIT) || (state == MRW_WRITE)) begin
        seen       <= seen | ctl_mrw_done;
        mrw_failed <= mrw_failed || ((ctl_mrw_done & ctl_mrw_error) != 4'h0);
      end
      if ((state == MRW_WRITE) && all_seen && !mrw_failed) begin
        fsp_in_use <= !fsp_in_use;
      end

      // follow the PHY handshake
      if (state != HANDSHAKE) begin
        fell <= 4'h0;
      end else begin
        fell <= fell | ~ctl_init_complete;
      end
      if (((state == HANDSHAKE) && handshake_done) || (state == RELOAD)) begin
        point_in_use    <= target;
        timings_unknown <= 1'b0;
      end
      if ((state == HANDSHAKE) && handshake_done) begin
        clock_changed <= 1'b1;
      end else if ((state == HANDSHAKE) && handshake_timeout) begin
        all_failed      <= 1'b1;
        timings_unknown <= 1'b1;
      end

      // collect the training results
      if (state == TRAIN_START) begin
        fault_seen <= 4'h0;
      end
      if (state == TRAIN_WAIT) begin
        seen         <= seen | ctl_train_done;
        train_failed <= train_failed | (ctl_train_done & ctl_train_error);
        fault_seen   <= fault_seen | train_fault;
      end

      // A start counts as done once its handshake has completed; a failure
      // in training is then recovered by a switch.
      if ((state == FINISH) && start_run) begin
        started   <= clock_changed;
        start_run <= 1'b0;
      end
    end
  end

  // open or close each channel's intake
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      intake_open    <= 4'h0;
      channel_failed <= 4'h0;
    end else if (state == DRAIN) begin
      intake_open <= 4'h0;
    end else if ((state == FINISH) && early_failed) begin
      intake_open <= intake_open;
    end else if ((state == FINISH) && mrw_failed) begin
      intake_open <= ~channel_failed & {4{!start_run}};
    end else if (state == FINISH) begin
      intake_open    <= ~({4{all_failed}} | train_failed) & {4{clock_changed}};
      channel_failed <= {4{all_failed}} | train_failed;
    end
  end

  // drive the frequency change and DRAM reset
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      quiesce      <= 1'b1;
      init_start   <= 1'b0;
      dram_reset_n <= 1'b0;
      fsw_clk_req  <= 1'b0;
    end else begin
      // Every channel is quiesced from reset until a start has changed the
      // clock, and after a time-out in the handshake until the recovery.
      if ((state == DRAIN) && (state_next == QUIESCE)) begin
        quiesce <= 1'b1;
      end else if ((state == RELOAD) && !start_run) begin
        quiesce <= 1'b0;
      end else if ((state == FINISH) && (clock_changed || (mrw_failed && !start_run))) begin
        quiesce <= 1'b0;
      end

      // A start holds the DRAM in reset from its beginning, and puts it back
      // into reset if it fails.
      if ((state == IDLE) && start_pending) begin
        dram_reset_n <= 1'b0;
      end else if ((state == INIT_RESET) && (state_next == INIT_WAIT)) begin
        dram_reset_n <= 1'b1;
      end else if ((state == FINISH) && start_run && !clock_changed) begin
        dram_reset_n <= 1'b0;
      end
      // After a time-out with the clock request up, dfi_init_start stays
      // high until the controller answers, so that a change it has begun
      // still happens inside the DFI handshake.
      if ((state_next == HANDSHAKE) && (state != HANDSHAKE)) begin
        init_start <= 1'b1;
      end else if ((state == HANDSHAKE) && (state_next != HANDSHAKE) && (handshake_done || !fsw_clk_req)) begin
        init_start <= 1'b0;
      end else if ((state == CLOCK_RELEASE) && clk_ack_sync) begin
        init_start <= 1'b0;
      end

      // ask for the clock change once every PHY has dropped dfi_init_complete
      if ((state == HANDSHAKE) && (state_next == HANDSHAKE) && !start_run && all_fell && !clk_ack_sync) begin
        fsw_clk_req <= 1'b1;
      end else if ((state == HANDSHAKE) && handshake_done) begin
        fsw_clk_req <= 1'b0;
      end else if ((state == CLOCK_RELEASE) && clk_ack_sync) begin
        fsw_clk_req <= 1'b0;
      end
    end
  end

  // Swap straight from the decision, so that the channels take the new
  // timings as soon after dfi_init_complete as the pipeline allows.
  assign swap_next = ((state == HANDSHAKE) && handshake_done) || (state == RELOAD);

  // hold the target frequency code and PHY wait limit from the table read
  assign frequency_load = rst || (reader_valid && (reader_index == 3'd5));

  dmc_icg u_frequency_gate (
    .clk         (clk),
    .enable      (frequency_load),
    .test_enable (test_mode),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    if (rst) begin
      freq_code  <= 5'd0;
      wait_limit <= 15'd0;
    end else begin
      freq_code  <= tt_rdata[11:7];
      wait_limit <= tt_rdata[26:12];
    end
  end

  // hold the start-up initialization time
  assign init_time_load = rst || (reader_valid && (reader_index == 3'd6));

  dmc_icg u_init_time_gate (
    .clk         (clk),
    .enable      (init_time_load),
    .test_enable (test_mode),
    .gated_clk   (init_time_clk)
  );

  always_ff @(posedge init_time_clk) begin
    if (rst) begin
      init_time <= 16'd0;
    end else begin
      init_time <= tt_rdata[15:0];
    end
  end

  // read the target's eight timing words and broadcast them
  assign reader_start = (state_next == TABLE_READ) && (state != TABLE_READ);
  assign reader_done  = !reader_busy && !reader_valid;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      reader_busy  <= 1'b0;
      reader_word  <= 3'd0;
      reader_valid <= 1'b0;
      reader_index <= 3'd0;
      table_bad    <= 1'b0;
    end else begin
      reader_valid <= reader_busy;
      reader_index <= reader_word;
      if (reader_start) begin
        reader_busy <= 1'b1;
        reader_word <= 3'd0;
        table_bad   <= 1'b0;
      end else if (reader_busy) begin
        reader_word <= reader_word + 3'd1;
        if (reader_word == 3'd7) begin
          reader_busy <= 1'b0;
        end
      end
      if (reader_valid && tt_rerr) begin
        table_bad <= 1'b1;
      end
    end
  end

  // share the timing-table SRAM port
  always_comb begin
    tt_enable       = 1'b0;
    tt_write_enable = 1'b0;
    tt_addr         = {target, reader_word};
    if (state == ACC_READ) begin
      tt_enable       = 1'b1;
      tt_write_enable = acc_write;
      tt_addr         = acc_addr;
    end else if (reader_busy) begin
      tt_enable = 1'b1;
    end
  end

  assign tt_inject = inj_tt && !tt_inject_used;
  assign tt_wdata  = {(^acc_wdata[26:0]) ^ tt_inject, acc_wdata[26:0]};

  dmc_sram_tt u_tt (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (tt_enable),
    .write      (tt_write_enable),
    .addr       (tt_addr),
    .write_data (tt_wdata),
    .read_data  (tt_rdata)
  );

  // answer a register access
  // A new request is taken only after the last one has dropped, because the
  // registers lower their request a cycle after the acknowledge.
  assign acc_done_next = (state == ACC_DATA);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      acc_armed      <= 1'b1;
      acc_ack        <= 1'b0;
      acc_rerr       <= 1'b0;
      tt_inject_used <= 1'b0;
      inj_tt_done    <= 1'b0;
    end else begin
      acc_ack     <= acc_done_next;
      inj_tt_done <= tt_enable && tt_write_enable && tt_inject;
      if (state == ACC_READ) begin
        acc_armed <= 1'b0;
      end else if (!acc_req) begin
        acc_armed <= 1'b1;
      end
      if (acc_done_next) begin
        acc_rerr <= !acc_write && tt_rerr;
      end
      if (tt_enable && tt_write_enable && tt_inject) begin
        tt_inject_used <= 1'b1;
      end else if (!inj_tt) begin
        tt_inject_used <= 1'b0;
      end
    end
  end

  dmc_icg u_rdata_gate (
    .clk         (clk),
    .enable      (acc_done_next),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    acc_rdata <= {4'd0, tt_rdata[26:0]};
  end

  // copy the control outputs for each channel
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ctl_intake_open    <= 4'h0;
      ctl_quiesce        <= 4'hf;
      ctl_hold           <= 4'h0;
      ctl_mrw_start      <= 4'h0;
      ctl_mrw_commit     <= 4'h0;
      ctl_point          <= 12'd0;
      ctl_fsp_current    <= 4'h0;
      ctl_fsp_target     <= 4'h0;
      ctl_dfi_init_start <= 4'h0;
      ctl_dfi_frequency  <= 20'd0;
      ctl_dfi_freq_fsp   <= 4'h0;
      ctl_dfi_reset_n    <= 4'h0;
      ctl_train_start    <= 4'h0;
      tt_write           <= 4'h0;
      tt_swap            <= 4'h0;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        ctl_intake_open[ch]          <= intake_open[ch];
        ctl_quiesce[ch]              <= quiesce;
        ctl_hold[ch]                 <= (state == QUIESCE) && (ctl_flushed == 4'hf);
        ctl_mrw_start[ch]            <= (state == MRW_START);
        ctl_mrw_commit[ch]           <= (state == MRW_COMMIT);
        ctl_point[3*ch +: 3]         <= target;
        ctl_fsp_current[ch]          <= fsp_in_use;
        ctl_fsp_target[ch]           <= !fsp_in_use;
        ctl_dfi_init_start[ch]       <= init_start;
        ctl_dfi_frequency[5*ch +: 5] <= freq_code;
        ctl_dfi_freq_fsp[ch]         <= fsp_in_use;
        ctl_dfi_reset_n[ch]          <= dram_reset_n;
        ctl_train_start[ch]          <= (state == TRAIN_START);
        tt_write[ch]                 <= reader_valid;
        tt_swap[ch]                  <= swap_next;
      end
    end
  end

  // load the timing words for the shadow copies
  dmc_icg u_broadcast_gate (
    .clk         (clk),
    .enable      (reader_valid),
    .test_enable (test_mode),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      tt_index[3*ch +: 3]   <= reader_index;
      tt_data[27*ch +: 27]  <= tt_rdata[26:0];
    end
  end

  // answer the clock controller
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fsw_ack       <= 1'b0;
      fsw_error     <= 1'b0;
      err_tt_parity <= 1'b0;
      err_phy_wait  <= 1'b0;
    end else begin
      err_tt_parity <= 1'b0;
      err_phy_wait  <= 1'b0;
      if (state == REJECT) begin
        fsw_ack   <= 1'b1;
        fsw_error <= 1'b1;
      end else if ((state == FINISH) && !start_run) begin
        fsw_ack   <= 1'b1;
        fsw_error <= early_failed || mrw_failed || all_failed || (train_failed != 4'h0);
      end else if ((state == ACK_WAIT) && !req_sync) begin
        fsw_ack   <= 1'b0;
        fsw_error <= 1'b0;
      end
      if ((state == TABLE_READ) && (state_next == FINISH) && table_bad) begin
        err_tt_parity <= 1'b1;
      end
      if ((state == PHY_WAIT) && ready_timeout) begin
        err_phy_wait <= 1'b1;
      end
      if ((state == HANDSHAKE) && handshake_timeout && !handshake_done) begin
        err_phy_wait <= 1'b1;
      end
      if ((state == TRAIN_WAIT) && (probe_timeout != 4'h0)) begin
        err_phy_wait <= 1'b1;
      end
    end
  end

  // report the status
  assign st_busy    = (state != IDLE) && (state != ACC_READ) && (state != ACC_DATA) && (state != ACK_WAIT);
  assign st_started = started;
  assign st_point   = point_in_use;
  assign st_fsp     = fsp_in_use;
  assign st_failed  = channel_failed;

endmodule
