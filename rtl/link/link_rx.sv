// Link lane receiver: static input delay and 1:4 gearing per lane

module link_rx #(
  parameter int LANES = 5,
  parameter logic [7*LANES-1:0] DELAY_TAPS = '0
) (
  input  logic             link_eclk,
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic [LANES-1:0] link_data_pin,
  output logic [LANES-1:0][3:0] lane_bits
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic delayed;
    logic q0, q1, q2, q3;

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_TAPS[7*lane +: 7])
    ) u_delay (
      .A (link_data_pin[lane]),
      .Z (delayed)
    );

    IDDRX2F u_iddr (
      .D       (delayed),
      .SCLK    (link_clk),
      .ECLK    (link_eclk),
      .RST     (link_rst),
      .ALIGNWD (1'b0),
      .Q0      (q0),
      .Q1      (q1),
      .Q2      (q2),
      .Q3      (q3)
    );

    // oldest bit in bit 3, so a 4-bit group reads most significant bit first
    assign lane_bits[lane] = {q0, q1, q2, q3};
  end

endmodule
