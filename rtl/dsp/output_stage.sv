// Output stage: undoes the composite gain in its rounding to 16 bits, holds the fixed pad
// and applies the mute.
// The output is muted from configuration, from each link loss and during a composite
// reset, until a resume marker arrives that was launched after the latest of these, so
// markers arriving within RESUME_FLIGHT cycles of one are ignored. MUTE_INDEX is latched
// at every loss and reset, even when already muted, so that a link-up whose marker was
// discarded ends before it began.
//
// The loss flag comes from the reader on the far side of the device, so the mute logic
// takes it, the reset and the padded samples through one more register each (the
// loss stage): the mute decision is that of one cycle earlier, for the same sample,
// and the stage adds one cycle to the latency.
module output_stage #(
  parameter int PAD               = 20,
  // slot strobe at the composite front to the same sample at y_in (front + 3 D)
  parameter int UPSTREAM_LATENCY  = 35 + 3 * 164
) (
  input  logic               comp_clk,
  input  logic               comp_rst,
  input  cfr_pkg::iq18_t     y_in,
  input  cfr_pkg::mark_t     mark_in,
  input  logic [1:0]         gain,
  input  logic               link_loss,
  input  logic [11:0]        anchor_seq,

  output logic signed [15:0] dac_i,
  output logic signed [15:0] dac_q,
  output logic               muted,
  output logic [15:0]        mute_index,
  output logic [15:0]        loss_count,
  output logic               mute_start,
  output logic               commit_done,
  output logic               saturation
);

  // slot strobe with slot_resume to the marker at the last pad register; the loss
  // stage delays the marker and the loss flag alike, so it does not count here
  localparam int RESUME_FLIGHT = UPSTREAM_LATENCY + 1 + PAD;

  // We sample the reset through two flops instead of using it asynchronously, so
  // the first muted sample and MUTE_INDEX come from one clock edge.
  // in_reset serves the word and pad registers, in_reset_late the mute logic after
  // the loss stage.
  (* async_reg = "true" *) logic [1:0] reset_sync;
  logic in_reset, in_reset_late;

  initial reset_sync = 2'b11;
  initial in_reset_late = 1'b1;

  always_ff @(posedge comp_clk) begin
    reset_sync    <= {reset_sync[0], comp_rst};
    in_reset_late <= reset_sync[1];
  end

  assign in_reset = reset_sync[1];

  // The word register takes y as it is, with the gain of its sample, and the rounding
  // is made on the way into the pad, where the path is short. The gain copy reloads
  // with the commit marker at y_in and throughout a reset, so each sample is rounded
  // with the gain the combiner gave it.
  cfr_pkg::iq18_t word_y;
  logic [1:0]     word_gain;
  cfr_pkg::mark_t word_mark;

  always_ff @(posedge comp_clk) begin
    word_y    <= y_in;
    word_gain <= in_reset || mark_in.commit ? gain : word_gain;
    word_mark <= in_reset ? '0 : mark_in;
  end

  // round by 1 + gain bits and saturate to 16
  logic signed [18:0] rounded_i, rounded_q;
  logic signed [15:0] half_i, half_q;

  assign rounded_i = 19'(word_y.i) + (19'sd1 <<< word_gain);
  assign rounded_q = 19'(word_y.q) + (19'sd1 <<< word_gain);

  always_comb begin
    case (word_gain)
      2'd0:    begin half_i = 16'(rounded_i >>> 1); half_q = 16'(rounded_q >>> 1); end
      2'd1:    begin half_i = 16'(rounded_i >>> 2); half_q = 16'(rounded_q >>> 2); end
      default: begin half_i = 16'(rounded_i >>> 3); half_q = 16'(rounded_q >>> 3); end
    endcase
  end

  // The clip decisions compare y itself, so they do not wait for the rounding
  // adder. At gain 0, (y + 1) >> 1 is above 32767 exactly when y >= 65535 and
  // below -32768 exactly when y <= -65538; at gain 1, (y + 2) >> 2 is above
  // 32767 exactly when y >= 131070 and never below; at gain 2 it never clips.
  logic high_i, low_i, high_q, low_q;

  always_comb begin
    case (word_gain)
      2'd0: begin
        high_i = word_y.i >= 18'sd65535;
        low_i  = word_y.i <= -18'sd65538;
        high_q = word_y.q >= 18'sd65535;
        low_q  = word_y.q <= -18'sd65538;
      end
      2'd1: begin
        high_i = word_y.i >= 18'sd131070;
        low_i  = 1'b0;
        high_q = word_y.q >= 18'sd131070;
        low_q  = 1'b0;
      end
      default: begin
        high_i = 1'b0;
        low_i  = 1'b0;
        high_q = 1'b0;
        low_q  = 1'b0;
      end
    endcase
  end

  logic signed [15:0] word_i, word_q;
  logic               word_clipped;

  assign word_i       = high_i ? 16'sd32767 : low_i ? -16'sd32768 : half_i;
  assign word_q       = high_q ? 16'sd32767 : low_q ? -16'sd32768 : half_q;
  assign word_clipped = high_i || low_i || high_q || low_q;

  // fixed pad reserved for the field upgrade
  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
    logic               clipped;
    cfr_pkg::mark_t     mark;
  } padded_t;

  padded_t [PAD-1:0] pad_line;
  padded_t late;
  logic    loss;

  initial loss = 1'b0;

  always_ff @(posedge comp_clk) begin
    pad_line[0] <= '{i: word_i, q: word_q, clipped: word_clipped, mark: in_reset ? '0 : word_mark};
    for (int d = 1; d < PAD; d++) begin
      pad_line[d]      <= pad_line[d-1];
      if (in_reset)
        pad_line[d].mark <= '0;
    end
  end

  // loss stage: the last pad word and the loss flag, each one cycle later
  always_ff @(posedge comp_clk) begin
    late <= pad_line[PAD-1];
    loss <= link_loss;
  end

  // resume markers launched before the latest loss or reset are ignored
  logic [$clog2(RESUME_FLIGHT+1)-1:0] ignore_count;
  logic                               ignore_done;
  logic                               resume_taken;

  initial ignore_count = '0;
  initial ignore_done  = 1'b1;

  // ignore_done is ignore_count == 0, kept as its own register because the
  // compare sat on the mute path into the output registers' reset; ignore_done_d
  // is its next value, which the mute decision one cycle ahead reads
  logic ignore_done_d;

  always_comb begin
    if (in_reset_late)
      ignore_done_d = RESUME_FLIGHT == 2;
    else if (loss)
      ignore_done_d = 1'b0;
    else if (ignore_count != 0)
      ignore_done_d = ignore_count == 1;
    else
      ignore_done_d = ignore_done;
  end

  always_ff @(posedge comp_clk) begin
    ignore_done <= ignore_done_d;
    if (in_reset_late)
      ignore_count <= ($clog2(RESUME_FLIGHT+1))'(RESUME_FLIGHT - 2);
    else if (loss)
      ignore_count <= ($clog2(RESUME_FLIGHT+1))'(RESUME_FLIGHT - 1);
    else if (ignore_count != 0)
      ignore_count <= ignore_count - 1'b1;
  end

  assign resume_taken = late.mark.resume && ignore_done && !loss && !in_reset_late;

  // aligned index of the sample at the mute register input
  logic [15:0] index_last, index_now;

  initial index_last = '0;

  assign index_now = resume_taken ? {anchor_seq, 4'd0} : index_last + 16'd1;

  always_ff @(posedge comp_clk)
    index_last <= index_now;

  // mute
  // The mute of each sample is decided one cycle ahead, from the inputs of the
  // loss stage, the reset flop and the last pad register, so that the output
  // registers' synchronous reset comes straight from a flop (mute_ahead) instead
  // of through a LUT from the loss flag. mute_now is the same decision made from
  // the registered signals, as release 1.0 made it. It drives nothing, and an
  // assertion (in simulation and in the proof of formal/output_mute.sby) holds
  // mute_ahead equal to it on every cycle.
  logic mute_next, mute_ahead, reset_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic mute_now;
  /* verilator lint_on UNUSEDSIGNAL */

  initial muted = 1'b1;
  initial reset_last = 1'b1;
  initial mute_index = '0;
  initial loss_count = '0;
  initial mute_ahead = 1'b1;

  assign mute_now  = loss || in_reset_late || (muted && !resume_taken);
  // the same expression one cycle earlier: loss is link_loss, in_reset_late is
  // reset_sync[1], muted is mute_ahead, late is pad_line[PAD-1] and ignore_done
  // is ignore_done_d; the !loss and !in_reset_late terms of resume_taken are implied
  assign mute_next = link_loss || reset_sync[1]
                     || (mute_ahead && !(pad_line[PAD-1].mark.resume && ignore_done_d));

  always_ff @(posedge comp_clk)
    mute_ahead <= mute_next;

  always_ff @(posedge comp_clk) begin
    muted      <= mute_ahead;
    reset_last <= in_reset_late;
    if (loss || (in_reset_late && !reset_last))
      mute_index <= index_now;
    if (loss && loss_count != 16'hFFFF)
      loss_count <= loss_count + 16'd1;
  end

  always_ff @(posedge comp_clk) begin
    dac_i       <= mute_ahead ? '0 : late.i;
    dac_q       <= mute_ahead ? '0 : late.q;
    mute_start  <= mute_ahead && !muted;
    saturation  <= !mute_ahead && late.clipped;
    commit_done <= !in_reset_late && late.mark.commit;
  end

`ifndef SYNTHESIS
`ifdef FAWN_ASSERT
  always_ff @(posedge comp_clk)
    assert (mute_ahead == mute_now)
      else $error("output_stage: mute decided ahead (%0b) differs from %0b", mute_ahead, mute_now);
`endif
`endif

`ifdef FORMAL
  // the same statement for the proof of formal/output_mute.sby
  always_comb
    assert (mute_ahead == mute_now);
`endif

endmodule
