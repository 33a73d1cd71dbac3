// Upsamplers of both bands from 30.72 to 122.88 Msps. HB1 is shared by the two
// bands so that each of its multipliers keeps one coefficient, and every band has
// its own HB2 in shift-and-add form.
module band_upsampler #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               slot_strobe,
  input  logic signed [15:0] slot_a_i,
  input  logic signed [15:0] slot_a_q,
  input  logic signed [15:0] slot_b_i,
  input  logic signed [15:0] slot_b_q,
  input  logic [TAG_W-1:0]   slot_tag,
  output logic               out_valid,
  output logic               out_slot_start,
  output logic [TAG_W-1:0]   out_tag,
  output logic signed [17:0] out_a_i,
  output logic signed [17:0] out_a_q,
  output logic signed [17:0] out_b_i,
  output logic signed [17:0] out_b_q
);

`include "dsp/halfband_coef.svh"

  // HB1, 30.72 to 61.44 Msps, one MULT18X18D per coefficient pair
  logic                  mid_strobe, mid_first;
  logic [TAG_W-1:0]      mid_tag;
  logic [1:0][17:0]      mid_i, mid_q;

  halfband #(
    .BANDS        (2),
    .IN_W         (17),
    .PERIOD       (4),
    .SHIFT_ADD    (1'b0),
    .PAIRS        (HB1_PAIRS),
    .COEF         (HB1_COEF),
    .NEAR         (HB1_NEAR),
    .FAR          (HB1_FAR),
    .TERMS        (HB1_TERMS),
    .TERM_PAIR    (HB1_TERM_PAIR),
    .TERM_SHIFT   (HB1_TERM_SHIFT),
    .TERM_NEGATE  (HB1_TERM_NEGATE),
    .COPY_DELAY   (HB1_COPY_DELAY),
    .FILTER_PHASE (HB1_FILTER_PHASE),
    .DEPTH        (HB1_DEPTH),
    .TAG_W        (TAG_W)
  ) u_hb1 (
    .clk        (clk),
    .rst        (rst),
    .in_strobe  (slot_strobe),
    .in_i       ({{slot_b_i, 1'b0}, {slot_a_i, 1'b0}}),
    .in_q       ({{slot_b_q, 1'b0}, {slot_a_q, 1'b0}}),
    .in_tag     (slot_tag),
    .out_strobe (mid_strobe),
    .out_first  (mid_first),
    .out_tag    (mid_tag),
    .out_i      (mid_i),
    .out_q      (mid_q)
  );

  // HB2 per band, 61.44 to 122.88 Msps
  logic [1:0]             last_valid, last_first, last_mid_first;
  logic [1:0][TAG_W-1:0]  last_tag;
  logic [1:0][17:0]       last_i, last_q;

  for (genvar b = 0; b < 2; b++) begin : g_hb2
    halfband #(
      .BANDS        (1),
      .IN_W         (18),
      .PERIOD       (2),
      .SHIFT_ADD    (1'b1),
      .PAIRS        (HB2_PAIRS),
      .COEF         (HB2_COEF),
      .NEAR         (HB2_NEAR),
      .FAR          (HB2_FAR),
      .TERMS        (HB2_TERMS),
      .TERM_PAIR    (HB2_TERM_PAIR),
      .TERM_SHIFT   (HB2_TERM_SHIFT),
      .TERM_NEGATE  (HB2_TERM_NEGATE),
      .COPY_DELAY   (HB2_COPY_DELAY),
      .FILTER_PHASE (HB2_FILTER_PHASE),
      .DEPTH        (HB2_DEPTH),
      .TAG_W        (TAG_W + 1)
    ) u_hb2 (
      .clk        (clk),
      .rst        (rst),
      .in_strobe  (mid_strobe),
      .in_i       (mid_i[b]),
      .in_q       (mid_q[b]),
      .in_tag     ({mid_first, mid_tag}),
      .out_strobe (last_valid[b]),
      .out_first  (last_first[b]),
      .out_tag    ({last_mid_first[b], last_tag[b]}),
      .out_i      (last_i[b]),
      .out_q      (last_q[b])
    );
  end

  // both HB2 run in lock step, band B's flags are only compared in simulation
  assign out_valid = last_valid[0];
  assign out_tag   = last_tag[0];
  assign out_a_i   = last_i[0];
  assign out_a_q   = last_q[0];
  assign out_b_i   = last_i[1];
  assign out_b_q   = last_q[1];

  // composite sample 4j is the first HB2 output of the first HB1 output of slot j
  assign out_slot_start = last_first[0] && last_mid_first[0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic band_b_flags;
  /* verilator lint_on UNUSEDSIGNAL */
  assign band_b_flags = ^{last_valid[1], last_first[1], last_mid_first[1], last_tag[1]};

`ifndef SYNTHESIS
`ifdef FAWN_ASSERT
  always_ff @(posedge clk or posedge rst) begin
    if (!rst)
      assert (last_valid[1] == last_valid[0] && last_first[1] == last_first[0]
              && last_mid_first[1] == last_mid_first[0])
        else $error("band_upsampler: the two HB2 stages are out of step");
  end
`endif
`endif

endmodule
