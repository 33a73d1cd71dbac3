// Composite front: both bands upsampled to 122.88 Msps, placed by their NCOs and summed.
// Slot flags ride through band A's upsampler as a tag, so the markers stay with their
// samples without counting cycles. The commit is taken on the first sample of a frame
// at the NCO input, and the aligned index kept there is latched as COMMIT_INDEX.
module composite_front (
  input  logic               comp_clk,
  input  logic               comp_rst,

  // slots from the link
  input  logic               slot_strobe,
  input  logic               slot_first,
  input  logic               slot_live,
  input  logic               slot_resume,
  input  logic [11:0]        slot_seq,
  input  logic signed [15:0] slot_a_i,
  input  logic signed [15:0] slot_a_q,
  input  logic signed [15:0] slot_b_i,
  input  logic signed [15:0] slot_b_q,

  // configuration
  input  logic [31:0]        freq_a,
  input  logic [31:0]        freq_b,
  input  logic [1:0]         gain,
  output logic               frame_next,
  input  logic               commit_apply,

  // composite stream to pass 1
  output cfr_pkg::iq18_t     x_out,
  output cfr_pkg::mark_t     mark_out,
  output logic               x_clipped,

  // status
  output logic [15:0]        commit_index
);

  // slot strobe of slot 0 of frame k to composite sample 16k at x_out, checked in simulation
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 35;
  /* verilator lint_on UNUSEDPARAM */

  // upsamplers, with the slot flags as their tag
  typedef struct packed {
    logic        first;
    logic        live;
    logic        resume;
    logic [11:0] seq;
  } slot_tag_t;

  slot_tag_t          up_tag;
  logic               up_valid, up_slot_start;
  logic signed [17:0] up_a_i, up_a_q, up_b_i, up_b_q;

  band_upsampler #(.TAG_W($bits(slot_tag_t))) u_upsampler (
    .clk            (comp_clk),
    .rst            (comp_rst),
    .slot_strobe    (slot_strobe),
    .slot_a_i       (slot_a_i),
    .slot_a_q       (slot_a_q),
    .slot_b_i       (slot_b_i),
    .slot_b_q       (slot_b_q),
    .slot_tag       ({slot_first, slot_live, slot_resume, slot_seq}),
    .out_valid      (up_valid),
    .out_slot_start (up_slot_start),
    .out_tag        (up_tag),
    .out_a_i        (up_a_i),
    .out_a_q        (up_a_q),
    .out_b_i        (up_b_i),
    .out_b_q        (up_b_q)
  );

  // composite sample 16k is two cycles from the NCO input
  logic frame_start, anchor_start;

  assign frame_start  = up_valid && up_slot_start && up_tag.first;
  assign anchor_start = frame_start && up_tag.resume;

  // staging register, so that the NCO and the commit see the frame a cycle ahead
  logic signed [17:0] stage_a_i, stage_a_q, stage_b_i, stage_b_q;
  logic               stage_live, stage_frame, stage_anchor;
  logic [11:0]        stage_seq;

  always_ff @(posedge comp_clk) begin
    stage_a_i <= up_valid ? up_a_i : '0;
    stage_a_q <= up_valid ? up_a_q : '0;
    stage_b_i <= up_valid ? up_b_i : '0;
    stage_b_q <= up_valid ? up_b_q : '0;
    stage_seq <= up_tag.seq;
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      stage_live   <= 1'b0;
      stage_frame  <= 1'b0;
      stage_anchor <= 1'b0;
    end else begin
      stage_live   <= up_valid && up_tag.live;
      stage_frame  <= frame_start;
      stage_anchor <= anchor_start;
    end
  end

  assign frame_next = stage_frame;

  // NCO input register
  logic signed [17:0] nco_a_i, nco_a_q, nco_b_i, nco_b_q;
  logic               nco_live, nco_resume;
  logic [15:0]        nco_index;

  always_ff @(posedge comp_clk) begin
    nco_a_i <= stage_a_i;
    nco_a_q <= stage_a_q;
    nco_b_i <= stage_b_i;
    nco_b_q <= stage_b_q;
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      nco_live   <= 1'b0;
      nco_resume <= 1'b0;
    end else begin
      nco_live   <= stage_live;
      nco_resume <= stage_anchor;
    end
  end

  // aligned index of the sample at the NCO input, kept through resets
  initial nco_index = '0;
  initial commit_index = '0;

  always_ff @(posedge comp_clk) begin
    if (stage_anchor)
      nco_index <= {stage_seq, 4'd0};
    else
      nco_index <= nco_index + 16'd1;
    if (commit_apply)
      commit_index <= nco_index;
  end

  // placement
  cfr_pkg::mark_t     nco_mark;
  logic signed [17:0] placed_a_i, placed_a_q, placed_b_i, placed_b_q;
  /* verilator lint_off UNUSEDSIGNAL */
  cfr_pkg::mark_t     placed_b_mark, placed_b_mark_next;
  cfr_pkg::mark_t     placed_mark_next;
  /* verilator lint_on UNUSEDSIGNAL */
  cfr_pkg::mark_t     placed_mark;

  assign nco_mark = '{live: nco_live, resume: nco_resume, commit: commit_apply};

  placement_nco #(.TAG_W($bits(cfr_pkg::mark_t))) u_nco_a (
    .clk     (comp_clk),
    .rst     (comp_rst),
    .freq    (freq_a),
    .clear_next (stage_anchor),
    .in_i    (nco_a_i),
    .in_q    (nco_a_q),
    .in_tag  (nco_mark),
    .out_i   (placed_a_i),
    .out_q   (placed_a_q),
    .out_tag (placed_mark),
    .out_tag_next (placed_mark_next)
  );

  placement_nco #(.TAG_W($bits(cfr_pkg::mark_t))) u_nco_b (
    .clk     (comp_clk),
    .rst     (comp_rst),
    .freq    (freq_b),
    .clear_next (stage_anchor),
    .in_i    (nco_b_i),
    .in_q    (nco_b_q),
    .in_tag  (nco_mark),
    .out_i   (placed_b_i),
    .out_q   (placed_b_q),
    .out_tag (placed_b_mark),
    .out_tag_next (placed_b_mark_next)
  );

  // Composite gain copy. Like the passes' copies it has no reset, reloads throughout
  // a reset and in the cycle after it, and takes the committed value with the commit
  // marker, so the sample that carries the marker is the first one scaled by it. It
  // loads from the marker one NCO stage early, so that the scaling reads flops.
  logic reload;
  logic gain_step1, gain_step2;   // gain >= 1, gain == 2

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst)
      reload <= 1'b1;
    else
      reload <= 1'b0;
  end

  always_ff @(posedge comp_clk) begin
    if (reload || placed_mark_next.commit) begin
      gain_step1 <= gain != 2'd0;
      gain_step2 <= gain[1];
    end
  end

  // combiner, scaled by 2**gain
  logic signed [18:0] sum_i, sum_q;
  logic signed [17:0] scaled_i, scaled_q;
  logic               over_i, over_q;

  assign sum_i = 19'(placed_a_i) + 19'(placed_b_i);
  assign sum_q = 19'(placed_a_q) + 19'(placed_b_q);

  assign scaled_i = gain_step2 ? {sum_i[15:0], 2'b00} : gain_step1 ? {sum_i[16:0], 1'b0} : sum_i[17:0];
  assign scaled_q = gain_step2 ? {sum_q[15:0], 2'b00} : gain_step1 ? {sum_q[16:0], 1'b0} : sum_q[17:0];

  // the scaled sum leaves the 18-bit range exactly when one of the top bits that
  // the shift drops differs from the sign
  assign over_i = (sum_i[18] != sum_i[17]) || (gain_step1 && sum_i[17] != sum_i[16])
                  || (gain_step2 && sum_i[16] != sum_i[15]);
  assign over_q = (sum_q[18] != sum_q[17]) || (gain_step1 && sum_q[17] != sum_q[16])
                  || (gain_step2 && sum_q[16] != sum_q[15]);

  always_ff @(posedge comp_clk) begin
    x_out.i <= over_i ? {sum_i[18], {17{!sum_i[18]}}} : scaled_i;
    x_out.q <= over_q ? {sum_q[18], {17{!sum_q[18]}}} : scaled_q;
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      mark_out  <= '0;
      x_clipped <= 1'b0;
    end else begin
      mark_out  <= placed_mark;
      x_clipped <= over_i || over_q;
    end
  end

`ifndef SYNTHESIS
`ifdef FAWN_ASSERT
  // the resume slot reaches x_out exactly LATENCY cycles later, and both bands agree
  logic [LATENCY-1:0] resume_age;

  // the gain as a copy loaded with the marker at the NCO outputs would hold it
  logic [1:0] gain_kept, gain_used;

  assign gain_used = reload || placed_mark.commit ? gain : gain_kept;

  always_ff @(posedge comp_clk)
    gain_kept <= gain_used;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      resume_age <= '0;
    end else begin
      resume_age <= LATENCY'({resume_age, slot_strobe && slot_first && slot_resume});
      assert (resume_age[LATENCY-1] == mark_out.resume)
        else $error("composite_front: resume marker is not %0d cycles after its slot", LATENCY);
      assert (placed_mark == placed_b_mark)
        else $error("composite_front: placement NCOs out of step");
      assert (reload || (gain_step1 == (gain_used != 2'd0) && gain_step2 == (gain_used == 2'd2)))
        else $error("composite_front: gain loaded ahead differs from the gain of the marker's sample");
    end
  end
`endif
`endif

endmodule
