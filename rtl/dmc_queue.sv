// Request queue

module dmc_queue #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_mode,

  // allocation
  input  logic                               alloc_valid,
  input  logic [45:0]                        alloc_desc,
  output logic                               entry_returned,

  // grant of this cycle; a column command leaves the queue
  input  logic [QUEUE_DEPTH-1:0]             grant,
  input  logic                               grant_cas,

  // registered grant
  input  logic [QUEUE_DEPTH-1:0]             granted,
  input  logic                               granted_cas,
  input  logic                               granted_act,
  input  logic [3:0]                         granted_bank,
  input  logic                               granted_rank,

  // open rows of the bank machines
  input  logic [16*18-1:0]                   bank_row,
  input  logic [15:0]                        bank_rank,

  // entry state
  output logic [QUEUE_DEPTH-1:0]             entry_valid,
  output logic [QUEUE_DEPTH-1:0]             entry_rank,
  output logic [4*QUEUE_DEPTH-1:0]           entry_bank,
  output logic [QUEUE_DEPTH-1:0]             entry_write,
  output logic [QUEUE_DEPTH-1:0]             entry_bl32,
  output logic [QUEUE_DEPTH-1:0]             entry_auto_precharge,
  output logic [2*QUEUE_DEPTH-1:0]           entry_priority,
  output logic [QUEUE_DEPTH-1:0]             entry_row_match,
  output logic [QUEUE_DEPTH-1:0]             entry_blocked,
  output logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] older,
  output logic [15:0]                        bank_queued,
  output logic                               empty,

  // command fields of the registered grant
  output logic [17:0]                        granted_row,
  output logic [5:0]                         granted_column,

  // descriptor word read for the tag
  output logic                               tag_read_valid,
  output logic [45:0]                        tag_read_data,

  // parity injection
  input  logic                               inj_desc,
  output logic                               inj_desc_done,

  // register access to the descriptor SRAM
  input  logic                               acc_req,
  input  logic                               acc_write,
  input  logic [4:0]                         acc_addr,
  input  logic [30:0]                        acc_wdata,
  output logic                               acc_ack,
  output logic [30:0]                        acc_rdata,
  output logic                               acc_rerr,
  output logic                               acc_refused
);

  localparam int D = QUEUE_DEPTH;

  // descriptor fields of the allocated request; the bank index is {bank group, bank}
  logic        new_rank;
  logic [3:0]  new_bank;
  logic [17:0] new_row;
  logic [5:0]  new_column;
  logic        new_write;
  logic        new_bl32;
  logic        new_auto_precharge;
  logic [1:0]  new_priority;

  assign new_write          = alloc_desc[12];
  assign new_rank           = alloc_desc[13];
  assign new_bank           = {alloc_desc[15:14], alloc_desc[17:16]};
  assign new_row            = alloc_desc[35:18];
  assign new_column         = alloc_desc[41:36];
  assign new_bl32           = alloc_desc[42];
  assign new_auto_precharge = alloc_desc[43];
  assign new_priority       = alloc_desc[45:44];

  // entry fields
  logic        rank_q [D];
  logic [3:0]  bank_q [D];
  logic [17:0] row_q [D];
  logic [5:0]  column_q [D];
  logic        write_q [D];
  logic        bl32_q [D];
  logic        auto_precharge_q [D];
  logic [1:0]  priority_q [D];

  logic [D-1:0] valid;
  logic [D-1:0] row_match;
  logic [D-1:0] leaving;
  logic [D-1:0] held;
  logic [D-1:0] alloc;
  logic [4:0]   alloc_index;
  logic [D-1:0] overlap;

  // hold a departed entry for two cycles, until its descriptor word has been read
  assign leaving = granted & {D{granted_cas}};

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= leaving;
    end
  end

  assign entry_returned = |held;

  // Register the lowest entry that will be free in the next cycle: not valid,
  // not leaving and not taken now. The two's complement isolates its bit, and
  // the clock gates of the entries see only an AND after a flop.
  logic [D-1:0] free_next;
  logic [D-1:0] lowest_free;

  assign free_next = ~valid & ~leaving & ~alloc;

  always_ff @(posedge clk) begin
    if (rst) begin
      lowest_free <= D'(1);
    end else begin
      lowest_free <= free_next & (~free_next + D'(1));
    end
  end

  assign alloc = lowest_free & {D{alloc_valid}};

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < D; i++) begin
      if (lowest_free[i]) begin
        alloc_index = alloc_index | 5'(i);
      end
    end
  end

  // set and clear the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= alloc | (valid & ~(grant & {D{grant_cas}}));
    end
  end

  // Broadcast an activate's row to the entries one cycle after the bank row
  // register takes it, to keep the row mux off the wide compare. The bank
  // machine reports busy until then.
  logic        broadcast_act;
  logic [3:0]  broadcast_bank;
  logic        broadcast_rank;
  logic [17:0] broadcast_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_act <= 1'b0;
    end else begin
      broadcast_act <= granted_act;
    end
  end

  always_ff @(posedge clk) begin
    if (granted_act) begin
      broadcast_bank <= granted_bank;
      broadcast_rank <= granted_rank;
      broadcast_row  <= granted_row;
    end
  end

  // compare the new request with its bank's open row, bypassing the row not yet in the bank
  logic        bypass_act;
  logic [17:0] open_row_sel;
  logic        new_row_match;

  assign bypass_act   = granted_act && (granted_bank == new_bank);
  assign open_row_sel = bank_row[18*new_bank +: 18];

  always_comb begin
    if (bypass_act) begin
      new_row_match = (granted_row == new_row) && (granted_rank == new_rank);
    end else begin
      new_row_match = (open_row_sel == new_row) && (bank_rank[new_bank] == new_rank);
    end
  end

  // store the entries, each behind its own clock gate
  for (genvar i = 0; i < D; i++) begin : g_entry
    logic entry_clk;
    logic same_block;

    dmc_icg u_gate (
      .clk         (clk),
      .enable      (alloc[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic        rank;
    logic [3:0]  bank;
    logic [17:0] row;
    logic [5:0]  column;
    logic        write;
    logic        bl32;
    logic        auto_precharge;
    logic [1:0]  priority_level;

    always_ff @(posedge entry_clk) begin
      rank           <= new_rank;
      bank           <= new_bank;
      row            <= new_row;
      column         <= new_column;
      write          <= new_write;
      bl32           <= new_bl32;
      auto_precharge <= new_auto_precharge;
      priority_level <= new_priority;
    end

    assign rank_q[i]           = rank;
    assign bank_q[i]           = bank;
    assign row_q[i]            = row;
    assign column_q[i]         = column;
    assign write_q[i]          = write;
    assign bl32_q[i]           = bl32;
    assign auto_precharge_q[i] = auto_precharge;
    assign priority_q[i]       = priority_level;

    // follow activates to the entry's bank
    always_ff @(posedge clk) begin
      if (alloc[i]) begin
        row_match[i] <= new_row_match;
      end else if (broadcast_act && (bank_q[i] == broadcast_bank)) begin
        row_match[i] <= (row_q[i] == broadcast_row) && (rank_q[i] == broadcast_rank);
      end
    end

    // compare the 64-byte block, and the column's low bit too when both are BL16
    assign same_block = (rank_q[i] == new_rank)
                     && (bank_q[i] == new_bank)
                     && (row_q[i] == new_row)
                     && (column_q[i][5:1] == new_column[5:1])
                     && ((column_q[i][0] == new_column[0]) || bl32_q[i] || new_bl32);

    assign overlap[i] = valid[i] && same_block && (write_q[i] || new_write);

    assign entry_valid[i]               = valid[i];
    assign entry_rank[i]                = rank_q[i];
    assign entry_bank[4*i +: 4]         = bank_q[i];
    assign entry_write[i]               = write_q[i];
    assign entry_bl32[i]                = bl32_q[i];
    assign entry_auto_precharge[i]      = auto_precharge_q[i];
    assign entry_priority[2*i +: 2]     = priority_q[i];
    assign entry_row_match[i]           = row_match[i];
  end

  // Age and overlap are kept once per pair of entries (i < j). The age bit is
  // set when j is the younger one; the overlap bit records a pair that must
  // leave in acceptance order.
  logic [D-1:0] conflict [D];

  for (genvar i = 0; i < D; i++) begin : g_pair_row
    assign older[i*D+i]  = 1'b0;
    assign conflict[i][i] = 1'b0;
    for (genvar j = i + 1; j < D; j++) begin : g_pair
      logic age;
      logic pair_overlap;

      // a free entry overlaps nothing, so the new entry's compare is the OR of both
      always_ff @(posedge clk) begin
        if (alloc[i] || alloc[j]) begin
          age          <= alloc[j];
          pair_overlap <= overlap[i] || overlap[j];
        end
      end

      assign older[i*D+j]   = age;
      assign older[j*D+i]   = !age;
      assign conflict[i][j] = pair_overlap;
      assign conflict[j][i] = pair_overlap;
    end
  end

  // an entry waits for every older overlapping entry to leave
  always_comb begin
    for (int i = 0; i < D; i++) begin
      entry_blocked[i] = 1'b0;
      for (int j = 0; j < D; j++) begin
        entry_blocked[i] = entry_blocked[i] || (conflict[i][j] && valid[j] && older[j*D+i]);
      end
    end
  end

  // register the queued entries per bank for the refresh choice
  logic [15:0] bank_queued_next;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic any;
      any = 1'b0;
      for (int i = 0; i < D; i++) begin
        any = any || (valid[i] && (bank_q[i] == 4'(b)));
      end
      bank_queued_next[b] = any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_queued <= '0;
    end else begin
      bank_queued <= bank_queued_next;
    end
  end

  // select the fields of the registered grant
  always_comb begin
    granted_row    = '0;
    granted_column = '0;
    for (int i = 0; i < D; i++) begin
      granted_row    = granted_row | (row_q[i] & {18{granted[i]}});
      granted_column = granted_column | (column_q[i] & {6{granted[i]}});
    end
  end

  // read the descriptor word two cycles after the grant
  logic       read_pending;
  logic [4:0] read_addr;
  logic [4:0] granted_index;

  always_comb begin
    granted_index = '0;
    for (int i = 0; i < D; i++) begin
      if (granted[i]) begin
        granted_index = granted_index | 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending   <= 1'b0;
      tag_read_valid <= 1'b0;
    end else begin
      read_pending   <= granted_cas;
      tag_read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (granted_cas) begin
      read_addr <= granted_index;
    end
  end

  // serve register access when the SRAM port is free
  logic        access_read;
  logic        access_read_data;
  logic        access_write;
  logic        access_refuse;
  logic        access_start;
  logic        write_enable;
  logic [4:0]  write_addr;
  logic [44:0] write_word;
  logic        write_parity;
  logic [45:0] read_data;

  assign access_start = acc_req && !acc_ack && !access_read_data;
  assign access_read  = access_start && !acc_write && !read_pending;
  assign access_write = access_start && acc_write && empty && !alloc_valid;

  // Refuse a register write at once while the queue holds a request, or while
  // the intake stores a descriptor in this cycle. Waiting for an empty queue
  // could stall the ring for as long as requests keep coming.
  assign access_refuse = access_start && acc_write && !(empty && !alloc_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read_data <= 1'b0;
      acc_ack          <= 1'b0;
      acc_rdata        <= '0;
      acc_rerr         <= 1'b0;
      acc_refused      <= 1'b0;
    end else begin
      access_read_data <= access_read;
      acc_ack          <= access_write || access_refuse || access_read_data;
      acc_refused      <= access_refuse;
      if (access_read_data) begin
        acc_rdata <= read_data[30:0];
        acc_rerr  <= ^read_data;
      end
    end
  end

  // write port: allocation first, then register writes; injection inverts the parity of either
  logic inject;
  logic inject_used;

  assign write_enable = alloc_valid || access_write;
  assign write_addr   = alloc_valid ? alloc_index : acc_addr;
  assign write_word   = alloc_valid ? {17'd0, alloc_desc[45:36], alloc_desc[17:0]} : {14'd0, acc_wdata};
  assign write_parity = (^write_word) ^ inject;

  // Inject into the first write after arming only. The register bit clears
  // two cycles after that write, and allocations may come every cycle.
  assign inject = inj_desc && !inject_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      inj_desc_done <= 1'b0;
      inject_used   <= 1'b0;
    end else begin
      inj_desc_done <= write_enable && inject;
      if (write_enable && inject) begin
        inject_used <= 1'b1;
      end else if (!inj_desc) begin
        inject_used <= 1'b0;
      end
    end
  end

  dmc_sram_desc u_sram (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_pending || access_read),
    .read_addr    (read_pending ? read_addr : acc_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({write_parity, write_word})
  );

  assign tag_read_data = read_data;

  assign empty = !(|valid) && !granted_cas && !(|held) && !read_pending && !tag_read_valid;

endmodule
