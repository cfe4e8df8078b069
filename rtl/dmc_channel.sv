// Channel scheduler

module dmc_channel #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_block,
  input  logic        test_mode,

  // requests and tags
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_desc,
  output logic        tag_valid,
  output logic [11:0] tag_id,
  output logic        tag_error,

  // DFI
  output logic [13:0] dfi_address,
  output logic [1:0]  dfi_cs,
  output logic        dfi_wck_en,
  output logic [1:0]  dfi_wck_toggle,
  output logic        dfi_reset_n,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  output logic [4:0]  dfi_frequency,
  output logic        dfi_freq_fsp,

  // PHY delays and probes
  output logic        phy_dly_load,
  output logic [3:0]  phy_dly_select,
  output logic [6:0]  phy_dly_code,
  output logic        phy_probe_req,
  input  logic        phy_probe_done,
  input  logic [1:0]  phy_probe_pass,

  // sequencer
  input  logic        ctl_intake_open,
  input  logic        ctl_quiesce,
  output logic        ctl_quiet,
  output logic        ctl_flushed,
  input  logic        ctl_hold,
  input  logic        ctl_mrw_start,
  input  logic        ctl_mrw_commit,
  input  logic [2:0]  ctl_point,
  input  logic        ctl_fsp_current,
  input  logic        ctl_fsp_target,
  output logic        ctl_mrw_done,
  output logic        ctl_mrw_error,
  input  logic        ctl_dfi_init_start,
  input  logic [4:0]  ctl_dfi_frequency,
  input  logic        ctl_dfi_freq_fsp,
  input  logic        ctl_dfi_reset_n,
  output logic        ctl_init_complete,
  input  logic        ctl_train_start,
  output logic        ctl_train_done,
  output logic        ctl_train_error,

  // shadow timing broadcast
  input  logic        tt_write,
  input  logic [2:0]  tt_index,
  input  logic [26:0] tt_data,
  input  logic        tt_swap,

  // configuration
  input  logic        cfg_refresh_enable,
  input  logic [11:0] cfg_age_limit,

  // parity injection
  input  logic        inj_desc,
  input  logic        inj_delay,
  input  logic        inj_mr,
  input  logic        inj_log,
  output logic        inj_desc_done,
  output logic        inj_delay_done,
  output logic        inj_mr_done,
  output logic        inj_log_done,

  // SRAM access from the registers
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [2:0]  acc_mem,
  input  logic [7:0]  acc_addr,
  input  logic [30:0] acc_wdata,
  output logic        acc_ack,
  output logic [30:0] acc_rdata,
  output logic        acc_rerr,
  output logic        acc_refused,

  // errors and status
  output logic        err_desc_parity,
  output logic        err_delay_parity,
  output logic        err_mr_parity,
  output logic        err_log_parity,
  output logic        err_train,
  output logic        err_request,
  output logic        st_intake_open,
  output logic        st_queue_empty
);

  localparam int D = QUEUE_DEPTH;

  // intake
  logic        ready;
  logic        entry_returned;
  logic        alloc_valid;
  logic [45:0] alloc_desc;
  logic        refused_ready;
  logic [11:0] refused_tag;
  logic        refused_taken;
  logic        intake_busy;

  dmc_intake #(.QUEUE_DEPTH(D)) u_intake (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .req_valid      (req_valid),
    .req_ready      (ready),
    .req_desc       (req_desc),
    .intake_open    (ctl_intake_open),
    .entry_returned (entry_returned),
    .alloc_valid    (alloc_valid),
    .alloc_desc     (alloc_desc),
    .refused_ready  (refused_ready),
    .refused_tag    (refused_tag),
    .refused_taken  (refused_taken),
    .err_request    (err_request),
    .busy           (intake_busy)
  );

  // queue
  logic [D-1:0]     grant;
  logic             grant_cas;
  logic             grant_act;
  logic             grant_pre;
  logic             grant_ref;
  logic             grant_preab;
  logic             grant_mrw;
  logic             grant_rank;
  logic [1:0]       grant_bank_group;
  logic [15:0]      grant_bank_select;
  logic             grant_write;
  logic             grant_bl32;
  logic             grant_auto_precharge;
  logic [D-1:0]     granted;
  logic             granted_valid;
  logic             granted_cas;
  logic             granted_act;
  logic             granted_pre;
  logic             granted_ref;
  logic             granted_preab;
  logic             granted_mrw;
  logic             granted_rank;
  logic [3:0]       granted_bank;
  logic             granted_write;
  logic             granted_bl32;
  logic             granted_auto_precharge;
  logic [17:0]      granted_row;
  logic [5:0]       granted_column;

  logic [D-1:0]     entry_valid;
  logic [D-1:0]     entry_rank;
  logic [4*D-1:0]   entry_bank;
  logic [D-1:0]     entry_write;
  logic [D-1:0]     entry_bl32;
  logic [D-1:0]     entry_auto_precharge;
  logic [2*D-1:0]   entry_priority;
  logic [D-1:0]     entry_row_match;
  logic [D-1:0]     entry_blocked;
  logic [D*D-1:0]   older;
  logic [15:0]      bank_queued;
  logic             queue_empty;
  logic             tag_read_valid;
  logic [45:0]      tag_read_data;

  logic [16*18-1:0] bank_row;
  logic [15:0]      bank_open;
  logic [15:0]      bank_rank;
  logic [15:0]      bank_busy;
  logic [15:0]      bank_act_ok;
  logic [15:0]      bank_pre_ok;
  logic [15:0]      bank_cas_ok;
  logic [15:0]      bank_idle;

  logic             desc_ack;
  logic [30:0]      desc_rdata;
  logic             desc_rerr;
  logic             desc_refused;

  dmc_queue #(.QUEUE_DEPTH(D)) u_queue (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .alloc_valid          (alloc_valid),
    .alloc_desc           (alloc_desc),
    .entry_returned       (entry_returned),
    .grant                (grant),
    .grant_cas            (grant_cas),
    .granted              (granted),
    .granted_cas          (granted_cas),
    .granted_act          (granted_act),
    .granted_bank         (granted_bank),
    .granted_rank         (granted_rank),
    .bank_row             (bank_row),
    .bank_rank            (bank_rank),
    .entry_valid          (entry_valid),
    .entry_rank           (entry_rank),
    .entry_bank           (entry_bank),
    .entry_write          (entry_write),
    .entry_bl32           (entry_bl32),
    .entry_auto_precharge (entry_auto_precharge),
    .entry_priority       (entry_priority),
    .entry_row_match      (entry_row_match),
    .entry_blocked        (entry_blocked),
    .older                (older),
    .bank_queued          (bank_queued),
    .empty                (queue_empty),
    .granted_row          (granted_row),
    .granted_column       (granted_column),
    .tag_read_valid       (tag_read_valid),
    .tag_read_data        (tag_read_data),
    .inj_desc             (inj_desc),
    .inj_desc_done        (inj_desc_done),
    .acc_req              (acc_req && (acc_mem == 3'd4)),
    .acc_write            (acc_write),
    .acc_addr             (acc_addr[4:0]),
    .acc_wdata            (acc_wdata),
    .acc_ack              (desc_ack),
    .acc_rdata            (desc_rdata),
    .acc_rerr             (desc_rerr),
    .acc_refused          (desc_refused)
  );

  // channel timers and timing registers
  logic [15:0] chan_cas_ok;
  logic [1:0]  chan_act_ok;
  logic [1:0]  chan_pre_ok;
  logic [1:0]  chan_ref_ok;
  logic [1:0]  chan_mrw_ok;
  logic        chan_idle;
  logic [6:0]  load_rcd;
  logic [6:0]  load_rc;
  logic [6:0]  load_ras;
  logic [6:0]  load_rtp;
  logic [6:0]  load_wr;
  logic [8:0]  load_rp;
  logic [8:0]  load_rp_auto;
  logic [8:0]  load_rpab;
  logic [8:0]  load_rfc;
  logic        swapped;
  logic [12:0] refresh_interval;
  logic [3:0]  refresh_pull_in;
  logic [14:0] phy_wait;

  dmc_chan_timing u_timing (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .tt_write         (tt_write),
    .tt_index         (tt_index),
    .tt_data          (tt_data),
    .tt_swap          (tt_swap),
    .grant_cas        (grant_cas),
    .grant_act        (grant_act),
    .grant_ref        (grant_ref),
    .grant_mrw        (grant_mrw),
    .grant_rank       (grant_rank),
    .grant_bank_group (grant_bank_group),
    .grant_write      (grant_write),
    .grant_bl32       (grant_bl32),
    .cas_ok           (chan_cas_ok),
    .act_ok           (chan_act_ok),
    .pre_ok           (chan_pre_ok),
    .ref_ok           (chan_ref_ok),
    .mrw_ok           (chan_mrw_ok),
    .idle             (chan_idle),
    .load_rcd         (load_rcd),
    .load_rc          (load_rc),
    .load_ras         (load_ras),
    .load_rtp         (load_rtp),
    .load_wr          (load_wr),
    .load_rp          (load_rp),
    .load_rp_auto     (load_rp_auto),
    .load_rpab        (load_rpab),
    .load_rfc         (load_rfc),
    .swapped          (swapped),
    .refresh_interval (refresh_interval),
    .refresh_pull_in  (refresh_pull_in),
    .phy_wait         (phy_wait)
  );

  // bank machines, one per {bank group, bank}, shared by both ranks
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic here;
    logic row_here;

    assign here     = grant_bank_select[b];
    assign row_here = granted_act && (granted_bank == 4'(b));

    dmc_bank u_bank (
      .clk                  (clk),
      .rst                  (rst),
      .test_mode            (test_mode),
      .load_rcd             (load_rcd),
      .load_rc              (load_rc),
      .load_ras             (load_ras),
      .load_rtp             (load_rtp),
      .load_wr              (load_wr),
      .load_rp              (load_rp),
      .load_rp_auto         (load_rp_auto),
      .load_rpab            (load_rpab),
      .load_rfc             (load_rfc),
      .grant_act            (grant_act && here),
      .grant_pre            (grant_pre && here),
      .grant_read           (grant_cas && !grant_write && here),
      .grant_write          (grant_cas && grant_write && here),
      .grant_auto_precharge (grant_auto_precharge && here),
      .grant_ref            (grant_ref && here),
      .grant_preab          (grant_preab),
      .grant_rank           (grant_rank),
      .row_write            (row_here),
      .row_data             (granted_row),
      .bank_open            (bank_open[b]),
      .bank_rank            (bank_rank[b]),
      .bank_busy            (bank_busy[b]),
      .act_ok               (bank_act_ok[b]),
      .pre_ok               (bank_pre_ok[b]),
      .cas_ok               (bank_cas_ok[b]),
      .idle                 (bank_idle[b]),
      .open_row             (bank_row[18*b +: 18])
    );
  end

  logic timers_idle;

  assign timers_idle = (&bank_idle) && chan_idle;

  // refresh
  logic        channel_empty;
  logic        refresh_allowed;
  logic        refresh_request;
  logic        refresh_pre;
  logic        refresh_ref;
  logic        refresh_rank;
  logic [3:0]  refresh_bank;
  logic        refresh_grant;
  logic [15:0] refresh_block;
  logic        refresh_hold;
  logic        refresh_flush;
  logic        flush_done;
  logic        refresh_busy;

  assign channel_empty = queue_empty && !intake_busy;

  dmc_refresh u_refresh (
    .clk              (clk),
    .rst              (rst),
    .refresh_enable   (cfg_refresh_enable),
    .dram_ready       (dfi_reset_n),
    .refresh_interval (refresh_interval),
    .refresh_pull_in  (refresh_pull_in),
    .row_cycle        (load_rc),
    .swapped          (swapped),
    .allowed          (refresh_allowed),
    .hold             (refresh_hold),
    .flush            (refresh_flush),
    .queue_empty      (channel_empty),
    .bank_queued      (bank_queued),
    .bank_open        (bank_open),
    .bank_rank        (bank_rank),
    .bank_busy        (bank_busy),
    .bank_act_ok      (bank_act_ok),
    .bank_pre_ok      (bank_pre_ok),
    .chan_ref_ok      (chan_ref_ok),
    .chan_pre_ok      (chan_pre_ok),
    .request          (refresh_request),
    .request_pre      (refresh_pre),
    .request_ref      (refresh_ref),
    .request_rank     (refresh_rank),
    .request_bank     (refresh_bank),
    .grant            (refresh_grant),
    .refresh_block    (refresh_block),
    .flush_done       (flush_done),
    .busy             (refresh_busy)
  );

  // offer special commands, the sequencer's before refresh
  logic command_request;
  logic command_preab;
  logic command_mrw;
  logic command_rank;
  logic command_grant;
  logic special_request;
  logic special_grant;

  assign special_request = command_request || refresh_request;
  assign command_grant   = special_grant && command_request;
  assign refresh_grant   = special_grant && !command_request;

  // picker
  dmc_picker #(.QUEUE_DEPTH(D)) u_picker (
    .clk                    (clk),
    .rst                    (rst),
    .entry_valid            (entry_valid),
    .entry_rank             (entry_rank),
    .entry_bank             (entry_bank),
    .entry_write            (entry_write),
    .entry_bl32             (entry_bl32),
    .entry_auto_precharge   (entry_auto_precharge),
    .entry_priority         (entry_priority),
    .entry_row_match        (entry_row_match),
    .entry_blocked          (entry_blocked),
    .older                  (older),
    .bank_open              (bank_open),
    .bank_rank              (bank_rank),
    .bank_busy              (bank_busy),
    .bank_act_ok            (bank_act_ok),
    .bank_pre_ok            (bank_pre_ok),
    .bank_cas_ok            (bank_cas_ok),
    .chan_cas_ok            (chan_cas_ok),
    .chan_act_ok            (chan_act_ok),
    .chan_pre_ok            (chan_pre_ok),
    .refresh_block          (refresh_block),
    .cfg_age_limit          (cfg_age_limit),
    .special_request        (special_request),
    .special_pre            (!command_request && refresh_pre),
    .special_ref            (!command_request && refresh_ref),
    .special_preab          (command_request && command_preab),
    .special_mrw            (command_request && command_mrw),
    .special_rank           (command_request ? command_rank : refresh_rank),
    .special_bank           (refresh_bank),
    .special_grant          (special_grant),
    .grant                  (grant),
    .grant_cas              (grant_cas),
    .grant_act              (grant_act),
    .grant_pre              (grant_pre),
    .grant_ref              (grant_ref),
    .grant_preab            (grant_preab),
    .grant_mrw              (grant_mrw),
    .grant_rank             (grant_rank),
    .grant_bank_group       (grant_bank_group),
    .grant_bank_select      (grant_bank_select),
    .grant_write            (grant_write),
    .grant_bl32             (grant_bl32),
    .grant_auto_precharge   (grant_auto_precharge),
    .granted                (granted),
    .granted_valid          (granted_valid),
    .granted_cas            (granted_cas),
    .granted_act            (granted_act),
    .granted_pre            (granted_pre),
    .granted_ref            (granted_ref),
    .granted_preab          (granted_preab),
    .granted_mrw            (granted_mrw),
    .granted_rank           (granted_rank),
    .granted_bank           (granted_bank),
    .granted_write          (granted_write),
    .granted_bl32           (granted_bl32),
    .granted_auto_precharge (granted_auto_precharge)
  );

  // command register, mode-register writes and tag return
  logic        tag_valid_q;
  logic [1:0]  dfi_cs_q;
  logic        dfi_wck_en_q;
  logic        mr_ack;
  logic [30:0] mr_rdata;
  logic        mr_rerr;

  dmc_command u_command (
    .clk                    (clk),
    .rst                    (rst),
    .test_mode              (test_mode),
    .granted_valid          (granted_valid),
    .granted_cas            (granted_cas),
    .granted_act            (granted_act),
    .granted_pre            (granted_pre),
    .granted_ref            (granted_ref),
    .granted_preab          (granted_preab),
    .granted_mrw            (granted_mrw),
    .granted_rank           (granted_rank),
    .granted_bank           (granted_bank),
    .granted_write          (granted_write),
    .granted_bl32           (granted_bl32),
    .granted_auto_precharge (granted_auto_precharge),
    .granted_row            (granted_row),
    .granted_column         (granted_column),
    .request                (command_request),
    .request_preab          (command_preab),
    .request_mrw            (command_mrw),
    .request_rank           (command_rank),
    .grant                  (command_grant),
    .ctl_quiesce            (ctl_quiesce),
    .ctl_quiet              (ctl_quiet),
    .ctl_flushed            (ctl_flushed),
    .ctl_hold               (ctl_hold),
    .queue_empty            (channel_empty),
    .flush_done             (flush_done),
    .refresh_busy           (refresh_busy),
    .timers_idle            (timers_idle),
    .swapped                (swapped),
    .chan_pre_ok            (chan_pre_ok),
    .chan_mrw_ok            (chan_mrw_ok),
    .refresh_allowed        (refresh_allowed),
    .refresh_hold           (refresh_hold),
    .refresh_flush          (refresh_flush),
    .ctl_mrw_start          (ctl_mrw_start),
    .ctl_mrw_commit         (ctl_mrw_commit),
    .ctl_point              (ctl_point),
    .ctl_fsp_current        (ctl_fsp_current),
    .ctl_fsp_target         (ctl_fsp_target),
    .ctl_mrw_done           (ctl_mrw_done),
    .ctl_mrw_error          (ctl_mrw_error),
    .err_mr_parity          (err_mr_parity),
    .inj_mr                 (inj_mr),
    .inj_mr_done            (inj_mr_done),
    .acc_req                (acc_req && (acc_mem == 3'd1)),
    .acc_write              (acc_write),
    .acc_addr               (acc_addr),
    .acc_wdata              (acc_wdata),
    .acc_ack                (mr_ack),
    .acc_rdata              (mr_rdata),
    .acc_rerr               (mr_rerr),
    .ctl_dfi_init_start     (ctl_dfi_init_start),
    .ctl_dfi_frequency      (ctl_dfi_frequency),
    .ctl_dfi_freq_fsp       (ctl_dfi_freq_fsp),
    .ctl_dfi_reset_n        (ctl_dfi_reset_n),
    .ctl_init_complete      (ctl_init_complete),
    .tag_read_valid         (tag_read_valid),
    .tag_read_data          (tag_read_data),
    .refused_ready          (refused_ready),
    .refused_tag            (refused_tag),
    .refused_taken          (refused_taken),
    .tag_valid              (tag_valid_q),
    .tag_id                 (tag_id),
    .tag_error              (tag_error),
    .err_desc_parity        (err_desc_parity),
    .dfi_address            (dfi_address),
    .dfi_cs                 (dfi_cs_q),
    .dfi_wck_en             (dfi_wck_en_q),
    .dfi_wck_toggle         (dfi_wck_toggle),
    .dfi_reset_n            (dfi_reset_n),
    .dfi_init_start         (dfi_init_start),
    .dfi_init_complete      (dfi_init_complete),
    .dfi_frequency          (dfi_frequency),
    .dfi_freq_fsp           (dfi_freq_fsp)
  );

  // training
  logic        train_ack;
  logic [30:0] train_rdata;
  logic        train_rerr;

  dmc_train u_train (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .ctl_train_start  (ctl_train_start),
    .ctl_point        (ctl_point),
    .ctl_train_done   (ctl_train_done),
    .ctl_train_error  (ctl_train_error),
    .phy_dly_load     (phy_dly_load),
    .phy_dly_select   (phy_dly_select),
    .phy_dly_code     (phy_dly_code),
    .phy_probe_req    (phy_probe_req),
    .phy_probe_done   (phy_probe_done),
    .phy_probe_pass   (phy_probe_pass),
    .cfg_phy_wait     (phy_wait),
    .inj_delay        (inj_delay),
    .inj_delay_done   (inj_delay_done),
    .inj_log          (inj_log),
    .inj_log_done     (inj_log_done),
    .acc_req          (acc_req && ((acc_mem == 3'd0) || (acc_mem == 3'd2))),
    .acc_write        (acc_write),
    .acc_mem          (acc_mem),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_ack          (train_ack),
    .acc_rdata        (train_rdata),
    .acc_rerr         (train_rerr),
    .err_delay_parity (err_delay_parity),
    .err_log_parity   (err_log_parity),
    .err_train        (err_train)
  );

  // answer register access to a memory that the channel does not hold at once
  logic other_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      other_ack <= 1'b0;
    end else begin
      other_ack <= acc_req && !other_ack && (acc_mem == 3'd3 || acc_mem > 3'd4);
    end
  end

  assign acc_refused = desc_refused;

  always_comb begin
    acc_ack   = desc_ack || mr_ack || train_ack || other_ack;
    acc_rdata = '0;
    acc_rerr  = 1'b0;
    case (acc_mem)
      3'd0, 3'd2: begin
        acc_rdata = train_rdata;
        acc_rerr  = train_rerr;
      end
      3'd1: begin
        acc_rdata = mr_rdata;
        acc_rerr  = mr_rerr;
      end
      3'd4: begin
        acc_rdata = desc_rdata;
        acc_rerr  = desc_rerr;
      end
      default: begin
        acc_rdata = '0;
        acc_rerr  = 1'b0;
      end
    endcase
  end

  // register the status
  always_ff @(posedge clk) begin
    if (rst) begin
      st_intake_open <= 1'b0;
      st_queue_empty <= 1'b1;
    end else begin
      st_intake_open <= ctl_intake_open;
      st_queue_empty <= channel_empty;
    end
  end

  // hold the handshake outputs low one cycle ahead of the reset tree
  assign req_ready  = ready && !port_block;
  assign tag_valid  = tag_valid_q && !port_block;
  assign dfi_cs     = dfi_cs_q & {2{!port_block}};
  assign dfi_wck_en = dfi_wck_en_q && !port_block;

endmodule
