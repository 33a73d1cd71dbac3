// Pulse allocator. A candidate goes to the lowest-numbered free generator,
// which is then busy for PULSE_LEN samples, or is dropped when none is free.
// The free mask is a register that each generator's expiry flag sets a cycle
// ahead, so the decision loop is only the mask, a priority pick and the mask
// update, and the busy counters are loaded from the registered grant.
module allocator #(
  parameter int GENERATORS = cfr_pkg::GENS_PER_PASS,
  parameter int PULSE_LEN  = cfr_pkg::PULSE_LEN
) (
  input  logic                  comp_clk,
  input  logic                  comp_rst,
  input  logic                  candidate,
  output logic [GENERATORS-1:0] grant,
  output logic                  drop
);

  localparam int COUNT_BITS = $clog2(PULSE_LEN);

  // The counter is loaded one cycle after the decision and the expiry flag is
  // registered, which together take three cycles off the busy time.
  localparam int COUNT_START = PULSE_LEN - 3;

  logic [GENERATORS-1:0] free, expire, pick, take;
  logic [COUNT_BITS-1:0] remaining [GENERATORS];

  // decision
  assign pick = free & (~free + 1'b1);
  assign take = candidate ? pick : '0;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      free  <= '1;
      grant <= '0;
      drop  <= 1'b0;
    end else begin
      free  <= (free & ~take) | expire;
      grant <= take;
      drop  <= candidate && free == '0;
    end
  end

  // busy counters and expiry
  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      expire <= '0;
      for (int g = 0; g < GENERATORS; g++) remaining[g] <= '0;
    end else begin
      for (int g = 0; g < GENERATORS; g++) begin
        if (grant[g])
          remaining[g] <= COUNT_BITS'(COUNT_START);
        else if (remaining[g] != '0)
          remaining[g] <= remaining[g] - 1'b1;
        expire[g] <= remaining[g] == COUNT_BITS'(1);
      end
    end
  end

endmodule
