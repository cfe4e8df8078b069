// Mode-register write sequencer

module dmc_mrw (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // sequencer: start checks the image words, commit writes them, cancel drops a check
  input  logic        start,
  input  logic        commit,
  input  logic        cancel,
  input  logic [2:0]  point,
  input  logic        fsp_current,
  input  logic        fsp_target,
  output logic        done,
  output logic        error,
  output logic        err_mr_parity,
  output logic        busy,

  // command to the picker, registered
  input  logic [1:0]  mrw_ok,
  input  logic        timers_idle,
  output logic        request,
  output logic        request_rank,
  input  logic        grant,
  output logic [6:0]  mr_address,
  output logic [7:0]  mr_operand,

  // parity injection
  input  logic        inj_mr,
  output logic        inj_mr_done,

  // register access to the MR-image SRAM
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [30:0] acc_wdata,
  output logic        acc_ack,
  output logic [30:0] acc_rdata,
  output logic        acc_rerr
);

  localparam logic [3:0] IDLE      = 4'd0;
  localparam logic [3:0] CHECK     = 4'd1;
  localparam logic [3:0] FIRST     = 4'd2;
  localparam logic [3:0] READ      = 4'd3;
  localparam logic [3:0] LOOK      = 4'd4;
  localparam logic [3:0] WORD      = 4'd5;
  localparam logic [3:0] STEP      = 4'd6;
  localparam logic [3:0] LAST      = 4'd7;
  localparam logic [3:0] NEXT_RANK = 4'd8;
  localparam logic [3:0] SETTLE    = 4'd9;
  localparam logic [3:0] FAIL      = 4'd10;
  localparam logic [3:0] CHECKED   = 4'd11;

  localparam logic [6:0] MR16 = 7'd16;

  logic [3:0]  state;
  logic [2:0]  point_q;
  logic        current_q;
  logic        target_q;
  logic [4:0]  index;
  logic        check_issued;
  logic        check_pending;
  logic        check_error;
  logic        fsm_read;
  logic [33:0] read_data;
  logic        parity_error;
  logic        access_start;
  logic        access_read;
  logic        access_write;
  logic        access_read_data;
  logic        access_parity;
  logic        busy_q;
  logic        unit_enable;
  logic        unit_clk;

  // Stop the writer's clock while it is idle. The gate opens for a start, a
  // ring access and the reset, and stays open one cycle after the writer
  // returns to IDLE, so that done and error fall.
  assign unit_enable = rst || start || acc_req || busy || busy_q;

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

  assign parity_error = ^read_data;

  // Every image word of both ranks is read once for parity and reported, and
  // the writes begin only on commit, which the sequencer sends when no channel
  // found an error. The SRAM stays reserved in between, so the checked words
  // are the ones written.
  assign fsm_read = (state == CHECK && !check_issued) || (state == READ);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state         <= IDLE;
      point_q       <= '0;
      current_q     <= 1'b0;
      target_q      <= 1'b0;
      index         <= '0;
      check_issued  <= 1'b0;
      check_pending <= 1'b0;
      check_error   <= 1'b0;
      mr_address    <= '0;
      mr_operand    <= '0;
      done          <= 1'b0;
      error         <= 1'b0;
      err_mr_parity <= 1'b0;
    end else begin
      done          <= 1'b0;
      error         <= 1'b0;
      err_mr_parity <= 1'b0;
      check_pending <= (state == CHECK) && !check_issued;
      case (state)
        IDLE: begin
          if (start) begin
            state        <= CHECK;
            point_q      <= point;
            current_q    <= fsp_current;
            target_q     <= fsp_target;
            index        <= '0;
            check_issued <= 1'b0;
            check_error  <= 1'b0;
          end
        end

        // read all 32 words, one a cycle
        CHECK: begin
          if (!check_issued) begin
            index        <= index + 5'd1;
            check_issued <= (index == 5'd31);
          end
          if (check_pending && parity_error) begin
            check_error <= 1'b1;
          end
          if (check_issued && !check_pending) begin
            if (check_error) begin
              state         <= FAIL;
              err_mr_parity <= 1'b1;
            end else begin
              state <= CHECKED;
              done  <= 1'b1;
            end
          end
        end

        // wait for every channel's check
        CHECKED: begin
          if (cancel) begin
            state <= IDLE;
          end else if (commit) begin
            state      <= FIRST;
            index      <= '0;
            mr_address <= MR16;
            mr_operand <= {5'd0, current_q, 1'b0, target_q};
          end
        end

        // MR16 with FSP-WR at the target
        FIRST: begin
          if (grant) begin
            state <= READ;
          end
        end

        READ: begin
          state <= LOOK;
        end

        // write the word if its valid bit is set
        LOOK: begin
          if (parity_error) begin
            state         <= FAIL;
            err_mr_parity <= 1'b1;
          end else if (read_data[15]) begin
            state      <= WORD;
            mr_address <= read_data[14:8];
            mr_operand <= read_data[7:0];
          end else begin
            state <= STEP;
          end
        end

        WORD: begin
          if (grant) begin
            state <= STEP;
          end
        end

        // the fields change only a cycle after a grant, when the encoder has taken them
        STEP: begin
          if (index[3:0] == 4'd15) begin
            state      <= LAST;
            mr_address <= MR16;
            mr_operand <= {5'd0, target_q, 1'b0, target_q};
          end else begin
            state <= READ;
            index <= index + 5'd1;
          end
        end

        // MR16 with FSP-OP at the target
        LAST: begin
          if (grant) begin
            state <= index[4] ? SETTLE : NEXT_RANK;
          end
        end

        NEXT_RANK: begin
          state      <= FIRST;
          index      <= 5'd16;
          mr_address <= MR16;
          mr_operand <= {5'd0, current_q, 1'b0, target_q};
        end

        SETTLE: begin
          if (timers_idle) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        FAIL: begin
          state <= IDLE;
          done  <= 1'b1;
          error <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request a write slot when the rank's tMRW has passed
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= ((state == FIRST) || (state == WORD) || (state == LAST)) && mrw_ok[index[4]] && !grant;
    end
  end

  assign request_rank = index[4];
  assign busy         = (state != IDLE);

  // serve register access while no switch uses the SRAM
  assign access_start = acc_req && !acc_ack && !access_read_data && (state == IDLE) && !start;
  assign access_read  = access_start && !acc_write;
  assign access_write = access_start && acc_write;

  assign access_parity = (^acc_wdata) ^ inj_mr;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      access_read_data <= 1'b0;
      acc_ack          <= 1'b0;
      acc_rdata        <= '0;
      acc_rerr         <= 1'b0;
      inj_mr_done      <= 1'b0;
    end else begin
      access_read_data <= access_read;
      acc_ack          <= access_write || access_read_data;
      inj_mr_done      <= access_write && inj_mr;
      if (access_read_data) begin
        acc_rdata <= read_data[30:0];
        acc_rerr  <= parity_error;
      end
    end
  end

  dmc_sram_mr u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (fsm_read || access_start),
    .write      (access_write),
    .addr       (fsm_read ? {point_q, index} : acc_addr),
    .write_data ({access_parity, 2'd0, acc_wdata}),
    .read_data  (read_data)
  );

endmodule
