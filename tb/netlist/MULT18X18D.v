// ECP5 MULT18X18D for the netlist smoke test, with its input, pipeline and output registers
`timescale 1ps/1ps
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets  = {RST3, RST2, RST1, RST0};

  function integer pick(input [8*8-1:0] name);
    begin
      case (name)
        "NONE": pick = -1;
        "CLK0", "CE0", "RST0": pick = 0;
        "CLK1", "CE1", "RST1": pick = 1;
        "CLK2", "CE2", "RST2": pick = 2;
        "CLK3", "CE3", "RST3": pick = 3;
        default: pick = -2;
      endcase
    end
  endfunction

  localparam integer A_CLK = pick(REG_INPUTA_CLK);
  localparam integer B_CLK = pick(REG_INPUTB_CLK);
  localparam integer C_CLK = pick(REG_INPUTC_CLK);
  localparam integer M_CLK = pick(REG_PIPELINE_CLK);
  localparam integer P_CLK = pick(REG_OUTPUT_CLK);
  localparam integer A_CE  = pick(REG_INPUTA_CE);
  localparam integer B_CE  = pick(REG_INPUTB_CE);
  localparam integer C_CE  = pick(REG_INPUTC_CE);
  localparam integer M_CE  = pick(REG_PIPELINE_CE);
  localparam integer P_CE  = pick(REG_OUTPUT_CE);
  localparam integer A_RST = pick(REG_INPUTA_RST);
  localparam integer B_RST = pick(REG_INPUTB_RST);
  localparam integer C_RST = pick(REG_INPUTC_RST);
  localparam integer M_RST = pick(REG_PIPELINE_RST);
  localparam integer P_RST = pick(REG_OUTPUT_RST);
  localparam ASYNC = (RESETMODE == "ASYNC");

  // settings this model does not cover stop the run instead of simulating wrongly
  initial begin
    if (A_CLK < -1 || B_CLK < -1 || C_CLK < -1 || M_CLK < -1 || P_CLK < -1 ||
        A_CE < 0 || B_CE < 0 || C_CE < 0 || M_CE < 0 || P_CE < 0 ||
        A_RST < 0 || B_RST < 0 || C_RST < 0 || M_RST < 0 || P_RST < 0)
      $fatal(1, "%m: unknown clock, enable or reset selection");
    if (MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE" || CAS_MATCH_REG != "FALSE")
      $fatal(1, "%m: bypass, high-speed clock and cascade matching are not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "%m: RESETMODE %0s is not modelled", RESETMODE);
  end

  // operands, from the pins or from the shift chain
  wire [17:0] a_in = SOURCEA ? {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0} : {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = SOURCEB ? {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0} : {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  // registers are cleared at configuration, as in the device
  reg  [17:0] a_reg = 18'd0, b_reg = 18'd0, c_reg = 18'd0;
  reg         signed_a_reg = 1'b0, signed_b_reg = 1'b0;
  reg  [35:0] pipe_reg = 36'd0, out_reg = 36'd0;

  wire a_clk = (A_CLK >= 0) ? clocks[A_CLK & 3] : 1'b0;
  wire b_clk = (B_CLK >= 0) ? clocks[B_CLK & 3] : 1'b0;
  wire c_clk = (C_CLK >= 0) ? clocks[C_CLK & 3] : 1'b0;
  wire m_clk = (M_CLK >= 0) ? clocks[M_CLK & 3] : 1'b0;
  wire p_clk = (P_CLK >= 0) ? clocks[P_CLK & 3] : 1'b0;
  wire a_rst = resets[A_RST & 3];
  wire b_rst = resets[B_RST & 3];
  wire c_rst = resets[C_RST & 3];
  wire m_rst = resets[M_RST & 3];
  wire p_rst = resets[P_RST & 3];

  wire [17:0] a_used = (A_CLK >= 0) ? a_reg : a_in;
  wire [17:0] b_used = (B_CLK >= 0) ? b_reg : b_in;
  wire        signed_a_used = (A_CLK >= 0) ? signed_a_reg : SIGNEDA;
  wire        signed_b_used = (B_CLK >= 0) ? signed_b_reg : SIGNEDB;
  wire [17:0] c_used = (C_CLK >= 0) ? c_reg : c_in;

  // 37-bit operands keep a signed by unsigned product exact
  wire [36:0] a_wide = {{19{signed_a_used & a_used[17]}}, a_used};
  wire [36:0] b_wide = {{19{signed_b_used & b_used[17]}}, b_used};
  wire [36:0] full   = a_wide * b_wide;
  wire [35:0] product = full[35:0];

  wire [35:0] pipe_used = (M_CLK >= 0) ? pipe_reg : product;

  // a reset acts at once (ASYNC) or at the next edge of the register's own clock (SYNC)
  generate
    if (ASYNC) begin : g_async
      always @(posedge a_clk or posedge a_rst)
        if (a_rst) {a_reg, signed_a_reg} <= 19'd0;
        else if (enables[A_CE & 3]) {a_reg, signed_a_reg} <= {a_in, SIGNEDA};
      always @(posedge b_clk or posedge b_rst)
        if (b_rst) {b_reg, signed_b_reg} <= 19'd0;
        else if (enables[B_CE & 3]) {b_reg, signed_b_reg} <= {b_in, SIGNEDB};
      always @(posedge c_clk or posedge c_rst)
        if (c_rst) c_reg <= 18'd0;
        else if (enables[C_CE & 3]) c_reg <= c_in;
      always @(posedge m_clk or posedge m_rst)
        if (m_rst) pipe_reg <= 36'd0;
        else if (enables[M_CE & 3]) pipe_reg <= product;
      always @(posedge p_clk or posedge p_rst)
        if (p_rst) out_reg <= 36'd0;
        else if (enables[P_CE & 3]) out_reg <= pipe_used;
    end else begin : g_sync
      always @(posedge a_clk)
        if (a_rst) {a_reg, signed_a_reg} <= 19'd0;
        else if (enables[A_CE & 3]) {a_reg, signed_a_reg} <= {a_in, SIGNEDA};
      always @(posedge b_clk)
        if (b_rst) {b_reg, signed_b_reg} <= 19'd0;
        else if (enables[B_CE & 3]) {b_reg, signed_b_reg} <= {b_in, SIGNEDB};
      always @(posedge c_clk)
        if (c_rst) c_reg <= 18'd0;
        else if (enables[C_CE & 3]) c_reg <= c_in;
      always @(posedge m_clk)
        if (m_rst) pipe_reg <= 36'd0;
        else if (enables[M_CE & 3]) pipe_reg <= product;
      always @(posedge p_clk)
        if (p_rst) out_reg <= 36'd0;
        else if (enables[P_CE & 3]) out_reg <= pipe_used;
    end
  endgenerate

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = (P_CLK >= 0) ? out_reg : pipe_used;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_used;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_used;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_used;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_used;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_used;
  assign SIGNEDP = signed_a_used ^ signed_b_used;

endmodule
