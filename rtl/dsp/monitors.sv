// Monitors: CCDF histograms before and after CFR and the gap power monitor.
// The control registers cross into the composite domain through two-flop
// synchronizers. The centre and width are multi-bit and quasi-static, so a new value
// is taken only once two successive synchronized samples agree. GAP_POWER crosses
// back with a toggle and stays stable for a whole block.
module monitors (
  input  logic           comp_clk,
  input  logic           comp_rst,
  input  cfr_pkg::iq18_t uncorrected,
  input  cfr_pkg::mark_t uncorrected_mark,
  input  cfr_pkg::iq18_t corrected,
  input  cfr_pkg::mark_t corrected_mark,

  input  logic           ctrl_clk,
  input  logic           ctrl_rst,
  input  logic [31:0]    monitor_ctrl,
  input  logic [31:0]    gap_freq,
  input  logic           monitor_read,
  input  logic [8:0]     monitor_addr,
  output logic [31:0]    monitor_rdata,
  output logic [31:0]    gap_power
);

  // control fields into the composite domain
  (* async_reg = "true" *) logic [1:0]  freeze_sync, clear_sync;
  (* async_reg = "true" *) logic [1:0][3:0]  width_sync;
  (* async_reg = "true" *) logic [1:0][31:0] centre_sync;
  logic        clear_last, clear_start;
  logic [3:0]  width_last, width_code;
  logic [31:0] centre_last, centre;

  initial width_code = '0;
  initial centre = '0;

  always_ff @(posedge comp_clk) begin
    freeze_sync <= {freeze_sync[0], monitor_ctrl[0]};
    clear_sync  <= {clear_sync[0], monitor_ctrl[1]};
    width_sync  <= {width_sync[0], monitor_ctrl[11:8]};
    centre_sync <= {centre_sync[0], gap_freq};
    clear_last  <= clear_sync[1];
    width_last  <= width_sync[1];
    centre_last <= centre_sync[1];
    if (width_sync[1] == width_last)
      width_code <= width_last;
    if (centre_sync[1] == centre_last)
      centre <= centre_last;
  end

  assign clear_start = clear_sync[1] && !clear_last;

  // Every monitor takes its stream through a register of its own. The streams
  // come from the far ends of the passes, and without it synthesis shares the
  // first adders of the monitors with the output stage's rounding.
  cfr_pkg::iq18_t uncorrected_in, corrected_in;
  logic           uncorrected_live, corrected_live;

  always_ff @(posedge comp_clk) begin
    uncorrected_in   <= uncorrected;
    uncorrected_live <= uncorrected_mark.live;
    corrected_in     <= corrected;
    corrected_live   <= corrected_mark.live;
  end

  // histograms
  logic [31:0] count_uncorrected, count_corrected;

  ccdf_histogram u_uncorrected (
    .comp_clk    (comp_clk),
    .comp_rst    (comp_rst),
    .sample      (uncorrected_in),
    .live        (uncorrected_live),
    .freeze      (freeze_sync[1]),
    .clear       (clear_start),
    .ctrl_clk    (ctrl_clk),
    .read_enable (monitor_read),
    .read_bin    (monitor_addr[7:0]),
    .read_count  (count_uncorrected)
  );

  ccdf_histogram u_corrected (
    .comp_clk    (comp_clk),
    .comp_rst    (comp_rst),
    .sample      (corrected_in),
    .live        (corrected_live),
    .freeze      (freeze_sync[1]),
    .clear       (clear_start),
    .ctrl_clk    (ctrl_clk),
    .read_enable (monitor_read),
    .read_bin    (monitor_addr[7:0]),
    .read_count  (count_corrected)
  );

  logic read_corrected;

  always_ff @(posedge ctrl_clk)
    if (monitor_read)
      read_corrected <= monitor_addr[8];

  assign monitor_rdata = read_corrected ? count_corrected : count_uncorrected;

  // gap power of the corrected composite
  logic [31:0] power;
  logic        power_toggle;

  gap_monitor u_gap (
    .clk          (comp_clk),
    .rst          (comp_rst),
    .sample       (corrected_in),
    .centre       (centre),
    .width_code   (width_code),
    .power        (power),
    .power_toggle (power_toggle)
  );

  // snapshot into the control domain, power is stable for a block corrected its toggle
  (* async_reg = "true" *) logic [1:0] toggle_sync;
  logic toggle_last;

  initial gap_power = '0;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      toggle_sync <= '0;
      toggle_last <= 1'b0;
    end else begin
      toggle_sync <= {toggle_sync[0], power_toggle};
      toggle_last <= toggle_sync[1];
    end
  end

  always_ff @(posedge ctrl_clk)
    if (toggle_sync[1] != toggle_last)
      gap_power <= power;

  // unused marker bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic spare_marks;
  /* verilator lint_on UNUSEDSIGNAL */
  assign spare_marks = ^{uncorrected_mark.resume, uncorrected_mark.commit, corrected_mark.resume, corrected_mark.commit,
                         monitor_ctrl[31:12], monitor_ctrl[7:2]};

endmodule
