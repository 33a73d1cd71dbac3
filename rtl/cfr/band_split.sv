// Split of the excess between the bands, four cycles from alpha to its two parts
module band_split (
  input  logic           comp_clk,
  input  cfr_pkg::iq18_t alpha,
  input  logic    [16:0] weight_a,   // at most 65536, for the same sample as alpha
  output cfr_pkg::iq18_t alpha_a,
  output cfr_pkg::iq18_t alpha_b
);

  logic [35:0]    product_i, product_q;
  cfr_pkg::iq18_t alpha_d1, alpha_d2, alpha_d3, part_a;

  // weight times excess
  registered_multiplier u_product_i (
    .clk     (comp_clk),
    .a       ({1'b0, weight_a}),
    .b       (alpha.i),
    .product (product_i)
  );

  registered_multiplier u_product_q (
    .clk     (comp_clk),
    .a       ({1'b0, weight_a}),
    .b       (alpha.q),
    .product (product_q)
  );

  always_ff @(posedge comp_clk) begin
    alpha_d1 <= alpha;
    alpha_d2 <= alpha_d1;
  end

  // A weight of at most 1.0 keeps the rounded part inside 18 bits.
  always_ff @(posedge comp_clk) begin
    part_a.i <= 18'((($signed(product_i) >>> 15) + 36'sd1) >>> 1);
    part_a.q <= 18'((($signed(product_q) >>> 15) + 36'sd1) >>> 1);
    alpha_d3 <= alpha_d2;
  end

  always_ff @(posedge comp_clk) begin
    alpha_a   <= part_a;
    alpha_b.i <= alpha_d3.i - part_a.i;
    alpha_b.q <= alpha_d3.q - part_a.q;
  end

endmodule
