`timescale 1ps/1ps
// Behavioural model of the ECP5 CLKDIVF (DIV 2.0), simulation only.
//
// While RST is high the output is held low. After RST falls the divider
// starts on the first or the second rising edge of CLKI, chosen at random
// (seeded by +ecp5_seed), because the silicon gives no fixed phase unless
// the edge clock is stopped around the release.

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  integer seed;
  integer skip;

  function integer path_hash(input string path);
    integer i;
    begin
      path_hash = 0;
      for (i = 0; i < path.len(); i = i + 1)
        path_hash = path_hash * 31 + path[i];
    end
  endfunction

  initial begin
    if (DIV != "2.0")
      $fatal(1, "%m: only DIV 2.0 is modelled");
    if (!$value$plusargs("ecp5_seed=%d", seed))
      seed = 1;
    seed  = seed ^ path_hash($sformatf("%m"));
    skip  = 0;
    CDIVX = 1'b0;
  end

  always @(RST) begin
    if (!RST)
      skip = ($random(seed) & 1);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 1'b0;
    end else if (skip != 0) begin
      skip = skip - 1;
    end else begin
      CDIVX <= ~CDIVX;
    end
  end

  always @(posedge ALIGNWD)
    $fatal(1, "%m: ALIGNWD is not modelled");

endmodule

