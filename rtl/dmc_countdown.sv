// Timing down-counter

module dmc_countdown #(
  parameter int WIDTH   = 7,
  parameter int SOURCES = 1,
  parameter bit LATER   = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [SOURCES-1:0]       load,
  input  logic [SOURCES*WIDTH-1:0] value,
  output logic                     expired
);

  logic [WIDTH-1:0]   count;
  logic [WIDTH-1:0]   decremented;
  logic [SOURCES-1:0] later;
  logic [WIDTH-1:0]   count_next;

  // count down to zero and stay there
  assign decremented = expired ? count : count - WIDTH'(1);

  // With LATER set, a load keeps the later of the running and the new expiry,
  // and the compare with the undecremented count runs in parallel with the
  // grant. Without it a load replaces the count, which is used only where every
  // load finds the counter expired. The sources of one counter never load in
  // the same cycle.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      later[s] = !LATER || (value[s*WIDTH +: WIDTH] >= count);
    end
  end

  always_comb begin
    count_next = decremented;
    for (int s = 0; s < SOURCES; s++) begin
      if (load[s] && later[s]) begin
        count_next = value[s*WIDTH +: WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign expired = (count == '0);

endmodule
