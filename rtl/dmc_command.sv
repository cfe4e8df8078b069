// Command register, DFI encoding and tag return

module dmc_command (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // registered grant and its fields
  input  logic        granted_valid,
  input  logic        granted_cas,
  input  logic        granted_act,
  input  logic        granted_pre,
  input  logic        granted_ref,
  input  logic        granted_preab,
  input  logic        granted_mrw,
  input  logic        granted_rank,
  input  logic [3:0]  granted_bank,
  input  logic        granted_write,
  input  logic        granted_bl32,
  input  logic        granted_auto_precharge,
  input  logic [17:0] granted_row,
  input  logic [5:0]  granted_column,

  // sequencer command to the picker
  output logic        request,
  output logic        request_preab,
  output logic        request_mrw,
  output logic        request_rank,
  input  logic        grant,

  // quiesce
  input  logic        ctl_quiesce,
  output logic        ctl_quiet,
  output logic        ctl_flushed,
  input  logic        ctl_hold,
  input  logic        queue_empty,
  input  logic        flush_done,
  input  logic        refresh_busy,
  input  logic        timers_idle,
  input  logic        swapped,
  input  logic [1:0]  chan_pre_ok,
  input  logic [1:0]  chan_mrw_ok,
  output logic        refresh_allowed,
  output logic        refresh_hold,
  output logic        refresh_flush,

  // mode-register writes
  input  logic        ctl_mrw_start,
  input  logic        ctl_mrw_commit,
  input  logic [2:0]  ctl_point,
  input  logic        ctl_fsp_current,
  input  logic        ctl_fsp_target,
  output logic        ctl_mrw_done,
  output logic        ctl_mrw_error,
  output logic        err_mr_parity,
  input  logic        inj_mr,
  output logic        inj_mr_done,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [30:0] acc_wdata,
  output logic        acc_ack,
  output logic [30:0] acc_rdata,
  output logic        acc_rerr,

  // frequency change
  input  logic        ctl_dfi_init_start,
  input  logic [4:0]  ctl_dfi_frequency,
  input  logic        ctl_dfi_freq_fsp,
  input  logic        ctl_dfi_reset_n,
  output logic        ctl_init_complete,

  // tags
  input  logic        tag_read_valid,
  input  logic [45:0] tag_read_data,
  input  logic        refused_ready,
  input  logic [11:0] refused_tag,
  output logic        refused_taken,
  output logic        tag_valid,
  output logic [11:0] tag_id,
  output logic        tag_error,
  output logic        err_desc_parity,

  // DFI
  output logic [13:0] dfi_address,
  output logic [1:0]  dfi_cs,
  output logic        dfi_wck_en,
  output logic [1:0]  dfi_wck_toggle,
  output logic        dfi_reset_n,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  output logic [4:0]  dfi_frequency,
  output logic        dfi_freq_fsp
);

  // quiesce: drain, flush refresh, let the timers expire, precharge both ranks
  localparam logic [2:0] RUN    = 3'd0;
  localparam logic [2:0] DRAIN  = 3'd1;
  localparam logic [2:0] HOLD   = 3'd2;
  localparam logic [2:0] PREAB0 = 3'd3;
  localparam logic [2:0] PREAB1 = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;
  localparam logic [2:0] QUIET  = 3'd6;

  logic [2:0] quiesce_state;
  logic       preab_request;
  logic       mrw_request;
  logic       mrw_rank;
  logic       mrw_busy;
  logic [6:0] mr_address;
  logic [7:0] mr_operand;

  // A channel is quiet from reset; it begins a flush on a rising ctl_quiesce only.
  // It stays in DRAIN, refreshing up to the pull-in, until every channel has
  // flushed and the sequencer raises ctl_hold.
  logic flush_end;

  assign flush_end = (quiesce_state == DRAIN) && queue_empty && flush_done && ctl_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiesce_state <= QUIET;
    end else if (!ctl_quiesce) begin
      quiesce_state <= RUN;
    end else begin
      case (quiesce_state)
        RUN: begin
          quiesce_state <= DRAIN;
        end
        DRAIN: begin
          if (flush_end) begin
            quiesce_state <= HOLD;
          end
        end
        HOLD: begin
          if (!refresh_busy && timers_idle) begin
            quiesce_state <= PREAB0;
          end
        end
        PREAB0: begin
          if (grant && request_preab) begin
            quiesce_state <= PREAB1;
          end
        end
        PREAB1: begin
          if (grant && request_preab) begin
            quiesce_state <= SETTLE;
          end
        end
        SETTLE: begin
          if (timers_idle) begin
            quiesce_state <= QUIET;
          end
        end
        QUIET: begin
          quiesce_state <= QUIET;
        end
        default: begin
          quiesce_state <= RUN;
        end
      endcase
    end
  end

  // Hold refresh from the end of the flush on every channel until the new
  // timings are in use.
  // The precharge-all, the mode-register writes and the PHY handshake fall
  // inside the hold, so no refresh timer runs across the clock change. The
  // swap at the start sequence comes before the DRAM leaves reset and does not
  // end the hold.
  logic bus_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_hold <= 1'b1;
    end else if (!ctl_quiesce || (swapped && dfi_reset_n)) begin
      bus_hold <= 1'b0;
    end else if (flush_end) begin
      bus_hold <= 1'b1;
    end
  end

  assign refresh_hold  = bus_hold;
  assign refresh_flush = (quiesce_state == DRAIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      preab_request <= 1'b0;
      ctl_quiet     <= 1'b1;
      ctl_flushed   <= 1'b1;
    end else begin
      preab_request <= ctl_quiesce && !grant
                    && (((quiesce_state == PREAB0) && chan_pre_ok[0]) || ((quiesce_state == PREAB1) && chan_pre_ok[1]));
      ctl_quiet     <= ctl_quiesce && (quiesce_state == QUIET);
      ctl_flushed   <= ctl_quiesce && (quiesce_state != RUN)
                    && ((quiesce_state != DRAIN) || (queue_empty && flush_done));
    end
  end

  // Drop a checked image when the switch is abandoned (ctl_quiesce falls) or
  // the DRAM is put back into reset after a failed start.
  logic mrw_cancel;

  assign mrw_cancel = !ctl_quiesce || !dfi_reset_n;

  // write the mode registers from the MR-image SRAM
  dmc_mrw u_mrw (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .start         (ctl_mrw_start),
    .commit        (ctl_mrw_commit),
    .cancel        (mrw_cancel),
    .point         (ctl_point),
    .fsp_current   (ctl_fsp_current),
    .fsp_target    (ctl_fsp_target),
    .done          (ctl_mrw_done),
    .error         (ctl_mrw_error),
    .err_mr_parity (err_mr_parity),
    .busy          (mrw_busy),
    .mrw_ok        (chan_mrw_ok),
    .timers_idle   (timers_idle),
    .request       (mrw_request),
    .request_rank  (mrw_rank),
    .grant         (grant && request_mrw),
    .mr_address    (mr_address),
    .mr_operand    (mr_operand),
    .inj_mr        (inj_mr),
    .inj_mr_done   (inj_mr_done),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .acc_rerr      (acc_rerr)
  );

  // offer one sequencer command at a time; precharge-all comes only from the quiesce
  assign request       = preab_request || mrw_request;
  assign request_preab = preab_request;
  assign request_mrw   = !preab_request;
  assign request_rank  = preab_request ? (quiesce_state == PREAB1) : mrw_rank;

  // register the frequency-change and reset controls again for the port
  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_reset_n       <= 1'b0;
      dfi_init_start    <= 1'b0;
      dfi_frequency     <= '0;
      dfi_freq_fsp      <= 1'b0;
      ctl_init_complete <= 1'b0;
    end else begin
      dfi_reset_n       <= ctl_dfi_reset_n;
      dfi_init_start    <= ctl_dfi_init_start;
      dfi_frequency     <= ctl_dfi_frequency;
      dfi_freq_fsp      <= ctl_dfi_freq_fsp;
      ctl_init_complete <= dfi_init_complete;
    end
  end

  assign refresh_allowed = dfi_reset_n && !dfi_init_start && !mrw_busy;

  // encode the registered grant; the second half of a two-slot command follows
  logic        second_pending;
  logic        second_rank;
  logic [13:0] second_word;
  logic [13:0] first_word;

  always_comb begin
    first_word = '0;
    if (granted_cas) begin
      first_word = {granted_column, granted_bank[3:2], granted_bank[1:0], granted_auto_precharge,
                    granted_bl32, granted_write, 1'b1};
    end else if (granted_act) begin
      first_word = {granted_row[17:11], granted_bank[3:2], granted_bank[1:0], 3'b010};
    end else if (granted_pre) begin
      first_word = {5'd0, granted_bank[3:2], granted_bank[1:0], 5'b00100};
    end else if (granted_preab) begin
      first_word = {9'd0, 5'b01000};
    end else if (granted_ref) begin
      first_word = {5'd0, granted_bank[3:2], granted_bank[1:0], 5'b01100};
    end else if (granted_mrw) begin
      first_word = {2'd0, mr_address, 5'b10000};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_address    <= '0;
      dfi_cs         <= '0;
      second_pending <= 1'b0;
      second_rank    <= 1'b0;
      second_word    <= '0;
    end else begin
      second_pending <= granted_valid && (granted_act || granted_mrw);
      if (second_pending) begin
        dfi_address <= second_word;
        dfi_cs      <= {second_rank, !second_rank};
      end else if (granted_valid) begin
        dfi_address <= first_word;
        dfi_cs      <= {granted_rank, !granted_rank};
      end else begin
        dfi_address <= '0;
        dfi_cs      <= '0;
      end
      if (granted_valid) begin
        second_rank <= granted_rank;
        second_word <= granted_act ? {granted_row[10:0], 3'b110} : {1'b0, mr_operand, 5'b10100};
      end
    end
  end

  // WCK runs from a column command until 16 cycles without one
  logic       column_issue;
  logic [4:0] wck_count;
  logic       wck_next;
  logic [1:0] wck_age;
  logic [1:0] wck_age_next;

  assign column_issue = granted_valid && granted_cas;
  assign wck_next     = column_issue || (wck_count != 5'd0);
  assign wck_age_next = (!wck_next || !dfi_wck_en) ? 2'd0 : ((wck_age == 2'd2) ? 2'd2 : wck_age + 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      wck_count      <= '0;
      wck_age        <= '0;
      dfi_wck_en     <= 1'b0;
      dfi_wck_toggle <= 2'b00;
    end else begin
      if (column_issue) begin
        wck_count <= 5'd16;
      end else if (wck_count != 5'd0) begin
        wck_count <= wck_count - 5'd1;
      end
      wck_age        <= wck_age_next;
      dfi_wck_en     <= wck_next;
      dfi_wck_toggle <= !wck_next ? 2'b00 : ((wck_age_next == 2'd2) ? 2'b10 : 2'b11);
    end
  end

  // return tags: column tags first, a refused request's tag in a free slot
  logic stored_error;

  assign stored_error  = ^tag_read_data;
  assign refused_taken = refused_ready && !tag_read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid       <= 1'b0;
      tag_id          <= '0;
      tag_error       <= 1'b0;
      err_desc_parity <= 1'b0;
    end else begin
      tag_valid       <= tag_read_valid || refused_ready;
      err_desc_parity <= tag_read_valid && stored_error;
      if (tag_read_valid) begin
        tag_id    <= tag_read_data[11:0];
        tag_error <= stored_error;
      end else if (refused_ready) begin
        tag_id    <= refused_tag;
        tag_error <= 1'b1;
      end
    end
  end

endmodule
