// Bank machine

module dmc_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // load values from the active timing registers
  input  logic [6:0]  load_rcd,
  input  logic [6:0]  load_rc,
  input  logic [6:0]  load_ras,
  input  logic [6:0]  load_rtp,
  input  logic [6:0]  load_wr,
  input  logic [8:0]  load_rp,
  input  logic [8:0]  load_rp_auto,
  input  logic [8:0]  load_rpab,
  input  logic [8:0]  load_rfc,

  // commands granted to this bank in this cycle
  input  logic        grant_act,
  input  logic        grant_pre,
  input  logic        grant_read,
  input  logic        grant_write,
  input  logic        grant_auto_precharge,
  input  logic        grant_ref,
  input  logic        grant_preab,
  input  logic        grant_rank,

  // row of an activate, one cycle after its grant
  input  logic        row_write,
  input  logic [17:0] row_data,

  // state for the ready flags, all from flops
  output logic        bank_open,
  output logic        bank_rank,
  output logic        bank_busy,
  output logic        act_ok,
  output logic        pre_ok,
  output logic        cas_ok,
  output logic        idle,
  output logic [17:0] open_row
);

  logic closing;
  logic fresh;
  logic fresh_again;
  logic rcd_expired;
  logic rc_expired;
  logic pre_expired;
  logic rp_expired;
  logic auto_close;
  logic preab_close;
  logic row_clk;

  // close an auto-precharged bank when an explicit precharge would first be legal
  assign auto_close  = closing && pre_expired;
  assign preab_close = grant_preab && bank_open && (bank_rank == grant_rank);

  // track the open state
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_open <= 1'b0;
      bank_rank <= 1'b0;
      closing     <= 1'b0;
      fresh       <= 1'b0;
      fresh_again <= 1'b0;
    end else begin
      fresh       <= grant_act;
      fresh_again <= fresh;
      if (grant_act) begin
        bank_open <= 1'b1;
        bank_rank <= grant_rank;
      end else if (grant_pre || auto_close || preab_close) begin
        bank_open <= 1'b0;
      end
      if (grant_auto_precharge) begin
        closing <= 1'b1;
      end else if (auto_close || preab_close) begin
        closing <= 1'b0;
      end
    end
  end

  // write the open row from the registered grant
  dmc_icg u_row_gate (
    .clk         (clk),
    .enable      (row_write),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    open_row <= row_data;
  end

  // time activate to column command
  dmc_countdown #(.WIDTH(7), .SOURCES(1)) u_rcd (
    .clk     (clk),
    .rst     (rst),
    .load    (grant_act),
    .value   (load_rcd),
    .expired (rcd_expired)
  );

  // time activate to activate
  dmc_countdown #(.WIDTH(7), .SOURCES(1)) u_rc (
    .clk     (clk),
    .rst     (rst),
    .load    (grant_act),
    .value   (load_rc),
    .expired (rc_expired)
  );

  // time activate, read or write to precharge, keeping the later expiry
  dmc_countdown #(.WIDTH(7), .SOURCES(3), .LATER(1'b1)) u_pre (
    .clk     (clk),
    .rst     (rst),
    .load    ({grant_write, grant_read, grant_act}),
    .value   ({load_wr, load_rtp, load_ras}),
    .expired (pre_expired)
  );

  // Precharge or refresh to activate or refresh. Each load finds the counter
  // expired, because a precharge-all comes only after every timer has run out.
  dmc_countdown #(.WIDTH(9), .SOURCES(4)) u_rp (
    .clk     (clk),
    .rst     (rst),
    .load    ({grant_ref, grant_preab, auto_close, grant_pre}),
    .value   ({load_rfc, load_rpab, load_rp_auto, load_rp}),
    .expired (rp_expired)
  );

  // derive the flags
  // the entries learn the new row two cycles after the activate
  assign bank_busy = closing || fresh || fresh_again;
  assign act_ok    = rp_expired && rc_expired;
  assign pre_ok    = pre_expired;
  assign cas_ok    = rcd_expired;
  assign idle      = rcd_expired && rc_expired && pre_expired && rp_expired && !bank_busy;

endmodule
