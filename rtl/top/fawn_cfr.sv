// fawn-cfr top level: clocks and resets, link, composite path, control port and DAC
module fawn_cfr
  import cfr_pkg::*;
(
  input  logic       link_clk_in,
  input  logic [4:0] link_data_in,
  input  logic       ref_clk_in,
  output logic [7:0] dac_data_out,
  output logic       dac_clk_out,
  output logic       dac_frame_out,
  input  logic       ctrl_clk_in,
  input  logic       board_rst_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output wire        irq_n,
  output logic [1:0] alarm_out
);

  // control clock and reset
  logic ctrl_clk, ctrl_rst;

  assign ctrl_clk = ctrl_clk_in;

  reset_sync ctrl_reset (
    .clk      (ctrl_clk),
    .async_rst(!board_rst_n),
    .rst      (ctrl_rst)
  );

  // Start-up status, frame and candidate counts and mute_start have no place in
  // the register map, so they stay unread here.
  /* verilator lint_off UNUSEDSIGNAL */

  // link clocks
  logic       link_eclk, link_clk, link_rst, link_running;
  logic       link_enable, link_relink, link_restart, relink_req, relink_seen;
  logic [1:0] link_start_quarter;
  logic [7:0] link_divider_retries, link_pll_relocks;

  /* verilator lint_off PINCONNECTEMPTY */
  gearing_clock #(
    .TARGET_QUARTER(2'd0)
  ) link_clocks (
    .pad_clk        (link_clk_in),
    .ctrl_clk       (ctrl_clk),
    .enable         (link_enable),
    .restart        (link_restart),
    .edge_clk       (link_eclk),
    .div_clk        (link_clk),
    .div_clk_90     (),
    .div_rst        (link_rst),
    .gear_rst       (),
    .running        (link_running),
    .quarter        (link_start_quarter),
    .divider_retries(link_divider_retries),
    .pll_relocks    (link_pll_relocks)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // composite clocks
  logic       comp_eclk, comp_clk, comp_clk_90, comp_rst, comp_rst_sync, comp_gear_rst, comp_running;
  logic [1:0] comp_start_quarter;
  logic [7:0] comp_divider_retries, comp_pll_relocks;

  gearing_clock #(
    .TARGET_QUARTER(2'd0)
  ) comp_clocks (
    .pad_clk        (ref_clk_in),
    .ctrl_clk       (ctrl_clk),
    .enable         (1'b1),
    .restart        (1'b0),
    .edge_clk       (comp_eclk),
    .div_clk        (comp_clk),
    .div_clk_90     (comp_clk_90),
    .div_rst        (comp_rst_sync),
    .gear_rst       (comp_gear_rst),
    .running        (comp_running),
    .quarter        (comp_start_quarter),
    .divider_retries(comp_divider_retries),
    .pll_relocks    (comp_pll_relocks)
  );

  // The composite reset reaches about 7,300 flops across the device, so it
  // goes out on a primary clock net instead of the fabric routing, which the
  // routers found congested along the multiplier rows. Its release stays
  // synchronous to comp_clk, whose net has the same kind of distribution.
  DCCA comp_reset_buffer (
    .CLKI(comp_rst_sync),
    .CE  (1'b1),
    .CLKO(comp_rst)
  );

  /* verilator lint_on UNUSEDSIGNAL */

  // relink when the receiver sees the forwarded clock stop, or on command
  event_sync relink_sync (
    .src_clk  (comp_clk),
    .src_event(relink_req),
    .dst_clk  (ctrl_clk),
    .dst_pulse(relink_seen)
  );

  assign link_restart = relink_seen || link_relink;

  // link receiver, deframer, FIFO and release
  logic        slot_strobe, slot_first, slot_live, slot_resume;
  logic [11:0] slot_seq;
  logic [15:0] slot_a_i, slot_a_q, slot_b_i, slot_b_q;
  logic        link_loss, link_locked, link_crc_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] link_frame_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        link_anchored, link_capture_falling;
  logic [1:0]  link_phase_quarter;
  logic [11:0] link_resume_seq, link_last_seq;
  logic [1:0]  capture_edge_mode;
  logic [3:0]  release_offset;

  link_path link (
    .link_eclk       (link_eclk),
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .link_data_pin   (link_data_in),
    .fwd_clk_pin     (link_clk_in),
    .comp_clk        (comp_clk),
    .comp_clk_90     (comp_clk_90),
    .comp_rst        (comp_rst),
    .release_offset  ({2'b00, release_offset}),
    .capture_edge_sel(capture_edge_mode),
    .slot_strobe     (slot_strobe),
    .slot_first      (slot_first),
    .slot_live       (slot_live),
    .slot_resume     (slot_resume),
    .slot_seq        (slot_seq),
    .slot_a_i        (slot_a_i),
    .slot_a_q        (slot_a_q),
    .slot_b_i        (slot_b_i),
    .slot_b_q        (slot_b_q),
    .link_loss       (link_loss),
    .relink_req      (relink_req),
    .locked          (link_locked),
    .crc_error       (link_crc_error),
    .frame_count     (link_frame_count),
    .anchored        (link_anchored),
    .capture_falling (link_capture_falling),
    .phase_quarter   (link_phase_quarter),
    .resume_seq      (link_resume_seq),
    .last_seq        (link_last_seq)
  );

  // control-domain signals
  logic [3:0]  qspi_io_out;
  logic        qspi_io_oe;
  cfg_t        cfg_shadow;
  logic        commit_req, commit_busy, active_bank, active_bank1;
  logic        tab_we, tab_class, tab_bank;
  logic [6:0]  tab_addr;
  logic signed [17:0] tab_data;
  logic [31:0] monitor_ctrl, gap_freq, monitor_rdata, gap_power;
  logic        monitor_read;
  logic [8:0]  monitor_addr;

  // configuration commit into the composite domain
  cfg_t         cfg_committed;
  pulse_words_t words_committed;
  logic         frame_next, commit_apply, commit_done;

  config_commit commit (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .cfg_shadow     (cfg_shadow),
    .commit_req     (commit_req),
    .comp_clk       (comp_clk),
    .comp_rst       (comp_rst),
    .frame_next     (frame_next),
    .commit_done    (commit_done),
    .cfg_committed  (cfg_committed),
    .words_committed(words_committed),
    .commit_apply   (commit_apply),
    .commit_busy    (commit_busy),
    .active_bank    (active_bank),
    .active_bank1   (active_bank1)
  );

  // upsamplers, placement NCOs and combiner
  iq18_t       pass_x [4];
  mark_t       pass_mark [4];
  logic        combiner_clipped;
  logic [15:0] commit_index;

  composite_front front (
    .comp_clk    (comp_clk),
    .comp_rst    (comp_rst),
    .slot_strobe (slot_strobe),
    .slot_first  (slot_first),
    .slot_live   (slot_live),
    .slot_resume (slot_resume),
    .slot_seq    (slot_seq),
    .slot_a_i    (slot_a_i),
    .slot_a_q    (slot_a_q),
    .slot_b_i    (slot_b_i),
    .slot_b_q    (slot_b_q),
    .freq_a      (cfg_committed.freq_a),
    .freq_b      (cfg_committed.freq_b),
    .gain        (cfg_committed.gain),
    .frame_next  (frame_next),
    .commit_apply(commit_apply),
    .x_out       (pass_x[0]),
    .mark_out    (pass_mark[0]),
    .x_clipped   (combiner_clipped),
    .commit_index(commit_index)
  );

  // three CFR passes in series
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PASSES-1:0]       drop_pulse, preempt_pulse, candidate_pulse;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PASSES-1:0][15:0] drop_count, preempt_count;
  logic [NUM_PASSES-1:0][CLASSES-1:0] class_pulse;
  logic [NUM_PASSES-1:0][CLASSES-1:0][31:0] pulse_count;

  for (genvar p = 0; p < NUM_PASSES; p++) begin : g_pass
    cfr_pass #(
      .PASS(p)
    ) pass (
      .comp_clk       (comp_clk),
      .comp_rst       (comp_rst),
      .x_in           (pass_x[p]),
      .mark_in        (pass_mark[p]),
      .cfg_committed  (cfg_committed),
      .words_committed(words_committed),
      .y_out          (pass_x[p + 1]),
      .mark_out       (pass_mark[p + 1]),
      .ctrl_clk       (ctrl_clk),
      .tab_we         (tab_we),
      .tab_class      (tab_class),
      .tab_bank       (tab_bank),
      .tab_addr       (tab_addr),
      .tab_data       (tab_data),
      .drop_pulse     (drop_pulse[p]),
      .preempt_pulse  (preempt_pulse[p]),
      .candidate_pulse(candidate_pulse[p]),
      .class_pulse    (class_pulse[p])
    );

    // dropped and preempting peaks, saturating, kept through resets of the composite domain
    initial drop_count[p] = '0;
    initial preempt_count[p] = '0;

    always_ff @(posedge comp_clk) begin
      if (drop_pulse[p] && drop_count[p] != 16'hffff)
        drop_count[p] <= drop_count[p] + 16'd1;
      if (preempt_pulse[p] && preempt_count[p] != 16'hffff)
        preempt_count[p] <= preempt_count[p] + 16'd1;
    end

    // grants by class, wrapping, kept like the drop counts
    for (genvar t = 0; t < CLASSES; t++) begin : g_class
      initial pulse_count[p][t] = '0;

      always_ff @(posedge comp_clk)
        if (class_pulse[p][t])
          pulse_count[p][t] <= pulse_count[p][t] + 32'd1;
    end
  end

  // rounding, fixed pad and mute
  logic signed [15:0] dac_i, dac_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               muted, mute_start, comp_saturation;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        mute_index, loss_count;

  output_stage output_end (
    .comp_clk   (comp_clk),
    .comp_rst   (comp_rst),
    .y_in       (pass_x[NUM_PASSES]),
    .mark_in    (pass_mark[NUM_PASSES]),
    .gain       (cfg_committed.gain),
    .link_loss  (link_loss),
    .anchor_seq (link_resume_seq),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .muted      (muted),
    .mute_index (mute_index),
    .loss_count (loss_count),
    .mute_start (mute_start),
    .commit_done(commit_done),
    .saturation (comp_saturation)
  );

  // clipped samples at the combiner and the DAC words, kept like the drop counts
  logic [15:0] combiner_clips, output_clips;

  initial combiner_clips = '0;
  initial output_clips   = '0;

  always_ff @(posedge comp_clk) begin
    if (combiner_clipped && combiner_clips != 16'hffff)
      combiner_clips <= combiner_clips + 16'd1;
    if (comp_saturation && output_clips != 16'hffff)
      output_clips <= output_clips + 16'd1;
  end

  // CCDF histograms and gap power monitor
  monitors monitor (
    .comp_clk        (comp_clk),
    .comp_rst        (comp_rst),
    .uncorrected     (pass_x[0]),
    .uncorrected_mark(pass_mark[0]),
    .corrected       (pass_x[NUM_PASSES]),
    .corrected_mark  (pass_mark[NUM_PASSES]),
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .monitor_ctrl    (monitor_ctrl),
    .gap_freq        (gap_freq),
    .monitor_read    (monitor_read),
    .monitor_addr    (monitor_addr),
    .monitor_rdata   (monitor_rdata),
    .gap_power       (gap_power)
  );

  // status snapshot fields and capture taps
  comp_status_t comp_status;
  iq18_t        capture_points [5];

  assign comp_status.anchored      = link_anchored;
  assign comp_status.muted         = muted;
  assign comp_status.phase_quarter = link_phase_quarter;
  assign comp_status.edge_in_use   = link_capture_falling;
  assign comp_status.resume_seq    = link_resume_seq;
  assign comp_status.last_seq      = link_last_seq;
  assign comp_status.mute_index    = mute_index;
  assign comp_status.commit_index  = commit_index;
  assign comp_status.loss_count    = loss_count;
  assign comp_status.drops         = drop_count;
  assign comp_status.preemptions   = preempt_count;
  assign comp_status.pulses        = pulse_count;

  assign capture_points[0] = pass_x[0];
  assign capture_points[1] = pass_x[1];
  assign capture_points[2] = pass_x[2];
  assign capture_points[3] = pass_x[3];
  assign capture_points[4].i = {{2{dac_i[15]}}, dac_i};
  assign capture_points[4].q = {{2{dac_q[15]}}, dac_q};

  // control port, registers, table loader, capture and clock-loss monitor
  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

  // interrupt pin driven low or left to its pull-up, so boards can wire-OR it
  logic irq_request_n;

  assign irq_n = irq_request_n ? 1'bz : 1'b0;

  control_unit control (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .qspi_sck         (qspi_sck),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_io_in       (qspi_io),
    .qspi_io_out      (qspi_io_out),
    .qspi_io_oe       (qspi_io_oe),
    .irq_n            (irq_request_n),
    .alarm_out        (alarm_out),
    .link_clk         (link_clk),
    .link_rst         (link_rst),
    .link_locked      (link_locked),
    .link_crc_error   (link_crc_error),
    .link_enable      (link_enable),
    .relink           (link_relink),
    .capture_edge_mode(capture_edge_mode),
    .release_offset   (release_offset),
    .comp_clk         (comp_clk),
    .comp_rst         (comp_rst),
    .comp_status      (comp_status),
    .comp_loss        (link_loss),
    .comp_saturation  (comp_saturation),
    .combiner_clips   (combiner_clips),
    .output_clips     (output_clips),
    .capture_points   (capture_points),
    .cfg_shadow       (cfg_shadow),
    .commit_req       (commit_req),
    .commit_busy      (commit_busy),
    .active_bank      (active_bank),
    .active_bank1     (active_bank1),
    .tab_we           (tab_we),
    .tab_class        (tab_class),
    .tab_bank         (tab_bank),
    .tab_addr         (tab_addr),
    .tab_data         (tab_data),
    .monitor_ctrl     (monitor_ctrl),
    .gap_freq         (gap_freq),
    .monitor_read     (monitor_read),
    .monitor_addr     (monitor_addr),
    .monitor_rdata    (monitor_rdata),
    .gap_power        (gap_power)
  );

  // DAC transmitter

  dac_tx dac (
    .comp_clk     (comp_clk),
    .gear_rst     (comp_gear_rst),
    .dac_eclk     (comp_eclk),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .dac_data_out (dac_data_out),
    .dac_clk_out  (dac_clk_out),
    .dac_frame_out(dac_frame_out)
  );

endmodule
