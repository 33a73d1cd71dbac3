// Windowed peak test on the composite power. A sample is a candidate when its
// power exceeds T^2, is strictly larger than the W samples before it and at
// least as large as the W samples after it. We compare each new power with
// the eight before it once, keep the results as bits and look at all of them
// when the eighth later sample has arrived, thirteen cycles after the input.
// The key beside each candidate is its power without the low 18 bits.
module peak_detector (
  input  logic          comp_clk,
  input  logic          comp_rst,
  input  cfr_pkg::iq18_t x,
  input  logic   [35:0] threshold_sq,  // for the sample eleven cycles after x
  input  logic    [3:0] window,        // for the sample twelve cycles after x
  input  logic          enable,        // as window
  output logic          candidate,
  output logic   [17:0] key
);

  localparam int SPAN = 8;

  // power
  logic [35:0] square_i, square_q;
  logic [35:0] power;
  logic  [1:0] settled;

  registered_multiplier u_square_i (
    .clk     (comp_clk),
    .a       (x.i),
    .b       (x.i),
    .product (square_i)
  );

  registered_multiplier u_square_q (
    .clk     (comp_clk),
    .a       (x.q),
    .b       (x.q),
    .product (square_q)
  );

  // The multiplier registers have no reset, so the power stays zero until
  // they hold samples from after the reset.
  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      settled <= '0;
      power   <= '0;
    end else begin
      settled <= {settled[0], 1'b1};
      power   <= settled[1] ? square_i + square_q : '0;
    end
  end

  // power history, earlier[k] is k samples before power
  logic [35:0] earlier [1:SPAN];

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      for (int k = 1; k <= SPAN; k++) earlier[k] <= '0;
    end else begin
      earlier[1] <= power;
      for (int k = 2; k <= SPAN; k++) earlier[k] <= earlier[k-1];
    end
  end

  // pairwise tests, not_less[k] is m(n - k) >= m(n) for the newest n
  logic [SPAN:1] not_less;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst)
      not_less <= '0;
    else
      for (int k = 1; k <= SPAN; k++) not_less[k] <= earlier[k] >= power;
  end

  // Align every test on the sample under test. The test against a later
  // sample arrives k cycles after the sample itself, so it waits SPAN - k
  // cycles. The tests against earlier samples arrive with the sample and
  // wait SPAN cycles.
  logic [SPAN:1] ahead_pipe [SPAN];
  logic [SPAN:1] behind_pipe [SPAN];
  logic [SPAN:1] ahead_ok, behind_ok;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      for (int s = 0; s < SPAN; s++) begin
        ahead_pipe[s]  <= '0;
        behind_pipe[s] <= '0;
      end
    end else begin
      ahead_pipe[0]  <= not_less;
      behind_pipe[0] <= ~not_less;
      for (int s = 1; s < SPAN; s++) begin
        ahead_pipe[s]  <= ahead_pipe[s-1];
        behind_pipe[s] <= behind_pipe[s-1];
      end
    end
  end

  always_comb begin
    for (int k = 1; k <= SPAN; k++) ahead_ok[k] = k == SPAN ? not_less[k] : ahead_pipe[SPAN-k-1][k];
    behind_ok = behind_pipe[SPAN-1];
  end

  // threshold, on the power that has just left the history
  logic        above;
  logic [17:0] key_tested;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      above      <= 1'b0;
      key_tested <= '0;
      key        <= '0;
    end else begin
      above      <= earlier[SPAN] > threshold_sq;
      key_tested <= earlier[SPAN][35:18];
      key        <= key_tested;
    end
  end

  // decision, W outside 2 to 8 is taken as 8
  logic [SPAN:1] outside;
  logic [3:0]    span;

  always_comb begin
    span = window < 4'd2 || window > 4'(SPAN) ? 4'(SPAN) : window;
    for (int k = 1; k <= SPAN; k++) outside[k] = 4'(k) > span;
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst)
      candidate <= 1'b0;
    else
      candidate <= enable && above && &(outside | (ahead_ok & behind_ok));
  end

endmodule
