// Swale-DMC top level

module swale_dmc #(
  parameter int QUEUE_DEPTH = 24
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // request ports, channel n on port n
  input  logic [3:0]   req_valid,
  output logic [3:0]   req_ready,
  input  logic [255:0] req_desc,

  // tag return
  output logic [3:0]   tag_valid,
  output logic [47:0]  tag_id,
  output logic [3:0]   tag_error,

  // DFI command and frequency interface
  output logic [55:0]  dfi_address,
  output logic [7:0]   dfi_cs,
  output logic [3:0]   dfi_reset_n,
  output logic [3:0]   dfi_wck_en,
  output logic [7:0]   dfi_wck_toggle,
  output logic [3:0]   dfi_init_start,
  input  logic [3:0]   dfi_init_complete,
  output logic [19:0]  dfi_frequency,
  output logic [3:0]   dfi_freq_fsp,

  // PHY delay and probe interface
  output logic [3:0]   phy_dly_load,
  output logic [15:0]  phy_dly_select,
  output logic [27:0]  phy_dly_code,
  output logic [3:0]   phy_probe_req,
  input  logic [3:0]   phy_probe_done,
  input  logic [7:0]   phy_probe_pass,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // frequency-switch request from the SoC clock controller
  input  logic         fsw_req,
  input  logic [2:0]   fsw_point,
  output logic         fsw_ack,
  output logic         fsw_error,
  output logic         fsw_clk_req,
  input  logic         fsw_clk_ack,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // clock gates pass the clock in test mode and during scan shift
  logic         clock_test_enable;

  // core reset tree: one stage to the port gating, one more to the units
  logic         core_rst_sync;
  logic [5:0]   core_port_block;
  logic [5:0]   core_rst_unit;

  // ring reset tree
  logic         ring_rst_sync;
  logic         ring_block;
  logic         ring_rst;

  // sequencer to channels
  logic [3:0]   ctl_intake_open;
  logic [3:0]   ctl_quiesce;
  logic [3:0]   ctl_quiet;
  logic [3:0]   ctl_flushed;
  logic [3:0]   ctl_hold;
  logic [3:0]   ctl_mrw_start;
  logic [3:0]   ctl_mrw_commit;
  logic [11:0]  ctl_point;
  logic [3:0]   ctl_fsp_current;
  logic [3:0]   ctl_fsp_target;
  logic [3:0]   ctl_mrw_done;
  logic [3:0]   ctl_mrw_error;
  logic [3:0]   ctl_dfi_init_start;
  logic [19:0]  ctl_dfi_frequency;
  logic [3:0]   ctl_dfi_freq_fsp;
  logic [3:0]   ctl_dfi_reset_n;
  logic [3:0]   ctl_init_complete;
  logic [3:0]   ctl_train_start;
  logic [3:0]   ctl_train_done;
  logic [3:0]   ctl_train_error;
  logic [3:0]   tt_write;
  logic [11:0]  tt_index;
  logic [107:0] tt_data;
  logic [3:0]   tt_swap;

  // registers to channels and sequencer
  logic         cfg_refresh_enable;
  logic [11:0]  cfg_age_limit;
  logic         start_req;
  logic [2:0]   start_point;
  logic [3:0]   inj_desc;
  logic [3:0]   inj_delay;
  logic [3:0]   inj_mr;
  logic [3:0]   inj_log;
  logic         inj_tt;
  logic [3:0]   inj_desc_done;
  logic [3:0]   inj_delay_done;
  logic [3:0]   inj_mr_done;
  logic [3:0]   inj_log_done;
  logic         inj_tt_done;
  logic [3:0]   acc_req;
  logic         acc_write;
  logic [2:0]   acc_mem;
  logic [7:0]   acc_addr;
  logic [30:0]  acc_wdata;
  logic [3:0]   acc_ack;
  logic [123:0] acc_rdata;
  logic [3:0]   acc_rerr;
  logic [3:0]   acc_refused;
  logic         tt_acc_req;
  logic         tt_acc_ack;
  logic [30:0]  tt_acc_rdata;
  logic         tt_acc_rerr;

  // errors and status
  logic [3:0]   err_desc_parity;
  logic [3:0]   err_delay_parity;
  logic [3:0]   err_mr_parity;
  logic [3:0]   err_log_parity;
  logic [3:0]   err_train;
  logic [3:0]   err_request;
  logic         err_tt_parity;
  logic         err_phy_wait;
  logic [3:0]   st_intake_open;
  logic [3:0]   st_queue_empty;
  logic         st_busy;
  logic         st_started;
  logic [2:0]   st_point;
  logic         st_fsp;
  logic [3:0]   st_failed;

  // ring node to registers
  logic         ring_req_valid;
  logic         ring_req_write;
  logic [3:0]   ring_req_addr;
  logic [30:0]  ring_req_wdata;
  logic         ring_ack_valid;
  logic [31:0]  ring_rsp_rdata;
  logic         ring_rsp_error;

  assign clock_test_enable = test_mode | scan_en;

  // tie off until the scan chains are stitched after synthesis
  assign scan_out = 32'd0;

  // synchronize the core reset and distribute it
  dmc_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_sync)
  );

  // Stage 1 gates the handshake ports one cycle ahead of stage 2, which
  // resets the units. Bits 0 to 3 serve the channels, bit 4 the sequencer
  // and bit 5 the registers.
  always_ff @(posedge core_clk) begin
    core_port_block <= {6{core_rst_sync}};
    core_rst_unit   <= core_port_block;
  end

  // synchronize the ring reset and distribute it
  dmc_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_block <= ring_rst_sync;
    ring_rst   <= ring_block;
  end

  // instantiate the channels
  dmc_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ch0 (
    .clk                (core_clk),
    .rst                (core_rst_unit[0]),
    .port_block         (core_port_block[0]),
    .test_mode          (clock_test_enable),
    .req_valid          (req_valid[0]),
    .req_ready          (req_ready[0]),
    .req_desc           (req_desc[63:0]),
    .tag_valid          (tag_valid[0]),
    .tag_id             (tag_id[11:0]),
    .tag_error          (tag_error[0]),
    .dfi_address        (dfi_address[13:0]),
    .dfi_cs             (dfi_cs[1:0]),
    .dfi_wck_en         (dfi_wck_en[0]),
    .dfi_wck_toggle     (dfi_wck_toggle[1:0]),
    .dfi_reset_n        (dfi_reset_n[0]),
    .dfi_init_start     (dfi_init_start[0]),
    .dfi_init_complete  (dfi_init_complete[0]),
    .dfi_frequency      (dfi_frequency[4:0]),
    .dfi_freq_fsp       (dfi_freq_fsp[0]),
    .phy_dly_load       (phy_dly_load[0]),
    .phy_dly_select     (phy_dly_select[3:0]),
    .phy_dly_code       (phy_dly_code[6:0]),
    .phy_probe_req      (phy_probe_req[0]),
    .phy_probe_done     (phy_probe_done[0]),
    .phy_probe_pass     (phy_probe_pass[1:0]),
    .ctl_intake_open    (ctl_intake_open[0]),
    .ctl_quiesce        (ctl_quiesce[0]),
    .ctl_quiet          (ctl_quiet[0]),
    .ctl_flushed        (ctl_flushed[0]),
    .ctl_hold           (ctl_hold[0]),
    .ctl_mrw_start      (ctl_mrw_start[0]),
    .ctl_mrw_commit     (ctl_mrw_commit[0]),
    .ctl_point          (ctl_point[2:0]),
    .ctl_fsp_current    (ctl_fsp_current[0]),
    .ctl_fsp_target     (ctl_fsp_target[0]),
    .ctl_mrw_done       (ctl_mrw_done[0]),
    .ctl_mrw_error      (ctl_mrw_error[0]),
    .ctl_dfi_init_start (ctl_dfi_init_start[0]),
    .ctl_dfi_frequency  (ctl_dfi_frequency[4:0]),
    .ctl_dfi_freq_fsp   (ctl_dfi_freq_fsp[0]),
    .ctl_dfi_reset_n    (ctl_dfi_reset_n[0]),
    .ctl_init_complete  (ctl_init_complete[0]),
    .ctl_train_start    (ctl_train_start[0]),
    .ctl_train_done     (ctl_train_done[0]),
    .ctl_train_error    (ctl_train_error[0]),
    .tt_write           (tt_write[0]),
    .tt_index           (tt_index[2:0]),
    .tt_data            (tt_data[26:0]),
    .tt_swap            (tt_swap[0]),
    .cfg_refresh_enable (cfg_refresh_enable),
    .cfg_age_limit      (cfg_age_limit),
    .inj_desc           (inj_desc[0]),
    .inj_delay          (inj_delay[0]),
    .inj_mr             (inj_mr[0]),
    .inj_log            (inj_log[0]),
    .inj_desc_done      (inj_desc_done[0]),
    .inj_delay_done     (inj_delay_done[0]),
    .inj_mr_done        (inj_mr_done[0]),
    .inj_log_done       (inj_log_done[0]),
    .acc_req            (acc_req[0]),
    .acc_write          (acc_write),
    .acc_mem            (acc_mem),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (acc_ack[0]),
    .acc_rdata          (acc_rdata[30:0]),
    .acc_rerr           (acc_rerr[0]),
    .acc_refused        (acc_refused[0]),
    .err_desc_parity    (err_desc_parity[0]),
    .err_delay_parity   (err_delay_parity[0]),
    .err_mr_parity      (err_mr_parity[0]),
    .err_log_parity     (err_log_parity[0]),
    .err_train          (err_train[0]),
    .err_request        (err_request[0]),
    .st_intake_open     (st_intake_open[0]),
    .st_queue_empty     (st_queue_empty[0])
  );

  dmc_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ch1 (
    .clk                (core_clk),
    .rst                (core_rst_unit[1]),
    .port_block         (core_port_block[1]),
    .test_mode          (clock_test_enable),
    .req_valid          (req_valid[1]),
    .req_ready          (req_ready[1]),
    .req_desc           (req_desc[127:64]),
    .tag_valid          (tag_valid[1]),
    .tag_id             (tag_id[23:12]),
    .tag_error          (tag_error[1]),
    .dfi_address        (dfi_address[27:14]),
    .dfi_cs             (dfi_cs[3:2]),
    .dfi_wck_en         (dfi_wck_en[1]),
    .dfi_wck_toggle     (dfi_wck_toggle[3:2]),
    .dfi_reset_n        (dfi_reset_n[1]),
    .dfi_init_start     (dfi_init_start[1]),
    .dfi_init_complete  (dfi_init_complete[1]),
    .dfi_frequency      (dfi_frequency[9:5]),
    .dfi_freq_fsp       (dfi_freq_fsp[1]),
    .phy_dly_load       (phy_dly_load[1]),
    .phy_dly_select     (phy_dly_select[7:4]),
    .phy_dly_code       (phy_dly_code[13:7]),
    .phy_probe_req      (phy_probe_req[1]),
    .phy_probe_done     (phy_probe_done[1]),
    .phy_probe_pass     (phy_probe_pass[3:2]),
    .ctl_intake_open    (ctl_intake_open[1]),
    .ctl_quiesce        (ctl_quiesce[1]),
    .ctl_quiet          (ctl_quiet[1]),
    .ctl_flushed        (ctl_flushed[1]),
    .ctl_hold           (ctl_hold[1]),
    .ctl_mrw_start      (ctl_mrw_start[1]),
    .ctl_mrw_commit     (ctl_mrw_commit[1]),
    .ctl_point          (ctl_point[5:3]),
    .ctl_fsp_current    (ctl_fsp_current[1]),
    .ctl_fsp_target     (ctl_fsp_target[1]),
    .ctl_mrw_done       (ctl_mrw_done[1]),
    .ctl_mrw_error      (ctl_mrw_error[1]),
    .ctl_dfi_init_start (ctl_dfi_init_start[1]),
    .ctl_dfi_frequency  (ctl_dfi_frequency[9:5]),
    .ctl_dfi_freq_fsp   (ctl_dfi_freq_fsp[1]),
    .ctl_dfi_reset_n    (ctl_dfi_reset_n[1]),
    .ctl_init_complete  (ctl_init_complete[1]),
    .ctl_train_start    (ctl_train_start[1]),
    .ctl_train_done     (ctl_train_done[1]),
    .ctl_train_error    (ctl_train_error[1]),
    .tt_write           (tt_write[1]),
    .tt_index           (tt_index[5:3]),
    .tt_data            (tt_data[53:27]),
    .tt_swap            (tt_swap[1]),
    .cfg_refresh_enable (cfg_refresh_enable),
    .cfg_age_limit      (cfg_age_limit),
    .inj_desc           (inj_desc[1]),
    .inj_delay          (inj_delay[1]),
    .inj_mr             (inj_mr[1]),
    .inj_log            (inj_log[1]),
    .inj_desc_done      (inj_desc_done[1]),
    .inj_delay_done     (inj_delay_done[1]),
    .inj_mr_done        (inj_mr_done[1]),
    .inj_log_done       (inj_log_done[1]),
    .acc_req            (acc_req[1]),
    .acc_write          (acc_write),
    .acc_mem            (acc_mem),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (acc_ack[1]),
    .acc_rdata          (acc_rdata[61:31]),
    .acc_rerr           (acc_rerr[1]),
    .acc_refused        (acc_refused[1]),
    .err_desc_parity    (err_desc_parity[1]),
    .err_delay_parity   (err_delay_parity[1]),
    .err_mr_parity      (err_mr_parity[1]),
    .err_log_parity     (err_log_parity[1]),
    .err_train          (err_train[1]),
    .err_request        (err_request[1]),
    .st_intake_open     (st_intake_open[1]),
    .st_queue_empty     (st_queue_empty[1])
  );

  dmc_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ch2 (
    .clk                (core_clk),
    .rst                (core_rst_unit[2]),
    .port_block         (core_port_block[2]),
    .test_mode          (clock_test_enable),
    .req_valid          (req_valid[2]),
    .req_ready          (req_ready[2]),
    .req_desc           (req_desc[191:128]),
    .tag_valid          (tag_valid[2]),
    .tag_id             (tag_id[35:24]),
    .tag_error          (tag_error[2]),
    .dfi_address        (dfi_address[41:28]),
    .dfi_cs             (dfi_cs[5:4]),
    .dfi_wck_en         (dfi_wck_en[2]),
    .dfi_wck_toggle     (dfi_wck_toggle[5:4]),
    .dfi_reset_n        (dfi_reset_n[2]),
    .dfi_init_start     (dfi_init_start[2]),
    .dfi_init_complete  (dfi_init_complete[2]),
    .dfi_frequency      (dfi_frequency[14:10]),
    .dfi_freq_fsp       (dfi_freq_fsp[2]),
    .phy_dly_load       (phy_dly_load[2]),
    .phy_dly_select     (phy_dly_select[11:8]),
    .phy_dly_code       (phy_dly_code[20:14]),
    .phy_probe_req      (phy_probe_req[2]),
    .phy_probe_done     (phy_probe_done[2]),
    .phy_probe_pass     (phy_probe_pass[5:4]),
    .ctl_intake_open    (ctl_intake_open[2]),
    .ctl_quiesce        (ctl_quiesce[2]),
    .ctl_quiet          (ctl_quiet[2]),
    .ctl_flushed        (ctl_flushed[2]),
    .ctl_hold           (ctl_hold[2]),
    .ctl_mrw_start      (ctl_mrw_start[2]),
    .ctl_mrw_commit     (ctl_mrw_commit[2]),
    .ctl_point          (ctl_point[8:6]),
    .ctl_fsp_current    (ctl_fsp_current[2]),
    .ctl_fsp_target     (ctl_fsp_target[2]),
    .ctl_mrw_done       (ctl_mrw_done[2]),
    .ctl_mrw_error      (ctl_mrw_error[2]),
    .ctl_dfi_init_start (ctl_dfi_init_start[2]),
    .ctl_dfi_frequency  (ctl_dfi_frequency[14:10]),
    .ctl_dfi_freq_fsp   (ctl_dfi_freq_fsp[2]),
    .ctl_dfi_reset_n    (ctl_dfi_reset_n[2]),
    .ctl_init_complete  (ctl_init_complete[2]),
    .ctl_train_start    (ctl_train_start[2]),
    .ctl_train_done     (ctl_train_done[2]),
    .ctl_train_error    (ctl_train_error[2]),
    .tt_write           (tt_write[2]),
    .tt_index           (tt_index[8:6]),
    .tt_data            (tt_data[80:54]),
    .tt_swap            (tt_swap[2]),
    .cfg_refresh_enable (cfg_refresh_enable),
    .cfg_age_limit      (cfg_age_limit),
    .inj_desc           (inj_desc[2]),
    .inj_delay          (inj_delay[2]),
    .inj_mr             (inj_mr[2]),
    .inj_log            (inj_log[2]),
    .inj_desc_done      (inj_desc_done[2]),
    .inj_delay_done     (inj_delay_done[2]),
    .inj_mr_done        (inj_mr_done[2]),
    .inj_log_done       (inj_log_done[2]),
    .acc_req            (acc_req[2]),
    .acc_write          (acc_write),
    .acc_mem            (acc_mem),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (acc_ack[2]),
    .acc_rdata          (acc_rdata[92:62]),
    .acc_rerr           (acc_rerr[2]),
    .acc_refused        (acc_refused[2]),
    .err_desc_parity    (err_desc_parity[2]),
    .err_delay_parity   (err_delay_parity[2]),
    .err_mr_parity      (err_mr_parity[2]),
    .err_log_parity     (err_log_parity[2]),
    .err_train          (err_train[2]),
    .err_request        (err_request[2]),
    .st_intake_open     (st_intake_open[2]),
    .st_queue_empty     (st_queue_empty[2])
  );

  dmc_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ch3 (
    .clk                (core_clk),
    .rst                (core_rst_unit[3]),
    .port_block         (core_port_block[3]),
    .test_mode          (clock_test_enable),
    .req_valid          (req_valid[3]),
    .req_ready          (req_ready[3]),
    .req_desc           (req_desc[255:192]),
    .tag_valid          (tag_valid[3]),
    .tag_id             (tag_id[47:36]),
    .tag_error          (tag_error[3]),
    .dfi_address        (dfi_address[55:42]),
    .dfi_cs             (dfi_cs[7:6]),
    .dfi_wck_en         (dfi_wck_en[3]),
    .dfi_wck_toggle     (dfi_wck_toggle[7:6]),
    .dfi_reset_n        (dfi_reset_n[3]),
    .dfi_init_start     (dfi_init_start[3]),
    .dfi_init_complete  (dfi_init_complete[3]),
    .dfi_frequency      (dfi_frequency[19:15]),
    .dfi_freq_fsp       (dfi_freq_fsp[3]),
    .phy_dly_load       (phy_dly_load[3]),
    .phy_dly_select     (phy_dly_select[15:12]),
    .phy_dly_code       (phy_dly_code[27:21]),
    .phy_probe_req      (phy_probe_req[3]),
    .phy_probe_done     (phy_probe_done[3]),
    .phy_probe_pass     (phy_probe_pass[7:6]),
    .ctl_intake_open    (ctl_intake_open[3]),
    .ctl_quiesce        (ctl_quiesce[3]),
    .ctl_quiet          (ctl_quiet[3]),
    .ctl_flushed        (ctl_flushed[3]),
    .ctl_hold           (ctl_hold[3]),
    .ctl_mrw_start      (ctl_mrw_start[3]),
    .ctl_mrw_commit     (ctl_mrw_commit[3]),
    .ctl_point          (ctl_point[11:9]),
    .ctl_fsp_current    (ctl_fsp_current[3]),
    .ctl_fsp_target     (ctl_fsp_target[3]),
    .ctl_mrw_done       (ctl_mrw_done[3]),
    .ctl_mrw_error      (ctl_mrw_error[3]),
    .ctl_dfi_init_start (ctl_dfi_init_start[3]),
    .ctl_dfi_frequency  (ctl_dfi_frequency[19:15]),
    .ctl_dfi_freq_fsp   (ctl_dfi_freq_fsp[3]),
    .ctl_dfi_reset_n    (ctl_dfi_reset_n[3]),
    .ctl_init_complete  (ctl_init_complete[3]),
    .ctl_train_start    (ctl_train_start[3]),
    .ctl_train_done     (ctl_train_done[3]),
    .ctl_train_error    (ctl_train_error[3]),
    .tt_write           (tt_write[3]),
    .tt_index           (tt_index[11:9]),
    .tt_data            (tt_data[107:81]),
    .tt_swap            (tt_swap[3]),
    .cfg_refresh_enable (cfg_refresh_enable),
    .cfg_age_limit      (cfg_age_limit),
    .inj_desc           (inj_desc[3]),
    .inj_delay          (inj_delay[3]),
    .inj_mr             (inj_mr[3]),
    .inj_log            (inj_log[3]),
    .inj_desc_done      (inj_desc_done[3]),
    .inj_delay_done     (inj_delay_done[3]),
    .inj_mr_done        (inj_mr_done[3]),
    .inj_log_done       (inj_log_done[3]),
    .acc_req            (acc_req[3]),
    .acc_write          (acc_write),
    .acc_mem            (acc_mem),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (acc_ack[3]),
    .acc_rdata          (acc_rdata[123:93]),
    .acc_rerr           (acc_rerr[3]),
    .acc_refused        (acc_refused[3]),
    .err_desc_parity    (err_desc_parity[3]),
    .err_delay_parity   (err_delay_parity[3]),
    .err_mr_parity      (err_mr_parity[3]),
    .err_log_parity     (err_log_parity[3]),
    .err_train          (err_train[3]),
    .err_request        (err_request[3]),
    .st_intake_open     (st_intake_open[3]),
    .st_queue_empty     (st_queue_empty[3])
  );

  // instantiate the sequencer
  dmc_fsw u_fsw (
    .clk                (core_clk),
    .rst                (core_rst_unit[4]),
    .test_mode          (clock_test_enable),
    .fsw_req            (fsw_req),
    .fsw_point          (fsw_point),
    .fsw_ack            (fsw_ack),
    .fsw_error          (fsw_error),
    .fsw_clk_req        (fsw_clk_req),
    .fsw_clk_ack        (fsw_clk_ack),
    .start_req          (start_req),
    .start_point        (start_point),
    .st_queue_empty     (st_queue_empty),
    .ctl_quiet          (ctl_quiet),
    .ctl_flushed        (ctl_flushed),
    .ctl_mrw_done       (ctl_mrw_done),
    .ctl_mrw_error      (ctl_mrw_error),
    .ctl_init_complete  (ctl_init_complete),
    .ctl_train_done     (ctl_train_done),
    .ctl_train_error    (ctl_train_error),
    .train_fault        (err_train | err_log_parity),
    .ctl_intake_open    (ctl_intake_open),
    .ctl_quiesce        (ctl_quiesce),
    .ctl_hold           (ctl_hold),
    .ctl_mrw_start      (ctl_mrw_start),
    .ctl_mrw_commit     (ctl_mrw_commit),
    .ctl_point          (ctl_point),
    .ctl_fsp_current    (ctl_fsp_current),
    .ctl_fsp_target     (ctl_fsp_target),
    .ctl_dfi_init_start (ctl_dfi_init_start),
    .ctl_dfi_frequency  (ctl_dfi_frequency),
    .ctl_dfi_freq_fsp   (ctl_dfi_freq_fsp),
    .ctl_dfi_reset_n    (ctl_dfi_reset_n),
    .ctl_train_start    (ctl_train_start),
    .tt_write           (tt_write),
    .tt_index           (tt_index),
    .tt_data            (tt_data),
    .tt_swap            (tt_swap),
    .acc_req            (tt_acc_req),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr[5:0]),
    .acc_wdata          (acc_wdata[26:0]),
    .acc_ack            (tt_acc_ack),
    .acc_rdata          (tt_acc_rdata),
    .acc_rerr           (tt_acc_rerr),
    .inj_tt             (inj_tt),
    .inj_tt_done        (inj_tt_done),
    .err_tt_parity      (err_tt_parity),
    .err_phy_wait       (err_phy_wait),
    .st_busy            (st_busy),
    .st_started         (st_started),
    .st_point           (st_point),
    .st_fsp             (st_fsp),
    .st_failed          (st_failed)
  );

  // instantiate the registers
  dmc_regs #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_regs (
    .clk                (core_clk),
    .rst                (core_rst_unit[5]),
    .test_mode          (clock_test_enable),
    .ring_req_valid     (ring_req_valid),
    .ring_req_write     (ring_req_write),
    .ring_req_addr      (ring_req_addr),
    .ring_req_wdata     (ring_req_wdata),
    .ring_ack_valid     (ring_ack_valid),
    .ring_rsp_rdata     (ring_rsp_rdata),
    .ring_rsp_error     (ring_rsp_error),
    .cfg_refresh_enable (cfg_refresh_enable),
    .cfg_age_limit      (cfg_age_limit),
    .start_req          (start_req),
    .start_point        (start_point),
    .inj_desc           (inj_desc),
    .inj_delay          (inj_delay),
    .inj_mr             (inj_mr),
    .inj_log            (inj_log),
    .inj_tt             (inj_tt),
    .inj_desc_done      (inj_desc_done),
    .inj_delay_done     (inj_delay_done),
    .inj_mr_done        (inj_mr_done),
    .inj_log_done       (inj_log_done),
    .inj_tt_done        (inj_tt_done),
    .err_desc_parity    (err_desc_parity),
    .err_delay_parity   (err_delay_parity),
    .err_mr_parity      (err_mr_parity),
    .err_log_parity     (err_log_parity),
    .err_tt_parity      (err_tt_parity),
    .err_train          (err_train),
    .err_phy_wait       (err_phy_wait),
    .err_request        (err_request),
    .st_started         (st_started),
    .st_busy            (st_busy),
    .st_point           (st_point),
    .st_fsp             (st_fsp),
    .st_intake_open     (st_intake_open),
    .st_failed          (st_failed),
    .acc_req            (acc_req),
    .acc_write          (acc_write),
    .acc_mem            (acc_mem),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ack            (acc_ack),
    .acc_rdata          (acc_rdata),
    .acc_rerr           (acc_rerr),
    .acc_refused        (acc_refused),
    .tt_acc_req         (tt_acc_req),
    .tt_acc_ack         (tt_acc_ack),
    .tt_acc_rdata       (tt_acc_rdata),
    .tt_acc_rerr        (tt_acc_rerr)
  );

  // instantiate the ring node
  dmc_ring_node u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_block     (ring_block),
    .test_mode      (clock_test_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst       (core_rst_unit[5]),
    .req_valid      (ring_req_valid),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack_valid      (ring_ack_valid),
    .rsp_rdata      (ring_rsp_rdata),
    .rsp_error      (ring_rsp_error)
  );

endmodule
