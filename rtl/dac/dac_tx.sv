// DAC transmitter: ten ODDRX2F outputs on the DAC edge clock
//
// Each composite sample leaves as the I word and then the Q word, one word
// per DAC clock cycle. Pair i carries bit i + 8 on the rising DAC clock edge
// and bit i on the falling edge. The frame pair is high for the I word and
// the DAC clock is forwarded edge-aligned from the same edge clock.
module dac_tx (
  input  logic               comp_clk,
  input  logic               gear_rst,
  input  logic               dac_eclk,
  input  logic signed [15:0] dac_i,
  input  logic signed [15:0] dac_q,
  output logic [7:0]         dac_data_out,
  output logic               dac_clk_out,
  output logic               dac_frame_out
);

  // output register next to the pins
  logic [15:0] word_i, word_q;

  // No reset here: the output stage mutes on a composite reset and latches the
  // first muted sample, and a reset of these registers would zero words earlier.
  always_ff @(posedge comp_clk) begin
    word_i <= dac_i;
    word_q <= dac_q;
  end

  // data pairs, D0 first in time
  for (genvar pair = 0; pair < 8; pair++) begin : g_data
    ODDRX2F data_gear (
      .SCLK(comp_clk),
      .ECLK(dac_eclk),
      .RST (gear_rst),
      .D0  (word_i[pair + 8]),
      .D1  (word_i[pair]),
      .D2  (word_q[pair + 8]),
      .D3  (word_q[pair]),
      .Q   (dac_data_out[pair])
    );
  end

  // frame high during the I word
  ODDRX2F frame_gear (
    .SCLK(comp_clk),
    .ECLK(dac_eclk),
    .RST (gear_rst),
    .D0  (1'b1),
    .D1  (1'b1),
    .D2  (1'b0),
    .D3  (1'b0),
    .Q   (dac_frame_out)
  );

  // DAC clock rises with the first bit of each word
  ODDRX2F clock_gear (
    .SCLK(comp_clk),
    .ECLK(dac_eclk),
    .RST (gear_rst),
    .D0  (1'b1),
    .D1  (1'b0),
    .D2  (1'b1),
    .D3  (1'b0),
    .Q   (dac_clk_out)
  );

endmodule
