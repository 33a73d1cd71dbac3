// Four-state run of fawn_cfr: no unknown control output after reset, zero DAC words while muted
`timescale 1ps/1fs
module tb_fourstate;

  localparam [63:0] BIT_NUM = 64'd390625000;
  localparam [63:0] BIT_DEN = 64'd192;
  // composite cycles from the mute register to the DAC pins, with margin
  localparam integer MUTE_LAG = 8;

  reg        ref_clk_in = 1'b0;
  reg        ctrl_clk_in = 1'b0;
  reg        board_rst_n = 1'b1;
  wire       link_clk_in;
  wire [4:0] link_data_in;
  wire [7:0] dac_data_out;
  wire       dac_clk_out;
  wire       dac_frame_out;
  wire       qspi_sck;
  wire       qspi_cs_n;
  wire [3:0] qspi_io;
  wire       irq_n;
  wire [1:0] alarm_out;
  longint    dac_samples, dac_errors;

  // board pull-ups of the open-drain interrupt and the QSPI lines
  pullup (irq_n);
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  fawn_cfr dut (
    .link_clk_in(link_clk_in), .link_data_in(link_data_in), .ref_clk_in(ref_clk_in),
    .dac_data_out(dac_data_out), .dac_clk_out(dac_clk_out), .dac_frame_out(dac_frame_out),
    .ctrl_clk_in(ctrl_clk_in), .board_rst_n(board_rst_n),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
    .irq_n(irq_n), .alarm_out(alarm_out)
  );

  link_sender sender (.clk_out(link_clk_in), .data_out(link_data_in));
  dac_rx_model receiver (.dac_clk(dac_clk_out), .dac_data(dac_data_out), .dac_frame(dac_frame_out),
                         .samples(dac_samples), .errors(dac_errors));
  qspi_host_model host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  task wait_until_fs(input [63:0] target);
    real now_fs, target_fs;
    begin
      // a real copy, because $itor takes only 32 bits
      target_fs = target;
      now_fs = $realtime * 1000.0;
      if (target_fs > now_fs)
        #((target_fs - now_fs) / 1000.0);
    end
  endtask

  // radio reference on the bit grid, control oscillator
  initial begin : reference_clock
    reg [63:0] half;
    half = 0;
    forever begin
      half = half + 1;
      wait_until_fs(half * 2 * BIT_NUM / BIT_DEN);
      ref_clk_in = ~ref_clk_in;
    end
  end

  always #10000 ctrl_clk_in = ~ctrl_clk_in;

  // Configuration asserts every reset at once. In simulation a reset that is high from
  // time 0 gives its flops no edge, so the board reset falls just after time 0 and the
  // link and composite reset synchronizers have their held input pulled low for 1 ps.
  initial begin
    force dut.\link_clocks.domain_reset.async_rst  = 1'b0;
    force dut.\comp_clocks.domain_reset.async_rst  = 1'b0;
    #1;
    release dut.\link_clocks.domain_reset.async_rst ;
    release dut.\comp_clocks.domain_reset.async_rst ;
    #999;
    board_rst_n = 1'b0;
    #99000;
    board_rst_n = 1'b1;
  end

  // checking starts once the control and composite resets have both been released
  reg     checking = 1'b0;
  integer unknown_count = 0;
  integer loud_count = 0;
  integer muted_run = 0;
  integer mute_entries = 0;
  integer dac_clock_edges = 0;
  integer nonzero_changes = 0;
  real    check_start_ns = 0.0;

  always @(negedge dut.ctrl_rst or negedge dut.comp_rst)
    if (!checking && dut.ctrl_rst === 1'b0 && dut.comp_rst === 1'b0) begin
      checking = 1'b1;
      check_start_ns = $realtime / 1000.0;
      $display("fourstate: checking from %0.1f ns", check_start_ns);
    end

  task report_unknown(input [8*16-1:0] name, input [31:0] value);
    begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 10)
        $display("fourstate: unknown %0s = %b at %0.1f ns", name, value, $realtime / 1000.0);
    end
  endtask

  // control outputs
  always @(dac_data_out or checking)
    if (checking && ^dac_data_out === 1'bx) report_unknown("dac_data_out", dac_data_out);
  always @(dac_clk_out or checking)
    if (checking && dac_clk_out !== 1'b0 && dac_clk_out !== 1'b1) report_unknown("dac_clk_out", dac_clk_out);
  always @(dac_frame_out or checking)
    if (checking && dac_frame_out !== 1'b0 && dac_frame_out !== 1'b1) report_unknown("dac_frame_out", dac_frame_out);
  always @(irq_n or checking)
    if (checking && irq_n !== 1'b0 && irq_n !== 1'b1) report_unknown("irq_n", irq_n);
  always @(alarm_out or checking)
    if (checking && ^alarm_out === 1'bx) report_unknown("alarm_out", alarm_out);
  always @(dut.qspi_io_oe or checking)
    if (checking && dut.qspi_io_oe !== 1'b0 && dut.qspi_io_oe !== 1'b1) report_unknown("qspi_io_oe", dut.qspi_io_oe);
  always @(qspi_io or checking)
    if (checking && dut.qspi_io_oe === 1'b1 && ^qspi_io === 1'bx) report_unknown("qspi_io", qspi_io);

  always @(posedge dac_clk_out) if (checking) dac_clock_edges = dac_clock_edges + 1;
  always @(dac_data_out) if (checking && dac_data_out !== 8'h00) nonzero_changes = nonzero_changes + 1;

  // zero at the pins once the mute has reached them
  always @(posedge dut.comp_clk) begin
    if (dut.muted === 1'b1) begin
      if (muted_run == 0) mute_entries = mute_entries + 1;
      muted_run = muted_run + 1;
    end else begin
      muted_run = 0;
    end
  end

  always @(dac_data_out or muted_run)
    if (checking && muted_run > MUTE_LAG && dac_data_out !== 8'h00) begin
      loud_count = loud_count + 1;
      if (loud_count <= 10)
        $display("fourstate: DAC data %b while muted at %0.1f ns", dac_data_out, $realtime / 1000.0);
    end

  // planted faults: unknown DAC words for a few cycles, or a loud word while muted
  initial begin : plant
    real at_ns;
    if ($value$plusargs("plant_x_ns=%f", at_ns)) begin
      #(at_ns * 1000.0);
      $display("fourstate: planting X on dac_i at %0.1f ns", $realtime / 1000.0);
      force dut.dac_i = 16'hxxxx;
      #40000;
      release dut.dac_i;
    end
    if ($value$plusargs("plant_loud_ns=%f", at_ns)) begin
      #(at_ns * 1000.0);
      $display("fourstate: planting 0x0040 on dac_i at %0.1f ns, muted %b", $realtime / 1000.0, dut.muted);
      force dut.dac_i = 16'h0040;
      #40000;
      release dut.dac_i;
    end
  end

  // register reads over QSPI, before and after the link comes up
  reg [31:0] id_word, status_word;

  initial begin : host_reads
    #6000000;
    host.read_word(24'h000000, id_word);
    $display("fourstate: read ID %h", id_word);
    #6000000;
    host.read_word(24'h000002, status_word);
    $display("fourstate: read STATUS %h", status_word);
  end

  // end of run and summary lines that the runner parses
  initial begin : finish
    real end_ns;
    if (!$value$plusargs("end_ns=%f", end_ns)) $fatal(1, "tb_fourstate: +end_ns= missing");
    #(end_ns * 1000.0);
    $display("fourstate: checked from %0.1f ns to %0.1f ns", check_start_ns, $realtime / 1000.0);
    $display("fourstate: unknown outputs %0d", unknown_count);
    $display("fourstate: loud while muted %0d", loud_count);
    $display("fourstate: mute entries %0d", mute_entries);
    $display("fourstate: muted at the end %0d", dut.muted === 1'b1);
    $display("fourstate: dac clock edges %0d", dac_clock_edges);
    $display("fourstate: nonzero data changes %0d", nonzero_changes);
    $display("fourstate: dac words %0d, receiver errors %0d", dac_samples, dac_errors);
    $display("fourstate: ID %h STATUS %h", id_word, status_word);
    $display("fourstate: end");
    $finish;
  end

endmodule
