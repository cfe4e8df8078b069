// Delay training engine

module dmc_train (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // sequencer
  input  logic        ctl_train_start,
  input  logic [2:0]  ctl_point,
  output logic        ctl_train_done,
  output logic        ctl_train_error,

  // PHY delay and probe
  output logic        phy_dly_load,
  output logic [3:0]  phy_dly_select,
  output logic [6:0]  phy_dly_code,
  output logic        phy_probe_req,
  input  logic        phy_probe_done,
  input  logic [1:0]  phy_probe_pass,
  input  logic [14:0] cfg_phy_wait,

  // parity injection
  input  logic        inj_delay,
  output logic        inj_delay_done,
  input  logic        inj_log,
  output logic        inj_log_done,

  // register access to the trained-delay SRAM (0) and sweep log (2)
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [2:0]  acc_mem,
  input  logic [7:0]  acc_addr,
  input  logic [30:0] acc_wdata,
  output logic        acc_ack,
  output logic [30:0] acc_rdata,
  output logic        acc_rerr,

  // errors
  output logic        err_delay_parity,
  output logic        err_log_parity,
  output logic        err_train
);

  typedef enum logic [4:0] {
    IDLE,
    ACC_READ,
    ACC_DATA,
    CHECK_READ,
    CHECK_DATA,
    LOAD_READ,
    LOAD_DATA,
    SWEEP_LANE0,
    SWEEP_LANE1,
    SWEEP_PROBE,
    SWEEP_WAIT,
    SWEEP_LOG,
    BACK_READ,
    BACK_DATA,
    CENTRE_CHECK,
    CENTRE_CODE0,
    CENTRE_WINDOW0,
    CENTRE_CODE1,
    CENTRE_WINDOW1,
    NEXT_RANK,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;

  logic [2:0]  point;
  logic        rank;
  logic        pair;
  logic [2:0]  index;
  logic [5:0]  step;
  logic        all_valid;
  logic        failed;
  logic [1:0]  pass;
  logic [14:0] wait_count;
  logic        found0;
  logic        found1;
  logic [6:0]  first0;
  logic [6:0]  last0;
  logic [6:0]  first1;
  logic [6:0]  last1;
  logic        acc_armed;
  logic        start_pending;
  logic        rdata_clk;
  logic        acc_is_log;
  logic        delay_inject_used;
  logic        log_inject_used;

  // SRAM ports
  logic        delay_enable;
  logic        delay_write;
  logic [7:0]  delay_addr;
  logic [31:0] delay_wdata;
  logic [31:0] delay_rdata;
  logic        log_enable;
  logic        log_write;
  logic [5:0]  log_addr;
  logic [20:0] log_wdata;
  logic [20:0] log_rdata;

  logic [30:0] delay_wpayload;
  logic [19:0] log_wpayload;
  logic        delay_inject;
  logic        log_inject;
  logic        delay_rerr;
  logic        delay_word_valid;
  logic        log_rerr;
  logic [6:0]  sweep_code;
  logic [6:0]  centre0;
  logic [6:0]  centre1;
  logic [3:0]  word_even;
  logic [3:0]  select_lane0;
  logic [3:0]  select_lane1;

  // output strobes decoded from the state
  logic        load_next;
  logic [3:0]  select_next;
  logic [6:0]  code_next;
  logic        probe_next;
  logic        done_next;
  logic        bad_delay_word;
  logic        fail_log_parity;
  logic        fail_window;
  logic        fail_wait;
  logic        acc_done_next;

  logic        probe_done_q;
  logic [1:0]  probe_pass_q;

  // clock gate of the engine
  logic        busy;
  logic        busy_q;
  logic        unit_enable;
  logic        unit_clk;

  // Stop the engine's clock while it is idle. The gate opens for a start, a
  // ring access and the reset, and stays open one cycle after the engine
  // returns to IDLE, so that its one-cycle outputs fall, and until it re-arms
  // after an access. An injection flag needs no term, because its register
  // bit clears while the engine is busy or its access is still requested.
  assign busy        = (state != IDLE) || start_pending;
  assign unit_enable = rst || ctl_train_start || acc_req || busy || busy_q || !acc_armed;

  dmc_icg u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  // register the PHY inputs at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_done_q <= 1'b0;
      probe_pass_q <= 2'b00;
    end else begin
      probe_done_q <= phy_probe_done;
      probe_pass_q <= phy_probe_pass;
    end
  end

  assign delay_rerr   = ^delay_rdata;
  assign delay_word_valid = delay_rdata[7] && !delay_rerr;
  assign log_rerr     = ^log_rdata;
  assign sweep_code   = {step, 1'b0};
  assign centre0      = (first0 >> 1) + (last0 >> 1) + {6'd0, first0[0] & last0[0]};
  assign centre1      = (first1 >> 1) + (last1 >> 1) + {6'd0, first1[0] & last1[0]};
  assign word_even    = {index, 1'b0};
  assign select_lane0 = {rank, 1'b0, pair, 1'b0};
  assign select_lane1 = {rank, 1'b0, pair, 1'b1};
  assign acc_is_log   = (acc_mem == 3'd2);

  // invert the parity of the first write after arming
  assign delay_inject = inj_delay && !delay_inject_used;
  assign log_inject   = inj_log && !log_inject_used;

  // choose the next step
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_pending) begin
          state_next = CHECK_READ;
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
      CHECK_READ: begin
        state_next = CHECK_DATA;
      end
      // A word with bad parity counts as not valid, so its rank is swept again.
      CHECK_DATA: begin
        if (index != 3'd3) begin
          state_next = CHECK_READ;
        end else if (all_valid && delay_word_valid) begin
          state_next = LOAD_READ;
        end else begin
          state_next = SWEEP_LANE0;
        end
      end
      LOAD_READ: begin
        state_next = LOAD_DATA;
      end
      LOAD_DATA: begin
        if (index == 3'd7) begin
          state_next = NEXT_RANK;
        end else begin
          state_next = LOAD_READ;
        end
      end
      SWEEP_LANE0: begin
        state_next = SWEEP_LANE1;
      end
      SWEEP_LANE1: begin
        state_next = SWEEP_PROBE;
      end
      SWEEP_PROBE: begin
        state_next = SWEEP_WAIT;
      end
      SWEEP_WAIT: begin
        if (probe_done_q) begin
          state_next = SWEEP_LOG;
        end else if (wait_count == cfg_phy_wait) begin
          state_next = FINISH;
        end
      end
      SWEEP_LOG: begin
        if (step == 6'd63) begin
          state_next = BACK_READ;
        end else begin
          state_next = SWEEP_LANE0;
        end
      end
      BACK_READ: begin
        state_next = BACK_DATA;
      end
      BACK_DATA: begin
        if (log_rerr) begin
          state_next = FINISH;
        end else if (step == 6'd63) begin
          state_next = CENTRE_CHECK;
        end else begin
          state_next = BACK_READ;
        end
      end
      CENTRE_CHECK: begin
        if (found0 && found1) begin
          state_next = CENTRE_CODE0;
        end else begin
          state_next = FINISH;
        end
      end
      CENTRE_CODE0: begin
        state_next = CENTRE_WINDOW0;
      end
      CENTRE_WINDOW0: begin
        state_next = CENTRE_CODE1;
      end
      CENTRE_CODE1: begin
        state_next = CENTRE_WINDOW1;
      end
      CENTRE_WINDOW1: begin
        if (pair) begin
          state_next = LOAD_READ;
        end else begin
          state_next = SWEEP_LANE0;
        end
      end
      NEXT_RANK: begin
        if (rank) begin
          state_next = FINISH;
        end else begin
          state_next = CHECK_READ;
        end
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // flag faults found in this cycle
  assign bad_delay_word    = ((state == CHECK_DATA) || (state == LOAD_DATA)) && delay_rerr;
  assign fail_log_parity   = (state == BACK_DATA) && log_rerr;
  assign fail_window       = (state == CENTRE_CHECK) && !(found0 && found1);
  assign fail_wait         = (state == SWEEP_WAIT) && !probe_done_q && (wait_count == cfg_phy_wait);

  // hold a start that arrives during a register access
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      point         <= 3'd0;
    end else if (ctl_train_start) begin
      start_pending <= 1'b1;
      point         <= ctl_point;
    end else if (state == IDLE) begin
      start_pending <= 1'b0;
    end
  end

  // step through ranks, registers and codes
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state      <= IDLE;
      rank       <= 1'b0;
      pair       <= 1'b0;
      index      <= 3'd0;
      step       <= 6'd0;
      all_valid  <= 1'b0;
      failed     <= 1'b0;
      pass       <= 2'b00;
      wait_count <= 15'd0;
    end else begin
      state <= state_next;

      // start with rank 0
      if ((state == IDLE) && start_pending) begin
        rank      <= 1'b0;
        index     <= 3'd0;
        all_valid <= 1'b1;
        failed    <= 1'b0;
      end

      // check the trained words for validity
      if (state == CHECK_DATA) begin
        if (!delay_word_valid) begin
          all_valid <= 1'b0;
        end
        if (index != 3'd3) begin
          index <= index + 3'd1;
        end else if (all_valid && delay_word_valid) begin
          index <= 3'd0;
        end else begin
          index <= 3'd4;
        end
        pair <= 1'b0;
        step <= 6'd0;
      end

      // load the stored codes
      if (state == LOAD_DATA) begin
        index <= index + 3'd1;
      end

      // count the sweep steps
      if (state == SWEEP_PROBE) begin
        wait_count <= 15'd0;
      end
      if (state == SWEEP_WAIT) begin
        wait_count <= wait_count + 15'd1;
        pass       <= probe_pass_q;
      end
      if (state == SWEEP_LOG) begin
        step <= step + 6'd1;
      end
      if (state == BACK_DATA) begin
        step <= step + 6'd1;
      end
      if (state == CENTRE_WINDOW1) begin
        pair <= 1'b1;
        step <= 6'd0;
      end

      // move to rank 1
      if (state == NEXT_RANK) begin
        rank      <= 1'b1;
        index     <= 3'd0;
        all_valid <= 1'b1;
      end

      if (fail_log_parity || fail_window || fail_wait) begin
        failed <= 1'b1;
      end
    end
  end

  // find each lane's window in the sweep log
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      found0 <= 1'b0;
      found1 <= 1'b0;
      first0 <= 7'd0;
      last0  <= 7'd0;
      first1 <= 7'd0;
      last1  <= 7'd0;
    end else if (state == SWEEP_LOG) begin
      found0 <= 1'b0;
      found1 <= 1'b0;
    end else if ((state == BACK_DATA) && !log_rerr) begin
      if (log_rdata[7]) begin
        found0 <= 1'b1;
        last0  <= log_rdata[6:0];
        if (!found0) begin
          first0 <= log_rdata[6:0];
        end
      end
      if (log_rdata[8]) begin
        found1 <= 1'b1;
        last1  <= log_rdata[6:0];
        if (!found1) begin
          first1 <= log_rdata[6:0];
        end
      end
    end
  end

  // drive the PHY delay loads and probes
  always_comb begin
    load_next   = 1'b0;
    select_next = select_lane0;
    code_next   = sweep_code;
    case (state)
      LOAD_DATA: begin
        load_next   = delay_word_valid;
        select_next = {rank, index};
        code_next   = delay_rdata[6:0];
      end
      SWEEP_LANE0: begin
        load_next = 1'b1;
      end
      SWEEP_LANE1: begin
        load_next   = 1'b1;
        select_next = select_lane1;
      end
      CENTRE_CODE0: begin
        load_next = 1'b1;
        code_next = centre0;
      end
      CENTRE_CODE1: begin
        load_next   = 1'b1;
        select_next = select_lane1;
        code_next   = centre1;
      end
      default: begin
        load_next = 1'b0;
      end
    endcase
  end

  assign probe_next = (state == SWEEP_PROBE);
  assign done_next  = (state == FINISH);

  // The PHY port registers stay on the free-running clock, so that each port
  // path keeps its register on the tree. In IDLE they keep their values.
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_dly_load   <= 1'b0;
      phy_dly_select <= 4'd0;
      phy_dly_code   <= 7'd0;
      phy_probe_req  <= 1'b0;
    end else begin
      phy_dly_load  <= load_next;
      phy_probe_req <= probe_next;
      if (load_next) begin
        phy_dly_select <= select_next;
        phy_dly_code   <= code_next;
      end
    end
  end

  // report the outcome and the faults
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ctl_train_done   <= 1'b0;
      ctl_train_error  <= 1'b0;
      err_delay_parity <= 1'b0;
      err_log_parity   <= 1'b0;
      err_train        <= 1'b0;
    end else begin
      ctl_train_done   <= done_next;
      err_delay_parity <= bad_delay_word;
      err_log_parity   <= fail_log_parity;
      err_train        <= fail_window;
      if (done_next) begin
        ctl_train_error <= failed;
      end
    end
  end

  // share the trained-delay SRAM port
  always_comb begin
    delay_enable   = 1'b0;
    delay_write    = 1'b0;
    delay_addr     = {point, rank, word_even};
    delay_wpayload = {23'd0, 1'b1, centre0};
    case (state)
      ACC_READ: begin
        delay_enable   = !acc_is_log;
        delay_write    = acc_write;
        delay_addr     = acc_addr;
        delay_wpayload = acc_wdata;
      end
      CHECK_READ: begin
        delay_enable = 1'b1;
      end
      LOAD_READ: begin
        delay_enable = 1'b1;
      end
      CENTRE_CODE0: begin
        delay_enable = 1'b1;
        delay_write  = 1'b1;
        delay_addr   = {point, rank, 1'b0, pair, 2'b00};
      end
      CENTRE_WINDOW0: begin
        delay_enable   = 1'b1;
        delay_write    = 1'b1;
        delay_addr     = {point, rank, 1'b0, pair, 2'b01};
        delay_wpayload = {17'd0, last0, first0};
      end
      CENTRE_CODE1: begin
        delay_enable   = 1'b1;
        delay_write    = 1'b1;
        delay_addr     = {point, rank, 1'b0, pair, 2'b10};
        delay_wpayload = {23'd0, 1'b1, centre1};
      end
      CENTRE_WINDOW1: begin
        delay_enable   = 1'b1;
        delay_write    = 1'b1;
        delay_addr     = {point, rank, 1'b0, pair, 2'b11};
        delay_wpayload = {17'd0, last1, first1};
      end
      default: begin
        delay_enable = 1'b0;
      end
    endcase
  end

  assign delay_wdata = {(^delay_wpayload) ^ delay_inject, delay_wpayload};

  // share the sweep-log SRAM port
  always_comb begin
    log_enable   = 1'b0;
    log_write    = 1'b0;
    log_addr     = step;
    log_wpayload = {11'd0, pass, sweep_code};
    case (state)
      ACC_READ: begin
        log_enable   = acc_is_log;
        log_write    = acc_write;
        log_addr     = acc_addr[5:0];
        log_wpayload = acc_wdata[19:0];
      end
      SWEEP_LOG: begin
        log_enable = 1'b1;
        log_write  = 1'b1;
      end
      BACK_READ: begin
        log_enable = 1'b1;
      end
      default: begin
        log_enable = 1'b0;
      end
    endcase
  end

  assign log_wdata = {(^log_wpayload) ^ log_inject, log_wpayload};

  // report and disarm parity injection
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      delay_inject_used <= 1'b0;
      log_inject_used   <= 1'b0;
      inj_delay_done    <= 1'b0;
      inj_log_done      <= 1'b0;
    end else begin
      inj_delay_done <= delay_enable && delay_write && delay_inject;
      inj_log_done   <= log_enable && log_write && log_inject;
      if (delay_enable && delay_write && delay_inject) begin
        delay_inject_used <= 1'b1;
      end else if (!inj_delay) begin
        delay_inject_used <= 1'b0;
      end
      if (log_enable && log_write && log_inject) begin
        log_inject_used <= 1'b1;
      end else if (!inj_log) begin
        log_inject_used <= 1'b0;
      end
    end
  end

  // answer a register access
  // A new request is taken only after the last one has dropped, because the
  // registers lower their request a cycle after the acknowledge.
  assign acc_done_next = (state == ACC_DATA);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      acc_armed <= 1'b1;
      acc_ack   <= 1'b0;
      acc_rerr  <= 1'b0;
    end else begin
      acc_ack <= acc_done_next;
      if (state == ACC_READ) begin
        acc_armed <= 1'b0;
      end else if (!acc_req) begin
        acc_armed <= 1'b1;
      end
      if (acc_done_next) begin
        acc_rerr <= !acc_write && (acc_is_log ? log_rerr : delay_rerr);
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
    if (acc_is_log) begin
      acc_rdata <= {11'd0, log_rdata[19:0]};
    end else begin
      acc_rdata <= delay_rdata[30:0];
    end
  end

  dmc_sram_delay u_delay (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (delay_enable),
    .write      (delay_write),
    .addr       (delay_addr),
    .write_data (delay_wdata),
    .read_data  (delay_rdata)
  );

  dmc_sram_log u_log (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (log_enable),
    .write      (log_write),
    .addr       (log_addr),
    .write_data (log_wdata),
    .read_data  (log_rdata)
  );

endmodule
