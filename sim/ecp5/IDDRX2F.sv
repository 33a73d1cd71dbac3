`timescale 1ps/1ps
// Behavioural model of the ECP5 IDDRX2F, simulation only.
//
// D is sampled on both edges of ECLK. A word starts at the ECLK rising edge
// that coincides with a rising edge of SCLK, so Q0 holds the earliest of the
// four bits. A finished word is loaded into Q at the next SCLK rising edge,
// one SCLK cycle of gearing latency. A change of D inside the setup or hold
// window of a sampling edge makes that bit random and is counted in
// window_violations.

module IDDRX2F #(
  parameter GSR = "ENABLED",
  parameter integer SETUP_PS = 320,
  parameter integer HOLD_PS  = 320
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  integer seed;
  integer window_violations;
  real    last_change;
  real    last_sample;
  reg [3:0] word;
  integer   filled;

  function integer path_hash(input string path);
    integer i;
    begin
      path_hash = 0;
      for (i = 0; i < path.len(); i = i + 1)
        path_hash = path_hash * 31 + path[i];
    end
  endfunction

  initial begin
    if (!$value$plusargs("ecp5_seed=%d", seed))
      seed = 1;
    seed = seed ^ path_hash($sformatf("%m"));
    window_violations = 0;
    last_change = -1.0e9;
    last_sample = -1.0e9;
    word   = 4'b0;
    filled = 0;
    {Q3, Q2, Q1, Q0} = 4'b0;
  end

  // setup check at the edge, hold check when D moves after it
  function reg take_sample(input reg value);
    begin
      if ($realtime - last_change < SETUP_PS) begin
        window_violations = window_violations + 1;
        take_sample = $random(seed);
      end else begin
        take_sample = value;
      end
      last_sample = $realtime;
    end
  endfunction

  always @(D) begin
    last_change = $realtime;
    if (filled > 0 && $realtime - last_sample < HOLD_PS) begin
      window_violations = window_violations + 1;
      word[filled - 1] = $random(seed);
    end
  end

  // SCLK still reads low at an ECLK edge where it is about to rise
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= 4'b0;
      word   = 4'b0;
      filled = 0;
    end else if (!SCLK) begin
      if (filled == 4)
        {Q3, Q2, Q1, Q0} <= word;
      word    = 4'b0;
      word[0] = take_sample(D);
      filled  = 1;
    end else if (filled > 0 && filled < 4) begin
      word[filled] = take_sample(D);
      filled       = filled + 1;
    end
  end

  always @(negedge ECLK) begin
    if (!RST && filled > 0 && filled < 4) begin
      word[filled] = take_sample(D);
      filled       = filled + 1;
    end
  end

  always @(posedge ALIGNWD)
    $fatal(1, "%m: ALIGNWD is not modelled");

endmodule

