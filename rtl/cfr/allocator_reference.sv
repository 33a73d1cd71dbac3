// Direct form of the sequential allocation rule, for simulation and formal checks only
module allocator_reference #(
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

  logic [COUNT_BITS-1:0] busy [GENERATORS];
  logic [GENERATORS-1:0] free, take;

  // lowest-numbered free generator
  always_comb begin
    take = '0;
    for (int g = GENERATORS - 1; g >= 0; g--) begin
      free[g] = busy[g] == '0;
      if (free[g]) take = GENERATORS'(1) << g;
    end
    if (!candidate) take = '0;
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      grant <= '0;
      drop  <= 1'b0;
      for (int g = 0; g < GENERATORS; g++) busy[g] <= '0;
    end else begin
      grant <= take;
      drop  <= candidate && free == '0;
      for (int g = 0; g < GENERATORS; g++) begin
        if (take[g])
          busy[g] <= COUNT_BITS'(PULSE_LEN - 1);
        else if (busy[g] != '0)
          busy[g] <= busy[g] - 1'b1;
      end
    end
  end

endmodule
