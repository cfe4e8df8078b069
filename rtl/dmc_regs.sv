// Configuration and status registers

module dmc_regs #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // access from the ring node, held while in flight
  input  logic         ring_req_valid,
  input  logic         ring_req_write,
  input  logic [3:0]   ring_req_addr,
  input  logic [30:0]  ring_req_wdata,
  output logic         ring_ack_valid,
  output logic [31:0]  ring_rsp_rdata,
  output logic         ring_rsp_error,

  // configuration
  output logic         cfg_refresh_enable,
  output logic [11:0]  cfg_age_limit,
  output logic         start_req,
  output logic [2:0]   start_point,

  // parity injection
  output logic [3:0]   inj_desc,
  output logic [3:0]   inj_delay,
  output logic [3:0]   inj_mr,
  output logic [3:0]   inj_log,
  output logic         inj_tt,
  input  logic [3:0]   inj_desc_done,
  input  logic [3:0]   inj_delay_done,
  input  logic [3:0]   inj_mr_done,
  input  logic [3:0]   inj_log_done,
  input  logic         inj_tt_done,

  // errors
  input  logic [3:0]   err_desc_parity,
  input  logic [3:0]   err_delay_parity,
  input  logic [3:0]   err_mr_parity,
  input  logic [3:0]   err_log_parity,
  input  logic         err_tt_parity,
  input  logic [3:0]   err_train,
  input  logic         err_phy_wait,
  input  logic [3:0]   err_request,

  // status
  input  logic         st_started,
  input  logic         st_busy,
  input  logic [2:0]   st_point,
  input  logic         st_fsp,
  input  logic [3:0]   st_intake_open,
  input  logic [3:0]   st_failed,

  // SRAM access, to the channels and to the timing table
  output logic [3:0]   acc_req,
  output logic         acc_write,
  output logic [2:0]   acc_mem,
  output logic [7:0]   acc_addr,
  output logic [30:0]  acc_wdata,
  input  logic [3:0]   acc_ack,
  input  logic [123:0] acc_rdata,
  input  logic [3:0]   acc_rerr,
  input  logic [3:0]   acc_refused,
  output logic         tt_acc_req,
  input  logic         tt_acc_ack,
  input  logic [30:0]  tt_acc_rdata,
  input  logic         tt_acc_rerr
);

  localparam logic [3:0] ADDR_ID        = 4'h0;
  localparam logic [3:0] ADDR_CONTROL   = 4'h1;
  localparam logic [3:0] ADDR_STATUS    = 4'h2;
  localparam logic [3:0] ADDR_AGE_LIMIT = 4'h3;
  localparam logic [3:0] ADDR_INJECT    = 4'h4;
  localparam logic [3:0] ADDR_ERROR     = 4'h5;
  localparam logic [3:0] ADDR_SRAM_ADDR = 4'h6;
  localparam logic [3:0] ADDR_WDATA     = 4'h7;
  localparam logic [3:0] ADDR_RDATA     = 4'h8;

  localparam logic [7:0] DEPTH_FIELD = 8'(QUEUE_DEPTH);

  logic        req_sync;
  logic        take;
  logic        waiting;
  logic        sram_access;
  logic        sram_memory_valid;
  logic [1:0]  channel;
  logic [2:0]  memory;
  logic        target_ack;
  logic [30:0] target_rdata;
  logic        target_rerr;
  logic        target_refused;
  logic        finish_sram;
  logic        answer;
  logic [31:0] answer_data;
  logic        answer_error;
  logic [31:0] read_data;
  logic        rsp_load;
  logic        wdata_load;
  logic        rsp_clk;
  logic        wdata_clk;
  logic        unit_enable;
  logic        unit_clk;

  // register contents
  logic        refresh_enable;
  logic [11:0] age_limit;
  logic [16:0] inject;
  logic [25:0] error;
  logic [12:0] sram_addr;
  logic [30:0] sram_wdata;
  logic [16:0] inject_done;
  logic [25:0] error_set;

  dmc_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (ring_req_valid),
    .sync_out (req_sync)
  );

  // Stop the block's clock outside a ring access. The request synchronizer
  // stays on the free-running clock, so that a request is seen. The gate also
  // opens for the reset, until the acknowledge has fallen, and for every
  // error and injection pulse from the other units. An SRAM access in flight
  // needs no term of its own, because the ring node holds its request until
  // the acknowledge.
  assign unit_enable = rst || req_sync || ring_ack_valid || (|error_set) || (|inject_done);

  dmc_icg u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // take a new access from the ring
  assign take              = req_sync && !ring_ack_valid && !waiting;
  assign sram_access       = (ring_req_write && (ring_req_addr == ADDR_WDATA))
                          || (!ring_req_write && (ring_req_addr == ADDR_RDATA));
  assign memory            = sram_addr[10:8];
  assign channel           = sram_addr[12:11];
  assign sram_memory_valid = (memory <= 3'd4);

  // read a register
  always_comb begin
    case (ring_req_addr)
      ADDR_ID: begin
        read_data = {20'd0, 4'd4, DEPTH_FIELD};
      end
      ADDR_CONTROL: begin
        read_data = {27'd0, refresh_enable, start_point, 1'b0};
      end
      ADDR_STATUS: begin
        read_data = {18'd0, st_failed, st_intake_open, st_fsp, st_point, st_busy, st_started};
      end
      ADDR_AGE_LIMIT: begin
        read_data = {20'd0, age_limit};
      end
      ADDR_INJECT: begin
        read_data = {15'd0, inject};
      end
      ADDR_ERROR: begin
        read_data = {6'd0, error};
      end
      ADDR_SRAM_ADDR: begin
        read_data = {19'd0, sram_addr};
      end
      ADDR_WDATA: begin
        read_data = {1'b0, sram_wdata};
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

  // select the addressed SRAM's answer
  always_comb begin
    if (memory == 3'd3) begin
      target_ack     = tt_acc_ack;
      target_rdata   = tt_acc_rdata;
      target_rerr    = tt_acc_rerr;
      target_refused = 1'b0;
    end else begin
      target_ack     = acc_ack[channel];
      target_rdata   = acc_rdata[31*channel +: 31];
      target_rerr    = acc_rerr[channel];
      target_refused = acc_refused[channel];
    end
  end

  assign finish_sram = waiting && target_ack;

  // answer the ring
  always_comb begin
    answer       = 1'b0;
    answer_data  = read_data;
    answer_error = 1'b0;
    if (take && !(sram_access && sram_memory_valid)) begin
      answer       = 1'b1;
      answer_error = sram_access;
    end else if (finish_sram) begin
      answer       = 1'b1;
      answer_data  = {target_rerr, target_rdata};
      answer_error = target_refused;
    end
  end

  // During a core reset the acknowledge follows the request, and the error
  // response is loaded while no acknowledge is up. An answer already
  // acknowledged stays until the request falls, because the ring node may be
  // capturing it.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ring_ack_valid <= req_sync;
      if (!ring_ack_valid) begin
        ring_rsp_error <= 1'b1;
      end
    end else if (answer) begin
      ring_ack_valid <= 1'b1;
      ring_rsp_error <= answer_error;
    end else begin
      ring_ack_valid <= ring_ack_valid && req_sync;
    end
  end

  assign rsp_load = (rst && !ring_ack_valid) || answer;

  dmc_icg u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (test_mode),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (rst) begin
      ring_rsp_rdata <= 32'd0;
    end else begin
      ring_rsp_rdata <= answer_data;
    end
  end

  // run an SRAM access
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      waiting    <= 1'b0;
      acc_req    <= 4'h0;
      tt_acc_req <= 1'b0;
      acc_write  <= 1'b0;
    end else if (take && sram_access && sram_memory_valid) begin
      waiting    <= 1'b1;
      acc_write  <= ring_req_write;
      tt_acc_req <= (memory == 3'd3);
      for (int ch = 0; ch < 4; ch++) begin
        acc_req[ch] <= (memory != 3'd3) && (channel == 2'(ch));
      end
    end else if (finish_sram) begin
      waiting    <= 1'b0;
      acc_req    <= 4'h0;
      tt_acc_req <= 1'b0;
    end
  end

  assign acc_mem   = memory;
  assign acc_addr  = sram_addr[7:0];
  assign acc_wdata = sram_wdata;

  // write the registers
  assign inject_done = {inj_tt_done, inj_log_done, inj_mr_done, inj_delay_done, inj_desc_done};
  assign error_set   = {err_request, err_phy_wait, err_train, err_tt_parity, err_log_parity, err_mr_parity, err_delay_parity, err_desc_parity};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      refresh_enable <= 1'b0;
      start_point    <= 3'd0;
      start_req      <= 1'b0;
      age_limit      <= 12'd256;
      inject         <= 17'd0;
      error          <= 26'd0;
      sram_addr      <= 13'd0;
    end else begin
      start_req <= 1'b0;

      // set control and limits
      if (take && ring_req_write && (ring_req_addr == ADDR_CONTROL)) begin
        refresh_enable <= ring_req_wdata[4];
        start_point    <= ring_req_wdata[3:1];
        start_req      <= ring_req_wdata[0];
      end
      if (take && ring_req_write && (ring_req_addr == ADDR_AGE_LIMIT)) begin
        age_limit <= ring_req_wdata[11:0];
      end

      // arm parity injection until the write it is for
      if (take && ring_req_write && (ring_req_addr == ADDR_INJECT)) begin
        inject <= ring_req_wdata[16:0];
      end else begin
        inject <= inject & ~inject_done;
      end

      // set error flags, clear by writing one
      if (take && ring_req_write && (ring_req_addr == ADDR_ERROR)) begin
        error <= (error & ~ring_req_wdata[25:0]) | error_set;
      end else begin
        error <= error | error_set;
      end

      // step the SRAM word address after each access that was not refused
      if (take && ring_req_write && (ring_req_addr == ADDR_SRAM_ADDR)) begin
        sram_addr <= ring_req_wdata[12:0];
      end else if (finish_sram && !target_refused) begin
        sram_addr[7:0] <= sram_addr[7:0] + 8'd1;
      end
    end
  end

  assign wdata_load = rst || (take && ring_req_write && (ring_req_addr == ADDR_WDATA));

  dmc_icg u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (test_mode),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (rst) begin
      sram_wdata <= 31'd0;
    end else begin
      sram_wdata <= ring_req_wdata[30:0];
    end
  end

  assign cfg_refresh_enable = refresh_enable;
  assign cfg_age_limit      = age_limit;
  assign inj_desc           = inject[3:0];
  assign inj_delay          = inject[7:4];
  assign inj_mr             = inject[11:8];
  assign inj_log            = inject[15:12];
  assign inj_tt             = inject[16];

endmodule
