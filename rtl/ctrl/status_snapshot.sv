// Request and acknowledge snapshot of a source-domain word into the control domain.
// The hold register only changes after a request arrives and before the
// acknowledge toggles, so every bit is stable while the acknowledge crosses.
module status_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value
);

  // source side has no reset, so a reset of either domain cannot break the toggle pair
  logic             request_toggle = 1'b0;
  logic             ack_toggle     = 1'b0;
  logic             request_seen;
  logic             ack_seen;
  logic [WIDTH-1:0] hold = '0;

  sync_bit u_sync_request (.clk(src_clk), .d(request_toggle), .q(request_seen));

  always_ff @(posedge src_clk) begin
    if (request_seen != ack_toggle) begin
      hold       <= src_value;
      ack_toggle <= request_seen;
    end
  end

  sync_bit u_sync_ack (.clk(dst_clk), .d(ack_toggle), .q(ack_seen));

  logic take;
  assign take = ack_seen == request_toggle;

  always_ff @(posedge dst_clk) begin
    if (take) request_toggle <= !request_toggle;
  end

  // held data is qualified by the synchronized acknowledge
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_value <= '0;
    else if (take) dst_value <= hold;
  end

endmodule
