// Forwarded clock activity, seen from comp_clk

module link_clock_monitor #(
  parameter int STOP_CYCLES = 16
) (
  input  logic fwd_clk_pin,
  input  logic comp_clk,
  input  logic comp_rst,
  output logic fwd_present,
  output logic fwd_stopped
);

  // Flops without a reset take their initial value at configuration.
  /* verilator lint_off PROCASSINIT */

  // Divide by eight straight from the pin. The link PLL coasts when its input
  // stops, so nothing on link_clk can see the loss.
  logic [2:0] divider = '0;

  always_ff @(posedge fwd_clk_pin) begin
    divider <= divider + 3'd1;
  end

  (* async_reg = "true" *) logic [2:0] toggle_sync = '0;

  always_ff @(posedge comp_clk) begin
    toggle_sync <= {toggle_sync[1:0], divider[2]};
  end

  logic       edge_seen;
  logic [4:0] idle;
  logic [1:0] edges;

  assign edge_seen = toggle_sync[2] != toggle_sync[1];

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      idle        <= '0;
      edges       <= '0;
      fwd_present <= 1'b0;
      fwd_stopped <= 1'b0;
    end else begin
      if (edge_seen) begin
        idle <= '0;
        if (edges != 2'd3) edges <= edges + 2'd1;
      end else if (idle != 5'(STOP_CYCLES)) begin
        idle <= idle + 5'd1;
      end

      if (!edge_seen && idle == 5'(STOP_CYCLES - 1)) begin
        fwd_stopped <= 1'b1;
        fwd_present <= 1'b0;
        edges       <= '0;
      end else if (edge_seen && edges == 2'd2) begin
        fwd_stopped <= 1'b0;
        fwd_present <= 1'b1;
      end
    end
  end

  /* verilator lint_on PROCASSINIT */

endmodule
