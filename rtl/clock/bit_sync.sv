// Two-flop synchronizer for one quasi-static or toggle bit
module bit_sync #(
  parameter logic INIT = 1'b0
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* fawn_sync, async_reg = "true" *) logic meta;
  logic settled;

  initial begin
    meta    = INIT;
    settled = INIT;
  end

  always_ff @(posedge clk) begin
    meta    <= d;
    settled <= meta;
  end

  assign q = settled;

endmodule
