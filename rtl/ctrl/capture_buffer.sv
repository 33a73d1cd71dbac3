// Three-tap capture of 16K composite samples each.
// The composite side writes every tap into its own circular buffer from arm
// until the trigger plus the post-trigger count, then stops and marks the
// oldest sample. The control side reads through the second EBR port only
// when the capture has stopped.
module capture_buffer
  import cfr_pkg::*;
(
  input  logic        comp_clk,
  input  logic        comp_rst,
  input  iq18_t       points [5],
  input  logic        alarm_event,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic [31:0] capture_ctrl,
  input  logic        arm,
  input  logic        stop,
  input  logic [17:0] threshold,
  output logic        running,
  output logic        done,
  input  logic        read,
  input  logic [16:0] read_addr,
  output logic [31:0] read_data
);

  localparam int DEPTH = 16384;
  localparam int BANKS = 8;
  localparam int BANK_DEPTH = DEPTH / BANKS;

  // arm and stop toggles into the composite domain
  logic arm_toggle = 1'b0, stop_toggle = 1'b0;

  always_ff @(posedge ctrl_clk) begin
    if (arm)  arm_toggle  <= !arm_toggle;
    if (stop) stop_toggle <= !stop_toggle;
  end

  logic arm_seen, stop_seen;
  logic arm_last = 1'b0, stop_last = 1'b0;

  sync_bit u_sync_arm  (.clk(comp_clk), .d(arm_toggle),  .q(arm_seen));
  sync_bit u_sync_stop (.clk(comp_clk), .d(stop_toggle), .q(stop_seen));

  // composite side, settings are static while the capture runs
  logic        writing;
  logic        triggered;
  logic        finished;
  logic [13:0] write_index;
  logic [13:0] oldest;
  logic [1:0]  trigger_mode;
  logic [2:0]  tap_point [3];
  logic [15:0] post_length;
  logic [17:0] threshold_held;

  always_ff @(posedge comp_clk) begin
    arm_last  <= arm_seen;
    stop_last <= stop_seen;
  end

  // Tap selection, magnitude and trigger test, one register each, with the
  // points delayed alongside so the trigger sample is the one written with it.
  // Each tap selects at the end of the delay, and in the arm cycle from
  // CAPTURE_CTRL itself, because tap_point only takes the new points at that
  // edge and the first entry is written from the sample selected there.
  iq18_t       trigger_point;
  iq18_t       delayed_points [2][5];
  iq18_t       tap_sample [3];
  logic [2:0]  tap_select [3];

  logic [17:0] magnitude_i, magnitude_q;
  logic [2:0]  alarm_delay;
  logic        trigger_now;

  always_comb begin
    for (int t = 0; t < 3; t++)
      tap_select[t] = (arm_seen != arm_last) ? capture_ctrl[4*t+4 +: 3] : tap_point[t];
  end

  always_ff @(posedge comp_clk) begin
    trigger_point <= points[tap_point[0] > 3'd4 ? 3'd0 : tap_point[0]];
    delayed_points[0] <= points;
    delayed_points[1] <= delayed_points[0];
    for (int t = 0; t < 3; t++)
      tap_sample[t] <= delayed_points[1][tap_select[t] > 3'd4 ? 3'd0 : tap_select[t]];

    magnitude_i <= trigger_point.i[17] ? 18'(-trigger_point.i) : trigger_point.i;
    magnitude_q <= trigger_point.q[17] ? 18'(-trigger_point.q) : trigger_point.q;
    // the loss flag passes the output stage's loss stage before it mutes, so the
    // alarm waits as long and fires with the last unmuted DAC word
    alarm_delay <= {alarm_delay[1:0], alarm_event};

    case (trigger_mode)
      2'd0:    trigger_now <= 1'b1;
      2'd1:    trigger_now <= magnitude_i > threshold_held || magnitude_q > threshold_held;
      2'd2:    trigger_now <= alarm_delay[2];
      default: trigger_now <= 1'b0;
    endcase
  end

  logic [13:0] remaining;
  logic [1:0]  settle;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      writing      <= 1'b0;
      triggered    <= 1'b0;
      finished     <= 1'b0;
      write_index  <= '0;
      remaining    <= '0;
      settle       <= '0;
      oldest       <= '0;
      trigger_mode <= '0;
      post_length  <= '0;
      threshold_held <= '0;
      for (int t = 0; t < 3; t++) tap_point[t] <= '0;
    end else begin
      if (arm_seen != arm_last) begin
        // capture settings are held stable by the host while it arms
        writing      <= 1'b1;
        triggered    <= 1'b0;
        finished     <= 1'b0;
        write_index  <= '0;
        settle       <= 2'd3;
        trigger_mode <= capture_ctrl[3:2];
        post_length  <= capture_ctrl[31:16];
        threshold_held <= threshold;
        for (int t = 0; t < 3; t++) tap_point[t] <= capture_ctrl[4*t+4 +: 3];
      end else if (writing) begin
        write_index <= write_index + 1'b1;
        // the trigger pipeline still holds the previous mode for three cycles
        if (settle != 2'd0) settle <= settle - 1'b1;
        if (!triggered && trigger_now && settle == 2'd0) begin
          triggered <= 1'b1;
          // samples kept after the trigger sample, 0 meaning the whole buffer
          remaining <= (post_length == 16'd0 || post_length > 16'd16384) ? 14'd16383
                                                                         : 14'(post_length - 16'd1);
        end else if (triggered && remaining != 14'd0) begin
          remaining <= remaining - 1'b1;
        end
        if ((triggered && remaining == 14'd0) || stop_seen != stop_last) begin
          writing  <= 1'b0;
          finished <= 1'b1;
          oldest   <= write_index + 1'b1;
        end
      end
    end
  end

  logic [13:0] oldest_ctrl;
  logic        finished_last;
  logic        writing_seen, finished_seen;

  // memories, banked so each bank is one 2K x 36 block of four EBRs
  logic [2:0][35:0] read_word;
  logic [1:0]  read_tap;
  logic        read_half;

  for (genvar t = 0; t < 3; t++) begin : g_tap
    iq18_t sample;
    assign sample = tap_sample[t];

    logic [BANKS-1:0][35:0] bank_word;
    logic [2:0]  read_bank;
    logic [13:0] read_index;

    assign read_index = read_addr[14:1] + oldest_ctrl;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [35:0] memory [BANK_DEPTH];

      always_ff @(posedge comp_clk) begin
        if (writing && write_index[13:11] == b[2:0])
          memory[write_index[10:0]] <= {sample.i, sample.q};
      end

      always_ff @(posedge ctrl_clk) begin
        bank_word[b] <= memory[read_index[10:0]];
      end
    end

    always_ff @(posedge ctrl_clk) begin
      read_bank    <= read_index[13:11];
      read_word[t] <= bank_word[read_bank];
    end
  end

  // status into the control domain

  sync_bit u_sync_writing  (.clk(ctrl_clk), .d(writing),  .q(writing_seen));
  sync_bit u_sync_finished (.clk(ctrl_clk), .d(finished), .q(finished_seen));

  // The oldest index is static once the finish flag has crossed, and reads
  // are refused until then, so a plain copy on that edge is safe.

  always_ff @(posedge ctrl_clk) begin
    finished_last <= finished_seen;
    if (finished_seen && !finished_last) oldest_ctrl <= oldest;
  end

  // running also covers the arm toggle still in flight
  logic arm_pending;
  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) arm_pending <= 1'b0;
    else if (arm) arm_pending <= 1'b1;
    else if (writing_seen) arm_pending <= 1'b0;
  end

  assign running = writing_seen || arm_pending;
  assign done    = finished_seen && !running;

  logic [1:0] tap_d1, tap_d2;
  logic       half_d1, half_d2;

  always_ff @(posedge ctrl_clk) begin
    tap_d1  <= read_addr[16:15];
    half_d1 <= read_addr[0];
    tap_d2  <= tap_d1;
    half_d2 <= half_d1;
    read_tap  <= tap_d2;
    read_half <= half_d2;
  end

  logic [35:0] selected;
  assign selected  = read_word[read_tap > 2'd2 ? 2'd0 : read_tap];
  assign read_data = read_half ? {{14{selected[17]}}, selected[17:0]}
                               : {{14{selected[35]}}, selected[35:18]};

  logic unused;
  assign unused = read ^ ctrl_rst;

endmodule
