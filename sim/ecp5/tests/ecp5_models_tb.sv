`timescale 1ps/1ps
// Self-check of the ECP5 behavioural models
module ecp5_models_tb;

  localparam real IN_PERIOD = 8138.0;

  reg  clk_in = 1'b0;
  reg  clk_run = 1'b1;
  reg  pll_rst = 1'b0;
  reg  stop = 1'b0;
  reg  div_rst = 1'b0;
  wire clkop, clkos, lock;
  wire eclk, sclk;
  integer errors = 0;

  always begin
    #(IN_PERIOD / 2.0);
    if (clk_run) clk_in = ~clk_in;
  end

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(2), .CLKOS_DIV(4),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(1), .CLKOP_FPHASE(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOS"), .PLLRST_ENA("ENABLED")
  ) pll (
    .CLKI(clk_in), .CLKFB(clkos), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB sync (.ECLKI(clkop), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

  // edge times
  real t_in, t_os, t_op, t_sclk;
  always @(posedge clk_in) t_in = $realtime;
  always @(posedge clkos)  t_os = $realtime;
  always @(posedge clkop)  t_op = $realtime;
  always @(posedge sclk)   t_sclk = $realtime;

  function real wrap(input real value, input real period);
    wrap = value - period * $floor(value / period);
  endfunction

  // serial loop through ODDRX2F and IDDRX2F on the same clocks
  reg  [3:0] tx_word = 4'b0;
  wire       serial;
  wire [3:0] rx_word;
  reg        io_rst = 1'b1;
  ODDRX2F tx (.SCLK(sclk), .ECLK(eclk), .RST(io_rst), .D3(tx_word[3]), .D2(tx_word[2]),
              .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial));
  reg serial_late = 1'b0;
  integer loop_delay = 1017;
  always @(serial) serial_late <= #(loop_delay) serial;
  IDDRX2F rx (.D(serial_late), .SCLK(sclk), .ECLK(eclk), .RST(io_rst), .ALIGNWD(1'b0),
              .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0]));

  reg [3:0] sent [0:15];
  integer   cycle = 0;
  always @(posedge sclk) begin
    tx_word <= cycle[3:0] ^ 4'b0101;
    sent[cycle % 16] = cycle[3:0] ^ 4'b0101;
    cycle = cycle + 1;
  end

  task check(input bit condition, input string what);
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL %s", what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  real phase_op, phase_sclk, lost_at;
  integer lag, found, k;
  integer op_phases [0:1];
  integer sclk_phases [0:3];

  initial begin
    op_phases[0] = 0; op_phases[1] = 0;
    for (k = 0; k < 4; k = k + 1) sclk_phases[k] = 0;

    wait (lock);
    check($realtime < 40 * IN_PERIOD, "lock within 40 input cycles");
    repeat (4) @(posedge clk_in);
    #1;
    check(wrap(t_os - t_in, IN_PERIOD) < 2.0, "feedback output aligned to the input edge");

    // release the gearing logic and check the serial loop order
    repeat (2) @(posedge sclk);
    io_rst = 1'b0;
    // a loop on one edge clock moves every bit into the next slot
    repeat (12) @(posedge sclk);
    #1;
    found = -1;
    for (lag = 2; lag < 8; lag = lag + 1)
      if (found < 0 && rx_word == {sent[(cycle - lag) % 16][2:0], sent[(cycle - lag - 1) % 16][3]})
        found = lag - 1;
    $display("     loop latency %0d SCLK cycles", found);
    check(found == 3, "ODDRX2F to IDDRX2F keeps bit order with 3 cycles of latency");
    for (k = 0; k < 8; k = k + 1) begin
      @(posedge sclk);
      #1;
      if (rx_word != {sent[(cycle - 4) % 16][2:0], sent[(cycle - 5) % 16][3]}) found = -1;
    end
    check(found == 3, "loop words keep matching");
    check(rx.window_violations == 0, "no sampling-window violation at mid-bit");
    loop_delay = 100;
    repeat (8) @(posedge sclk);
    check(rx.window_violations > 0, "a bit moving 100 ps after the edge is flagged");
    loop_delay = 1017;

    // relock and divider restarts: every CLKOP and SCLK phase must appear
    for (k = 0; k < 24; k = k + 1) begin
      pll_rst = 1'b1;
      #20000;
      pll_rst = 1'b0;
      wait (lock);
      stop = 1'b1;
      #20000;
      div_rst = 1'b1;
      #5000;
      div_rst = 1'b0;
      #5000;
      stop = 1'b0;
      repeat (4) @(posedge sclk);
      @(posedge clk_in);
      #1;
      phase_op   = wrap(t_op - t_os, IN_PERIOD / 2.0);
      phase_sclk = wrap(t_sclk - t_os, IN_PERIOD);
      op_phases[$rtoi(phase_op / 2034.0)] = op_phases[$rtoi(phase_op / 2034.0)] + 1;
      sclk_phases[$rtoi(phase_sclk / 2034.0)] = sclk_phases[$rtoi(phase_sclk / 2034.0)] + 1;
    end
    $display("     CLKOP phase counts %0d %0d, SCLK quarter counts %0d %0d %0d %0d",
             op_phases[0], op_phases[1], sclk_phases[0], sclk_phases[1], sclk_phases[2], sclk_phases[3]);
    check(op_phases[0] > 0 && op_phases[1] > 0, "CLKOP divider phase is drawn at each lock");
    check(sclk_phases[0] > 0 && sclk_phases[1] > 0 && sclk_phases[2] > 0 && sclk_phases[3] > 0,
          "SCLK lands in each quarter of the input period");
    check(wrap(t_op - t_os, 2034.0) > 1000.0 && wrap(t_op - t_os, 2034.0) < 1035.0,
          "CLKOP FPHASE 4 sits half a VCO cycle off the feedback grid");

    // input stops: lock drops, the VCO coasts, then stops
    clk_run = 1'b0;
    lost_at = $realtime;
    wait (!lock);
    check($realtime - lost_at < 3.0 * IN_PERIOD, "lock drops within 3 input cycles");
    #1000000;
    check($realtime - t_os < 10000.0, "outputs still run 1 us after the input stopped");
    #6000000;
    check($realtime - t_os > 1000000.0, "outputs stop after the coast time");

    // input returns: relock
    clk_run = 1'b1;
    wait (lock);
    check(1'b1, "relock after the input returns");

    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "model self-check failed");
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "time-out");
  end

endmodule
