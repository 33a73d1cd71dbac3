// Pulse allocator. A candidate goes to the lowest-numbered free generator,
// which is then busy for PULSE_LEN samples. When none is free and preemption
// is enabled, it takes the generator holding the smallest key if its own key
// is strictly larger, and otherwise it is dropped. The free mask and the
// victim are registers worked out ahead of the next candidate, so the decision
// loop is only the mask, a priority pick, one key compare and the mask update.
module allocator #(
  parameter int GENERATORS = cfr_pkg::GENS_PER_PASS,
  parameter int PULSE_LEN  = cfr_pkg::PULSE_LEN
) (
  input  logic                  comp_clk,
  input  logic                  comp_rst,
  input  logic                  candidate,
  input  logic           [17:0] key,
  input  logic                  preempt_enable,
  output logic [GENERATORS-1:0] grant,
  output logic                  drop,
  output logic                  preempt
);

  localparam int COUNT_BITS = $clog2(PULSE_LEN);

  // The counter is loaded one cycle after the decision and the expiry flag is
  // registered, which together take three cycles off the busy time.
  localparam int COUNT_START = PULSE_LEN - 3;

  logic [GENERATORS-1:0] free, expire, pick, take, victim;
  logic [COUNT_BITS-1:0] remaining [GENERATORS];
  logic [17:0]           victim_key;
  logic                  none_free, win;

  // decision
  assign none_free = free == '0;
  assign win       = candidate && preempt_enable && key > victim_key;
  assign pick      = free & (~free + 1'b1);
  assign take      = !candidate ? '0 : !none_free ? pick : win ? victim : '0;

  // A preempted generator may be about to expire on its old pulse, so the
  // expiry of a generator taken in this cycle or the last is discarded.
  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      free    <= '1;
      grant   <= '0;
      drop    <= 1'b0;
      preempt <= 1'b0;
    end else begin
      free    <= (free | expire) & ~take;
      grant   <= take;
      drop    <= candidate && none_free && !win;
      preempt <= candidate && none_free && win;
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
        expire[g] <= remaining[g] == COUNT_BITS'(1) && !take[g] && !grant[g];
      end
    end
  end

  // Keys of the running pulses and the victim. A key is stored from the
  // registered grant and the victim a cycle later, so both are current three
  // cycles after a grant, which is the closest the peak test puts two
  // candidates. Equal keys leave the lowest-numbered generator as the victim.
  logic [17:0]           key_granted;
  logic [17:0]           held_key [GENERATORS];
  logic [GENERATORS-1:0] smallest;
  logic [17:0]           smallest_key;

  always_comb begin
    smallest_key = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      smallest[g] = 1'b1;
      for (int h = 0; h < GENERATORS; h++) begin
        if (h < g && held_key[g] >= held_key[h]) smallest[g] = 1'b0;
        if (h > g && held_key[g] > held_key[h])  smallest[g] = 1'b0;
      end
      if (smallest[g]) smallest_key = smallest_key | held_key[g];
    end
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      key_granted <= '0;
      victim      <= GENERATORS'(1);
      victim_key  <= '0;
      for (int g = 0; g < GENERATORS; g++) held_key[g] <= '0;
    end else begin
      key_granted <= key;
      for (int g = 0; g < GENERATORS; g++)
        if (grant[g]) held_key[g] <= key_granted;
      victim     <= smallest;
      victim_key <= smallest_key;
    end
  end

endmodule
