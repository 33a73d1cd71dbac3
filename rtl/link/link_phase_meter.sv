// Link-to-composite phase meter. A link_clk toggle is sampled at 0, 90, 180
// and 270 degrees of comp_clk, and the quarter in which it changes is taken by
// majority over a window of 128 comp_clk cycles. The quarter is the position
// of the link_clk rising edge after the comp_clk rising edge. A window counts
// only if it started after both the link and the composite domain left reset
// and the toggle moved in every cycle of it.

module link_phase_meter (
  input  logic       link_clk,
  input  logic       comp_clk,
  input  logic       comp_clk_90,
  input  logic       comp_rst,
  input  logic       link_running,
  output logic [1:0] quarter,
  output logic       valid
);

  // Flops without a reset take their initial value at configuration.
  /* verilator lint_off PROCASSINIT */

  logic link_toggle = 1'b0;

  always_ff @(posedge link_clk) begin
    link_toggle <= !link_toggle;
  end

  // Every sample reaches the comp_clk register at the same edge, two cycles
  // after the sample at 0 degrees, so the four bits come from one link cycle.
  (* async_reg = "true" *) logic sample_0   = 1'b0;
  (* async_reg = "true" *) logic sample_90  = 1'b0;
  (* async_reg = "true" *) logic sample_180 = 1'b0;
  (* async_reg = "true" *) logic sample_270 = 1'b0;
  logic held_0   = 1'b0;
  logic held_90  = 1'b0;
  logic held_180 = 1'b0;
  logic held_270 = 1'b0;
  logic [3:0] samples = '0;

  always_ff @(posedge comp_clk) begin
    sample_0 <= link_toggle;
    held_0   <= sample_0;
  end

  always_ff @(posedge comp_clk_90) begin
    sample_90 <= link_toggle;
    held_90   <= sample_90;
  end

  always_ff @(negedge comp_clk) begin
    sample_180 <= link_toggle;
  end

  always_ff @(posedge comp_clk) begin
    held_180 <= sample_180;
  end

  always_ff @(negedge comp_clk_90) begin
    sample_270 <= link_toggle;
  end

  always_ff @(posedge comp_clk_90) begin
    held_270 <= sample_270;
  end

  always_ff @(posedge comp_clk) begin
    samples <= {held_0, held_90, held_180, held_270};
  end

  // quarter of the change in this cycle
  logic [1:0] instant;

  assign instant = (samples[3] != samples[2]) ? 2'd0 :
                   (samples[2] != samples[1]) ? 2'd1 :
                   (samples[1] != samples[0]) ? 2'd2 : 2'd3;

  // link domain out of reset, seen on comp_clk
  (* async_reg = "true" *) logic [1:0] running_sync = '0;

  always_ff @(posedge comp_clk) begin
    running_sync <= {running_sync[0], link_running};
  end

  // A stopped link_clk leaves all four samples equal, which would read as
  // quarter 3, so every cycle must also show the toggle moving. At most one
  // sample can sit on the toggle's edge and come out either way, so we ask
  // for a change in any of the four against the cycle before.
  logic       moving;
  logic [3:0] last_samples = '0;

  always_ff @(posedge comp_clk) begin
    last_samples <= samples;
  end

  assign moving = samples != last_samples;

  // Majority over the window. The last two cycles of a window carry no vote,
  // so the pairwise winners can be registered before the final compare.
  logic [6:0]      window_count = '0;
  logic            window_good  = 1'b1;
  logic [3:0][6:0] votes        = '0;
  logic [1:0]      best_low     = '0;
  logic [1:0]      best_high    = '0;
  logic [6:0]      vote_low     = '0;
  logic [6:0]      vote_high    = '0;
  logic [1:0]      result       = '0;
  logic            result_valid = 1'b0;

  // The composite start-up runs comp_clk in quarters that it then rejects,
  // so a window that spans it can end on a wrong majority. The composite
  // reset clears the window and the result, as a link reset does.
  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      window_count <= '0;
      window_good  <= 1'b1;
      votes        <= '0;
      best_low     <= '0;
      best_high    <= '0;
      vote_low     <= '0;
      vote_high    <= '0;
      result       <= '0;
      result_valid <= 1'b0;
    end else begin
      window_count <= window_count + 7'd1;

      if (window_count < 7'd126) begin
        votes[instant] <= votes[instant] + 7'd1;
        if (!moving) window_good <= 1'b0;
      end

      if (window_count == 7'd126) begin
        best_low  <= (votes[1] > votes[0]) ? 2'd1 : 2'd0;
        vote_low  <= (votes[1] > votes[0]) ? votes[1] : votes[0];
        best_high <= (votes[3] > votes[2]) ? 2'd3 : 2'd2;
        vote_high <= (votes[3] > votes[2]) ? votes[3] : votes[2];
      end

      if (window_count == 7'd127) begin
        result       <= (vote_high > vote_low) ? best_high : best_low;
        result_valid <= window_good;
        votes        <= '0;
        window_good  <= 1'b1;
      end

      if (!running_sync[1]) begin
        window_count <= '0;
        window_good  <= 1'b1;
        votes        <= '0;
        result_valid <= 1'b0;
      end
    end
  end

  assign quarter = result;
  assign valid   = result_valid;

  /* verilator lint_on PROCASSINIT */

endmodule
