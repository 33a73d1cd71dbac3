// Placement NCO: rotates one band to its centre, phase cleared at the anchor sample
module placement_nco #(
  parameter int    TAG_W     = 1,
  parameter string SINE_FILE = "model/coef/sine_quarter.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [31:0]        freq,
  input  logic               clear_next,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic [TAG_W-1:0]   in_tag,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q,
  output logic [TAG_W-1:0]   out_tag,
  output logic [TAG_W-1:0]   out_tag_next   // the tag that reaches out_tag in the next cycle
);

  localparam int ROM_LATENCY = 3;
  // input to output, checked by the composite front's latency assertion
  localparam int LATENCY = ROM_LATENCY + 5;

  // phase of the sample at the input, advanced by this sample's word or cleared
  // when the next sample is the anchor
  logic [31:0] phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      phase <= '0;
    else if (clear_next)
      phase <= '0;
    else
      phase <= phase + freq;
  end

  // sine at p, cosine at p + 1024
  logic signed [17:0] sine, cosine;

  sine_rom #(.INIT_FILE(SINE_FILE)) u_rom (
    .clk     (clk),
    .phase_a (phase[31:20]),
    .phase_b (phase[31:20] + 12'd1024),
    .sine_a  (sine),
    .sine_b  (cosine)
  );

  // data and tag wait for the table
  logic [ROM_LATENCY-1:0][17:0] wait_i, wait_q;
  logic [LATENCY-1:0][TAG_W-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    wait_i[0]   <= in_i;
    wait_q[0]   <= in_q;
    tag_pipe[0] <= in_tag;
    for (int d = 1; d < ROM_LATENCY; d++) begin
      wait_i[d] <= wait_i[d-1];
      wait_q[d] <= wait_q[d-1];
    end
    for (int d = 1; d < LATENCY; d++)
      tag_pipe[d] <= tag_pipe[d-1];
  end

  assign out_tag      = tag_pipe[LATENCY-1];
  assign out_tag_next = tag_pipe[LATENCY-2];

  // complex multiply on four MULT18X18D with their own registers
  logic [35:0] i_cos, q_sin, i_sin, q_cos;

  registered_multiplier u_i_cos (.clk(clk), .a(wait_i[ROM_LATENCY-1]), .b(cosine), .product(i_cos));
  registered_multiplier u_q_sin (.clk(clk), .a(wait_q[ROM_LATENCY-1]), .b(sine),   .product(q_sin));
  registered_multiplier u_i_sin (.clk(clk), .a(wait_i[ROM_LATENCY-1]), .b(sine),   .product(i_sin));
  registered_multiplier u_q_cos (.clk(clk), .a(wait_q[ROM_LATENCY-1]), .b(cosine), .product(q_cos));

  // sum, round by 17 bits, saturate to 18
  logic signed [36:0] sum_i, sum_q;
  logic signed [19:0] round_i, round_q;

  always_ff @(posedge clk) begin
    sum_i   <= 37'($signed(i_cos)) - 37'($signed(q_sin));
    sum_q   <= 37'($signed(i_sin)) + 37'($signed(q_cos));
    round_i <= 20'((sum_i + 37'sd65536) >>> 17);
    round_q <= 20'((sum_q + 37'sd65536) >>> 17);
    out_i   <= saturate(round_i);
    out_q   <= saturate(round_q);
  end

  function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd131071)
      return 18'sd131071;
    else if (value < -20'sd131072)
      return -18'sd131072;
    else
      return value[17:0];
  endfunction

endmodule
