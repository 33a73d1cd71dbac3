// Direct form of the sequential allocation rule, for simulation and formal checks only
module allocator_reference #(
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

  logic [COUNT_BITS-1:0] busy [GENERATORS];
  logic [17:0]           held_key [GENERATORS];
  logic [GENERATORS-1:0] free, take;
  logic                  win;
  int                    victim;

  // lowest-numbered free generator, else the busy one with the smallest key
  always_comb begin
    take   = '0;
    victim = 0;
    for (int g = GENERATORS - 1; g >= 0; g--) begin
      free[g] = busy[g] == '0;
      if (free[g]) take = GENERATORS'(1) << g;
    end
    for (int g = 1; g < GENERATORS; g++)
      if (held_key[g] < held_key[victim]) victim = g;
    win = free == '0 && preempt_enable && key > held_key[victim];
    if (win) take = GENERATORS'(1) << victim;
    if (!candidate) take = '0;
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      grant   <= '0;
      drop    <= 1'b0;
      preempt <= 1'b0;
      for (int g = 0; g < GENERATORS; g++) begin
        busy[g]     <= '0;
        held_key[g] <= '0;
      end
    end else begin
      grant   <= take;
      drop    <= candidate && free == '0 && !win;
      preempt <= candidate && win;
      for (int g = 0; g < GENERATORS; g++) begin
        if (take[g]) begin
          busy[g]     <= COUNT_BITS'(PULSE_LEN - 1);
          held_key[g] <= key;
        end else if (busy[g] != '0) begin
          busy[g] <= busy[g] - 1'b1;
        end
      end
    end
  end

endmodule
