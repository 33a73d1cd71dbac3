// PLL, edge clock and divided clock for one side of the gearing I/O
//
// The PLL multiplies a 122.88 MHz pin clock to a 245.76 MHz edge clock and
// closes its loop on its own 122.88 MHz output, so that output stays on the
// input edge and serves as the phase reference. CLKDIVF halves the edge clock
// into the domain clock, and clock_start restarts it until the phase probe
// finds it in the target quarter of the reference period.
module gearing_clock #(
  parameter logic [1:0] TARGET_QUARTER = 2'd0
) (
  input  logic       pad_clk,
  input  logic       ctrl_clk,
  input  logic       enable,
  input  logic       restart,
  output logic       edge_clk,
  output logic       div_clk,
  output logic       div_clk_90,
  output logic       div_rst,
  output logic       gear_rst,
  output logic       running,
  output logic [1:0] quarter,
  output logic [7:0] divider_retries,
  output logic [7:0] pll_relocks
);

  logic pll_rst, eclk_stop, cdiv_rst, hold_rst;
  logic fast_clk, ref_clk, lock;
  logic [1:0] code;

  // VCO 491.52 MHz, CLKOP 245.76 MHz half a VCO cycle late, CLKOS 122.88 MHz as feedback
  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "122.88" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .CLKOP_DIV    (2),
    .CLKOS_DIV    (4),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED"),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (4),
    .CLKOS_CPHASE (3),
    .CLKOS_FPHASE (0),
    .FEEDBK_PATH  ("CLKOS"),
    .PLLRST_ENA   ("ENABLED")
  ) pll (
    .CLKI        (pad_clk),
    .CLKFB       (ref_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (pll_rst),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (fast_clk),
    .CLKOS       (ref_clk),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (lock),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ECLKSYNCB edge_sync (
    .ECLKI(fast_clk),
    .STOP (eclk_stop),
    .ECLKO(edge_clk)
  );

  CLKDIVF #(
    .DIV("2.0")
  ) divider (
    .CLKI   (edge_clk),
    .RST    (cdiv_rst),
    .ALIGNWD(1'b0),
    .CDIVX  (div_clk)
  );

  // Divided clock a quarter period late, taken from the falling edge of the
  // fast clock that follows each divided edge. A fourth PLL divider would
  // start in a random VCO cycle at each lock instead.
  initial div_clk_90 = 1'b0;

  always_ff @(negedge fast_clk)
    div_clk_90 <= div_clk;

  phase_probe probe (
    .ref_clk (ref_clk),
    .fast_clk(fast_clk),
    .div_clk (div_clk),
    .code    (code)
  );

  clock_start #(
    .TARGET_QUARTER(TARGET_QUARTER)
  ) start (
    .ctrl_clk       (ctrl_clk),
    .lock           (lock),
    .code           (code),
    .enable         (enable),
    .restart        (restart),
    .pll_rst        (pll_rst),
    .eclk_stop      (eclk_stop),
    .div_rst        (cdiv_rst),
    .hold_rst       (hold_rst),
    .running        (running),
    .quarter        (quarter),
    .divider_retries(divider_retries),
    .pll_relocks    (pll_relocks)
  );

  reset_sync domain_reset (
    .clk      (div_clk),
    .async_rst(hold_rst),
    .rst      (div_rst)
  );

  // The gearing only restarts with the clocks, so a reset of the domain logic
  // alone keeps the DAC clock and frame running while the output is muted.
  reset_sync gearing_reset (
    .clk      (div_clk),
    .async_rst(!running),
    .rst      (gear_rst)
  );

endmodule
