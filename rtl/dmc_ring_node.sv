// Register ring node

module dmc_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_block,
  input  logic        test_mode,

  // ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // core reset state, from the core domain
  input  logic        core_rst,

  // request to the register block, held while in flight
  output logic        req_valid,
  output logic        req_write,
  output logic [3:0]  req_addr,
  output logic [30:0] req_wdata,

  // response from the register block, held while in flight
  input  logic        ack_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  localparam logic [7:0] LAST_ADDRESS = 8'h08;

  logic        ack_sync;
  logic        core_rst_sync;

  // reset held off by flits
  logic [2:0]  recent_flits;
  logic        node_reset;
  logic        out_block;

  // incoming flit
  logic [1:0]  in_kind;
  logic [3:0]  in_hop;
  logic        in_spare;
  logic [7:0]  in_addr;
  logic        in_request;
  logic        forward;
  logic        local_access;
  logic        local_error;
  logic        local_accept;
  logic [47:0] forward_flit;
  logic [47:0] error_flit;

  // access held in the node
  logic        busy;
  logic        answer_due;
  logic        hold_request;
  logic        hold_write;
  logic        hold_spare;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        launch;
  logic        launch_load;
  logic        retire;
  logic        complete;
  logic [31:0] complete_data;
  logic [47:0] complete_flit;

  // response waiting for a free slot
  logic        store_valid;
  logic [47:0] store_flit;
  logic        store_load;
  logic [47:0] store_next;
  logic        out_valid;
  logic        hold_clk;
  logic        launch_clk;
  logic        store_clk;

  dmc_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .async_in (ack_valid),
    .sync_out (ack_sync)
  );

  dmc_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk      (clk),
    .async_in (core_rst),
    .sync_out (core_rst_sync)
  );

  // The master leaves reset with ring_rst_n and may send a flit in the first
  // ring cycle after it, while the synchronized reset is still releasing. The
  // master is silent during a reset, so a flit in the last three cycles means
  // that the reset is over, and the node runs from that flit on.
  always_ff @(posedge clk) begin
    recent_flits <= {recent_flits[1:0], ring_in_valid};
  end

  assign node_reset = rst && !ring_in_valid && (recent_flits == 3'b000);
  assign out_block  = ring_block && (recent_flits == 3'b000);

  // decode the incoming flit
  assign in_kind      = ring_in_data[47:46];
  assign in_hop       = ring_in_data[45:42];
  assign in_spare     = ring_in_data[40];
  assign in_addr      = ring_in_data[39:32];
  assign in_request   = !in_kind[1];
  assign forward      = ring_in_valid && (!in_request || (in_hop != 4'd0));
  assign local_access = ring_in_valid && in_request && (in_hop == 4'd0);
  assign local_error  = local_access && (busy || core_rst_sync || (in_addr > LAST_ADDRESS));
  assign local_accept = local_access && !local_error;

  // pass requests with one hop less and responses unchanged
  assign forward_flit = in_request ? {in_kind, in_hop - 4'd1, ring_in_data[41:0]} : ring_in_data;
  assign error_flit   = {1'b1, in_kind[0], 4'd0, 1'b1, in_spare, in_addr, 32'd0};

  // launch once the core has dropped its last acknowledge
  assign launch        = busy && !node_reset && !req_valid && !ack_sync;
  assign retire        = req_valid && ack_sync;
  assign complete      = answer_due && ack_sync;
  assign complete_data = rsp_error ? 32'd0 : (hold_write ? hold_wdata : rsp_rdata);
  assign complete_flit = {1'b1, hold_write, 4'd0, rsp_error, hold_spare, hold_addr, complete_data};

  // A ring reset drops the held access, but its request stays up until the
  // core acknowledges it, and that answer is discarded. The core then sees
  // every handshake whole, and the next access waits for the acknowledge to
  // fall like any other.
  always_ff @(posedge clk) begin
    if (node_reset) begin
      busy       <= 1'b0;
      answer_due <= 1'b0;
    end else begin
      if (local_accept) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (launch) begin
        answer_due <= 1'b1;
      end else if (complete) begin
        answer_due <= 1'b0;
      end
    end
  end

  // While the core is in reset too, the request is raised and held, since
  // the registers then follow it with their acknowledge. It leaves a power-up
  // from a known level this way, and still falls only on an acknowledge.
  // Clearing it instead would break the handshake after a core reset, when
  // the node still sees the reset for up to two ring cycles while the registers
  // already take requests.
  assign hold_request = node_reset && core_rst_sync;

  always_ff @(posedge clk) begin
    if (hold_request || launch) begin
      req_valid <= 1'b1;
    end else if (retire) begin
      req_valid <= 1'b0;
    end
  end

  // capture the accepted request
  dmc_icg u_hold_gate (
    .clk         (clk),
    .enable      (local_accept),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= in_kind[0];
    hold_spare <= in_spare;
    hold_addr  <= in_addr;
    hold_wdata <= ring_in_data[31:0];
  end

  // Hold the fields to the core until the next launch. A request raised in
  // a reset reads ID, which changes nothing if the core has just left its
  // reset and takes it.
  assign launch_load = launch || (hold_request && !req_valid);

  dmc_icg u_launch_gate (
    .clk         (clk),
    .enable      (launch_load),
    .test_enable (test_mode),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    req_write  <= hold_write && !node_reset;
    req_addr   <= node_reset ? 4'd0 : hold_addr[3:0];
    req_wdata  <= hold_wdata[30:0];
  end

  // pick the flit for the next slot, an older response first
  always_comb begin
    store_load = 1'b0;
    store_next = complete_flit;
    if (forward) begin
      store_load = complete;
    end else if (store_valid) begin
      store_load = complete || local_error;
      store_next = complete ? complete_flit : error_flit;
    end else begin
      store_load = complete && local_error;
      store_next = error_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (node_reset) begin
      out_valid   <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      out_valid <= forward || store_valid || complete || local_error;
      if (store_load) begin
        store_valid <= 1'b1;
      end else if (!forward) begin
        store_valid <= 1'b0;
      end
    end
  end

  dmc_icg u_store_gate (
    .clk         (clk),
    .enable      (store_load),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_flit <= store_next;
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      ring_out_data <= forward_flit;
    end else if (store_valid) begin
      ring_out_data <= store_flit;
    end else if (complete) begin
      ring_out_data <= complete_flit;
    end else begin
      ring_out_data <= error_flit;
    end
  end

  assign ring_out_valid = out_valid && !out_block;

endmodule
