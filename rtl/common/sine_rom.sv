// Quarter-wave sine table with two read ports, three cycles from phase to value
module sine_rom #(
  parameter        INIT_FILE = "model/coef/sine_quarter.hex"
) (
  input  logic               clk,
  input  logic        [11:0] phase_a,
  input  logic        [11:0] phase_b,
  output logic signed [17:0] sine_a,
  output logic signed [17:0] sine_b
);

  localparam logic signed [17:0] PEAK = 18'sd131071;

  logic [17:0] quarter [0:1023];

  initial $readmemh(INIT_FILE, quarter);

  // quadrant decode
  logic [9:0] address_a, address_b;

  assign address_a = phase_a[10] ? 10'(-phase_a[9:0]) : phase_a[9:0];
  assign address_b = phase_b[10] ? 10'(-phase_b[9:0]) : phase_b[9:0];

  // table read, then a plain register because the block RAM output is slow
  logic [17:0] word_a, word_b, held_a, held_b;
  logic        top_a1, top_b1, top_a2, top_b2;
  logic        negate_a1, negate_b1, negate_a2, negate_b2;

  always_ff @(posedge clk) begin
    word_a    <= quarter[address_a];
    word_b    <= quarter[address_b];
    top_a1    <= phase_a[10] && phase_a[9:0] == 10'd0;
    top_b1    <= phase_b[10] && phase_b[9:0] == 10'd0;
    negate_a1 <= phase_a[11];
    negate_b1 <= phase_b[11];

    held_a    <= word_a;
    held_b    <= word_b;
    top_a2    <= top_a1;
    top_b2    <= top_b1;
    negate_a2 <= negate_a1;
    negate_b2 <= negate_b1;
  end

  // sign and the missing entry Q[1024]
  logic signed [17:0] magnitude_a, magnitude_b;

  assign magnitude_a = top_a2 ? PEAK : $signed(held_a);
  assign magnitude_b = top_b2 ? PEAK : $signed(held_b);

  always_ff @(posedge clk) begin
    sine_a <= negate_a2 ? -magnitude_a : magnitude_a;
    sine_b <= negate_b2 ? -magnitude_b : magnitude_b;
  end

endmodule
