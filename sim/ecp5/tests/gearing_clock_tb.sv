`timescale 1ps/1ps
// Checked-phase start-up of gearing_clock over many PLL locks and restarts
module gearing_clock_tb;

  localparam real IN_PERIOD   = 8138.0;
  localparam real CTRL_PERIOD = 20000.0;

  reg pad_clk = 1'b0;
  reg pad_run = 1'b1;
  reg ctrl_clk = 1'b0;
  reg restart = 1'b0;
  reg enable = 1'b1;
  real pad_offset = 0.0;

  always begin
    #(IN_PERIOD / 2.0);
    if (pad_run) pad_clk = ~pad_clk;
  end
  always #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;

  wire       edge_clk, div_clk, div_clk_90, div_rst, running;
  wire [1:0] quarter;
  wire [7:0] divider_retries, pll_relocks;

  gearing_clock #(.TARGET_QUARTER(2'd0)) dut (
    .pad_clk(pad_clk), .ctrl_clk(ctrl_clk), .enable(enable), .restart(restart),
    .edge_clk(edge_clk), .div_clk(div_clk), .div_clk_90(div_clk_90), .div_rst(div_rst), .running(running),
    .quarter(quarter), .divider_retries(divider_retries), .pll_relocks(pll_relocks)
  );

  // divided clock rise against the pad edge, in quarters of the period
  real t_pad, t_div, t_div_90;
  always @(posedge pad_clk) t_pad = $realtime;
  always @(posedge div_clk) t_div = $realtime;
  always @(posedge div_clk_90) t_div_90 = $realtime;

  integer errors = 0;
  integer starts = 0;
  integer quarter_seen [0:3];
  integer k;

  function integer measured_quarter;
    real offset;
    begin
      offset = t_div - t_pad;
      offset = offset - IN_PERIOD * $floor(offset / IN_PERIOD);
      measured_quarter = $rtoi(offset / (IN_PERIOD / 4.0));
    end
  endfunction

  task expect_running(input string what);
    integer q;
    begin
      wait (running && !div_rst);
      repeat (3) @(posedge div_clk);
      @(posedge pad_clk);
      @(posedge div_clk);
      #1;
      q = measured_quarter();
      quarter_seen[q] = quarter_seen[q] + 1;
      starts = starts + 1;
      if (q != 0) begin
        errors = errors + 1;
        $display("FAIL %s: divided clock in quarter %0d", what, q);
      end
      @(posedge div_clk_90);
      #1;
      if (t_div_90 - t_div < 2000.0 || t_div_90 - t_div > 2070.0) begin
        errors = errors + 1;
        $display("FAIL %s: quarter-late clock %0.0f ps after the divided clock", what, t_div_90 - t_div);
      end
    end
  endtask

  // the domain reset must never be released while the clock is wrong
  always @(negedge div_rst) begin
    #1;
    if (!running) begin
      errors = errors + 1;
      $display("FAIL domain reset released outside RUN at %0t", $realtime);
    end
  end

  initial begin
    for (k = 0; k < 4; k = k + 1) quarter_seen[k] = 0;

    expect_running("first start");

    // control-domain restarts
    for (k = 0; k < 6; k = k + 1) begin
      @(posedge ctrl_clk);
      restart = 1'b1;
      @(posedge ctrl_clk);
      restart = 1'b0;
      wait (!running);
      expect_running("restart");
    end

    // the pad clock stops and returns: relock and start again
    for (k = 0; k < 6; k = k + 1) begin
      pad_run = 1'b0;
      wait (!running);
      #2000000;
      pad_run = 1'b1;
      expect_running("relock");
    end

    // disabled: held in reset
    enable = 1'b0;
    @(posedge ctrl_clk);
    restart = 1'b1;
    @(posedge ctrl_clk);
    restart = 1'b0;
    #3000000;
    if (running || !div_rst) begin
      errors = errors + 1;
      $display("FAIL domain left running while disabled");
    end
    enable = 1'b1;
    expect_running("enable");

    $display("starts %0d, divider retries %0d, PLL relocks %0d, final probe quarter %0d",
             starts, divider_retries, pll_relocks, quarter);
    if (divider_retries == 0 || pll_relocks == 0) begin
      errors = errors + 1;
      $display("FAIL the retry paths were not exercised");
    end
    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "gearing_clock check failed");
    $finish;
  end

  initial begin
    #400000000;
    $fatal(1, "time-out");
  end

endmodule
