// Quarter-cycle phase of a divided edge clock against the PLL reference output
//
// The reference output is the PLL's feedback output, so its edges sit on the
// input edges. The divided clock samples it at its own rising edge, and the
// fast PLL output samples it once more half a fast cycle later. The pair of
// samples is a Gray code of the quarter in which the divided clock rises.
module phase_probe (
  input  logic       ref_clk,
  input  logic       fast_clk,
  input  logic       div_clk,
  output logic [1:0] code
);

  // sample at the divided edge
  logic div_toggle, ref_at_edge, ref_at_edge_q;

  initial {div_toggle, ref_at_edge, ref_at_edge_q} = '0;

  always_ff @(posedge div_clk) begin
    div_toggle    <= ~div_toggle;
    ref_at_edge   <= ref_clk;
    ref_at_edge_q <= ref_at_edge;
  end

  // sample half a fast cycle later, on the first falling fast edge after it
  logic toggle_seen, ref_after_edge;

  initial {toggle_seen, ref_after_edge} = '0;

  always_ff @(negedge fast_clk) begin
    toggle_seen <= div_toggle;
    if (toggle_seen != div_toggle)
      ref_after_edge <= ref_clk;
  end

  // back to the divided clock, three fast half-cycles after the capture
  logic after_q, after_qq;

  initial {after_q, after_qq} = '0;

  always_ff @(posedge div_clk) begin
    after_q  <= ref_after_edge;
    after_qq <= after_q;
  end

  assign code = {ref_at_edge_q, after_qq};

endmodule
