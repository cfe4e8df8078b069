// Request intake

module dmc_intake #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_desc,

  // intake control and free entries
  input  logic        intake_open,
  input  logic        entry_returned,

  // request for the queue, one cycle after acceptance
  output logic        alloc_valid,
  output logic [45:0] alloc_desc,

  // refused request waiting for the tag port
  output logic        refused_ready,
  output logic [11:0] refused_tag,
  input  logic        refused_taken,

  output logic        err_request,
  output logic        busy
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic                    accept;
  logic                    bad;
  logic [6:0]              byte_parity;
  logic                    request_clk;
  logic [45:0]             request;
  logic                    refused;
  logic                    refused_waited;
  logic                    refused_next;
  logic [CREDIT_WIDTH-1:0] credit;
  logic [CREDIT_WIDTH-1:0] credit_next;
  logic                    ready;

  assign accept = req_valid && ready;

  // check the descriptor at the port: parity of bytes 0 to 6, parity of the parity bits, reserved field
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      byte_parity[i] = ^{req_desc[8*i +: 8], req_desc[56+i]};
    end
  end

  assign bad = (|byte_parity) || (^req_desc[63:56]) || (|req_desc[55:46]);

  // capture the request
  dmc_icg u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= req_desc[45:0];
  end

  // hold a refused request; its tag may take the port from the second cycle after acceptance
  assign refused_next = (accept && bad) || (refused && !refused_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid    <= 1'b0;
      refused        <= 1'b0;
      refused_waited <= 1'b0;
      err_request    <= 1'b0;
    end else begin
      alloc_valid    <= accept && !bad;
      refused        <= refused_next;
      refused_waited <= refused && !refused_taken;
      err_request    <= accept && bad;
    end
  end

  // Entry credits; a refused request takes none. Both outcomes are prepared
  // from flops, so the port's parity check only selects between them.
  logic                    take;
  logic [CREDIT_WIDTH-1:0] credit_kept;
  logic [CREDIT_WIDTH-1:0] credit_taken;
  logic                    left_kept;
  logic                    left_taken;

  assign take         = accept && !bad;
  assign credit_kept  = credit + CREDIT_WIDTH'(entry_returned);
  assign credit_taken = credit - CREDIT_WIDTH'(!entry_returned);
  assign left_kept    = (credit != '0) || entry_returned;
  assign left_taken   = (credit > CREDIT_WIDTH'(1)) || entry_returned;
  assign credit_next  = take ? credit_taken : credit_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_WIDTH'(QUEUE_DEPTH);
      ready  <= 1'b0;
    end else begin
      credit <= credit_next;
      ready  <= intake_open && !refused_next && (take ? left_taken : left_kept);
    end
  end

  assign req_ready     = ready;
  assign alloc_desc    = request;
  assign refused_ready = refused && refused_waited;
  assign refused_tag   = request[11:0];
  assign busy          = alloc_valid || refused;

endmodule
