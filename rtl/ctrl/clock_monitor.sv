// Clock-loss monitor on the control clock.
// Each watched clock toggles a divided flop; the control side counts cycles
// without a change and reports the clock absent after WINDOW cycles. The
// outputs have no reset, so a control reset cannot hide a lost clock.
module clock_monitor #(
  parameter int WINDOW = 64
) (
  input  logic clk,
  input  logic link_clk,
  input  logic comp_clk,
  output logic link_present,
  output logic comp_present
);

  logic [2:0] link_divider = '0;
  logic [2:0] comp_divider = '0;

  always_ff @(posedge link_clk) link_divider <= link_divider + 1'b1;
  always_ff @(posedge comp_clk) comp_divider <= comp_divider + 1'b1;

  logic link_seen, comp_seen;

  sync_bit u_sync_link (.clk, .d(link_divider[2]), .q(link_seen));
  sync_bit u_sync_comp (.clk, .d(comp_divider[2]), .q(comp_seen));

  logic link_last = 1'b0, comp_last = 1'b0;
  logic [$clog2(WINDOW+1)-1:0] link_quiet = '0, comp_quiet = '0;

  initial begin
    link_present = 1'b0;
    comp_present = 1'b0;
  end

  always_ff @(posedge clk) begin
    link_last <= link_seen;
    comp_last <= comp_seen;

    if (link_seen != link_last) begin
      link_quiet   <= '0;
      link_present <= 1'b1;
    end else if (link_quiet == WINDOW[$bits(link_quiet)-1:0]) begin
      link_present <= 1'b0;
    end else begin
      link_quiet <= link_quiet + 1'b1;
    end

    if (comp_seen != comp_last) begin
      comp_quiet   <= '0;
      comp_present <= 1'b1;
    end else if (comp_quiet == WINDOW[$bits(comp_quiet)-1:0]) begin
      comp_present <= 1'b0;
    end else begin
      comp_quiet <= comp_quiet + 1'b1;
    end
  end

endmodule
