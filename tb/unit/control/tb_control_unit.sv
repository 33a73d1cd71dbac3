// Self-checking testbench of the control unit, driven over QSPI
`timescale 1ns/1ps
module tb_control_unit;

  import cfr_pkg::*;

  `include "cfg_defaults.svh"

  // clocks, resets and the composite side
  logic ctrl_clk = 1'b0, link_clk = 1'b0, comp_clk = 1'b0;
  logic link_run = 1'b1, comp_run = 1'b1;
  logic ctrl_rst = 1'b1, link_rst = 1'b1, comp_rst = 1'b1;

  always #10.0 ctrl_clk = !ctrl_clk;
  always #4.069 if (link_run) link_clk = !link_clk;
  initial begin
    #1.3;
    forever #4.069 if (comp_run) comp_clk = !comp_clk;
  end

  logic        qspi_sck = 1'b0, qspi_cs_n = 1'b1;
  logic [3:0]  host_io = 4'h0;
  logic        host_oe = 1'b0;
  logic [3:0]  dut_io;
  logic        dut_oe;
  logic [3:0]  qspi_io_in;
  logic        irq_n;
  logic [1:0]  alarm_out;

  assign qspi_io_in = host_oe ? host_io : (dut_oe ? dut_io : 4'hF);

  logic        link_locked = 1'b1, link_crc_error = 1'b0;
  logic        link_enable, relink;
  logic [1:0]  capture_edge_mode;
  logic [3:0]  release_offset;

  comp_status_t comp_status;
  logic         comp_loss = 1'b0, comp_saturation = 1'b0;
  logic [15:0]  combiner_clips = '0, output_clips = '0;
  iq18_t        capture_points [5];

  cfg_t         cfg_shadow, cfg_committed;
  pulse_words_t words_committed;
  logic         commit_req, commit_busy, active_bank, active_bank1, commit_apply;
  logic         frame_next = 1'b0, commit_done = 1'b0;

  logic         tab_we, tab_class, tab_bank;
  logic [6:0]   tab_addr;
  logic signed [17:0] tab_data;

  logic [31:0]  monitor_ctrl, gap_freq, monitor_rdata = '0;
  logic         monitor_read;
  logic [8:0]   monitor_addr;
  logic [31:0]  gap_power = 32'h0012_3456;

  // The snapshot test replaces the pulse counts and the pass 1 drops with
  // values that move every composite cycle and are tied to one base value.
  localparam logic [31:0] PULSE_STEP = 32'h0101_0101;

  logic         pulse_moving = 1'b0;
  logic [31:0]  pulse_base = 32'hFFF0_0000;
  comp_status_t moving_status, status_to_dut;

  always @(posedge comp_clk) begin
    comp_status_t next_status;
    next_status = comp_status;
    for (int p = 0; p < NUM_PASSES; p++)
      for (int t = 0; t < CLASSES; t++)
        next_status.pulses[p][t] = pulse_base + PULSE_STEP * 32'(2 * p + t);
    next_status.drops[0] = pulse_base[15:0];
    moving_status <= next_status;
    pulse_base    <= pulse_base + 32'h0001_0003;
  end

  assign status_to_dut = pulse_moving ? moving_status : comp_status;

  control_unit dut (
    .ctrl_clk, .ctrl_rst,
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out(dut_io), .qspi_io_oe(dut_oe),
    .irq_n, .alarm_out,
    .link_clk, .link_rst, .link_locked, .link_crc_error, .link_enable, .relink,
    .capture_edge_mode, .release_offset,
    .comp_clk, .comp_rst, .comp_status(status_to_dut), .comp_loss, .comp_saturation, .combiner_clips, .output_clips,
    .capture_points,
    .cfg_shadow, .commit_req, .commit_busy, .active_bank, .active_bank1,
    .tab_we, .tab_class, .tab_bank, .tab_addr, .tab_data,
    .monitor_ctrl, .gap_freq, .monitor_read, .monitor_addr, .monitor_rdata, .gap_power
  );

  // The composite side of a commit is the design's own config_commit, with a
  // frame boundary every 16 cycles and the marker leaving after marker_delay.
  config_commit u_commit (
    .ctrl_clk, .ctrl_rst, .cfg_shadow, .commit_req,
    .comp_clk, .comp_rst, .frame_next, .commit_done,
    .cfg_committed, .words_committed, .commit_apply, .commit_busy, .active_bank, .active_bank1
  );

  // Generator words of a configuration, and a watch that they match the
  // committed configuration in every composite cycle, so a word loaded a cycle
  // early or late shows up.
  function automatic pulse_words_t expected_words(input cfg_t cfg);
    pulse_words_t words;
    for (int t = 0; t < CLASSES; t++) begin
      words.freq_a[t] = cfg.freq_a + cfg.offset_a[t];
      words.freq_b[t] = cfg.freq_b + cfg.offset_b[t];
    end
    return words;
  endfunction

  int words_mismatches = 0;
  int words_changes = 0;
  pulse_words_t words_last;

  initial words_last = expected_words(CFG_DEFAULT);

  always @(negedge comp_clk) begin
    if (words_committed !== expected_words(cfg_committed)) words_mismatches++;
    if (words_committed !== words_last) words_changes++;
    words_last = words_committed;
  end

  int unsigned comp_cycle = 0;
  int          marker_delay = 2000;
  int          marker_left = -1;

  always @(posedge comp_clk) begin
    comp_cycle <= comp_cycle + 1;
    frame_next <= !comp_rst && comp_cycle % 16 == 15;
    commit_done <= 1'b0;
    if (comp_rst) begin
      marker_left <= -1;
    end else if (commit_apply) begin
      marker_left <= marker_delay;
    end else if (marker_left == 0) begin
      commit_done <= 1'b1;
      marker_left <= -1;
    end else if (marker_left > 0) begin
      marker_left <= marker_left - 1;
    end
  end

  // composite status as a fixed pattern, pulse counts with their top bit set
  function automatic logic [31:0] pulses_pattern(input int p, input int t);
    return 32'h8000_0000 | (32'h0101_0101 * 32'(2 * p + t + 1));
  endfunction

  initial begin
    comp_status = '0;
    for (int p = 0; p < NUM_PASSES; p++)
      for (int t = 0; t < CLASSES; t++)
        comp_status.pulses[p][t] = pulses_pattern(p, t);
    comp_status.anchored      = 1'b1;
    comp_status.muted         = 1'b0;
    comp_status.phase_quarter = 2'd3;
    comp_status.edge_in_use   = 1'b1;
    comp_status.resume_seq    = 12'hABC;
    comp_status.last_seq      = 12'h5A5;
    comp_status.mute_index    = 16'hBEEF;
    comp_status.commit_index  = 16'h1230;
    comp_status.loss_count    = 16'h0007;
    comp_status.drops[0]      = 16'h0101;
    comp_status.drops[1]      = 16'h0202;
    comp_status.drops[2]      = 16'h0303;
  end

  // Capture points carry their point number in bits 2:0 and a composite
  // sample count above it, so a captured word names its point and time. Q is
  // the complement of I, which also exercises the sign extension.
  logic [14:0] sample_count = 15'h3F00;
  always @(posedge comp_clk) sample_count <= sample_count + 1'b1;

  // point 0 can also be held at zero (1) or carry a single spike (2)
  logic [1:0] point0_mode = 2'd0;

  for (genvar p = 0; p < 5; p++) begin : g_points
    always_comb begin
      capture_points[p].i = {sample_count, 3'(p)};
      capture_points[p].q = ~{sample_count, 3'(p)};
      if (p == 0 && point0_mode == 2'd1) capture_points[p] = '0;
      if (p == 0 && point0_mode == 2'd2) capture_points[p] = {18'h1FFFF, 18'h0};
    end
  end

  // the alarm trigger takes the sample of the cycle after the loss flag, as the
  // output stage's loss stage mutes a cycle after it
  logic [14:0] loss_sample;
  logic        loss_last = 1'b0;
  always @(posedge comp_clk) begin
    loss_last <= comp_loss;
    if (loss_last) loss_sample <= sample_count;
  end

  // CCDF memory seen through the monitor port, one cycle of latency
  always @(posedge ctrl_clk) if (monitor_read) monitor_rdata <= 32'hC0DE_0000 | 32'(monitor_addr);

  // table port record
  int          tab_writes = 0;
  logic        last_tab_class;
  logic        last_tab_bank;
  logic [6:0]  last_tab_addr;
  logic [17:0] last_tab_data;

  always @(posedge ctrl_clk) begin
    if (tab_we) begin
      tab_writes     <= tab_writes + 1;
      last_tab_class <= tab_class;
      last_tab_bank  <= tab_bank;
      last_tab_addr <= tab_addr;
      last_tab_data <= tab_data;
    end
  end

  // commits applied on the composite side
  int commits = 0;
  always @(posedge comp_clk) if (commit_apply) commits <= commits + 1;

  // device output enable seen
  logic oe_seen = 1'b0;
  always @(posedge ctrl_clk) if (dut_oe) oe_seen <= 1'b1;

  // relink pulse record
  int relinks = 0;
  always @(posedge ctrl_clk) if (relink) relinks <= relinks + 1;

  // ---------------------------------------------------------------------------
  // QSPI host, mode 0. The device's IO reaches the host 12 ns late (10 ns pad
  // clock-to-out and 2 ns board, the figures assumed by the SCK limit) and the
  // host samples 5 ns before its rising edge (its assumed setup).
  real  sck_half = 50.0;
  logic [3:0] host_view;
  assign #12 host_view = dut_io;

  task automatic sck_cycle(input logic [3:0] drive, input logic do_drive, output logic [3:0] seen);
    if (do_drive) begin
      host_oe = 1'b1;
      host_io = drive;
    end else begin
      host_oe = 1'b0;
    end
    #(sck_half - 5.0);
    seen = host_view;
    #5.0;
    qspi_sck = 1'b1;
    #(sck_half);
    qspi_sck = 1'b0;
  endtask

  task automatic qspi_begin();
    qspi_sck  = 1'b0;
    qspi_cs_n = 1'b0;
  endtask

  task automatic qspi_end();
    #(sck_half);
    host_oe   = 1'b0;
    qspi_cs_n = 1'b1;
    #(2.0 * sck_half);
  endtask

  task automatic send_byte(input logic [7:0] value);
    logic [3:0] unused;
    sck_cycle(value[7:4], 1'b1, unused);
    sck_cycle(value[3:0], 1'b1, unused);
  endtask

  task automatic send_header(input logic [7:0] command, input logic [23:0] addr);
    send_byte(command);
    send_byte(addr[23:16]);
    send_byte(addr[15:8]);
    send_byte(addr[7:0]);
  endtask

  task automatic qspi_write_burst(input logic [23:0] addr, input logic [31:0] words [$]);
    logic [3:0] unused;
    qspi_begin();
    send_header(8'h02, addr);
    foreach (words[w])
      for (int n = 7; n >= 0; n--) sck_cycle(words[w][4*n +: 4], 1'b1, unused);
    qspi_end();
  endtask

  task automatic qspi_write(input logic [23:0] addr, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    qspi_write_burst(addr, words);
  endtask

  task automatic qspi_read_burst(input logic [23:0] addr, input int count, output logic [31:0] words [$]);
    logic [3:0] nibble;
    logic [31:0] word;
    words = {};
    qspi_begin();
    send_header(8'h0B, addr);
    for (int d = 0; d < 4; d++) sck_cycle(4'h0, 1'b0, nibble);
    for (int w = 0; w < count; w++) begin
      for (int n = 7; n >= 0; n--) begin
        sck_cycle(4'h0, 1'b0, nibble);
        word[4*n +: 4] = nibble;
      end
      words.push_back(word);
    end
    qspi_end();
  endtask

  task automatic qspi_read(input logic [23:0] addr, output logic [31:0] value);
    logic [31:0] words [$];
    qspi_read_burst(addr, 1, words);
    value = words[0];
  endtask

  // ---------------------------------------------------------------------------
  // results
  string test_name;
  int    test_errors;

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = 0;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      test_errors++;
      if (test_errors <= 4) $display("DETAIL %s: %s", test_name, what);
    end
  endtask

  task automatic check_read(input logic [23:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    qspi_read(addr, value);
    check(value === expected, $sformatf("%s: read 0x%06h gave 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic check_error_bit(input int position, input logic expected, input string what);
    logic [31:0] value;
    qspi_read(24'h000004, value);
    check(value[position] === expected, what);
  endtask

  task automatic end_test();
    if (test_errors == 0) $display("RESULT %s PASS", test_name);
    else $display("RESULT %s FAIL %0d errors", test_name, test_errors);
  endtask

  // clear sticky errors and alarms between tests
  task automatic clear_sticky();
    qspi_write(24'h000004, 32'hFF);
    qspi_write(24'h000003, 32'hFF);
  endtask

  task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(posedge ctrl_clk);
  endtask

  task automatic wait_commit_idle();
    logic [31:0] value;
    for (int n = 0; n < 200; n++) begin
      qspi_read(24'h000023, value);
      if (value[1] == 1'b0) return;
    end
    check(1'b0, "commit busy never ended");
  endtask

  // Reset a domain in the middle of whatever runs. The control domain is
  // released on its own clock, the others on theirs.
  task automatic pulse_ctrl_reset();
    @(posedge ctrl_clk);
    ctrl_rst <= 1'b1;
    wait_ctrl(8);
    ctrl_rst <= 1'b0;
    @(posedge ctrl_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Events placed against an ALARM write. The event inputs of ctrl_regs are
  // forced for one control cycle, because behind the synchronizers the cycle in
  // which a pin event lands cannot be chosen exactly. Everything is placed and
  // sampled on the falling edge, where the registers are settled.
  //
  // An input is forced back to 0 after its pulse and released only by
  // release_events. Verilator 5.046 kept a released input at its forced value
  // until its driver next changed, which stretched a pulse into the next cycle.
  // Events from the pins are therefore lost until release_events.
  int unsigned ctrl_cycle = 0;
  int unsigned alarm_write_cycle = 0;

  always @(posedge ctrl_clk) ctrl_cycle <= ctrl_cycle + 1;

  always @(negedge ctrl_clk)
    if (dut.u_regs.bus_write && dut.u_regs.bus_addr == 24'h000003) alarm_write_cycle = ctrl_cycle;

  // call on a falling edge, returns on the next one
  task automatic pulse_events(input logic [7:0] bits, output int unsigned cycle);
    if (bits[2]) force dut.u_regs.loss_event = 1'b1;
    if (bits[3]) force dut.u_regs.crc_event = 1'b1;
    if (bits[4]) force dut.u_regs.saturation_event = 1'b1;
    cycle = ctrl_cycle;
    @(negedge ctrl_clk);
    if (bits[2]) force dut.u_regs.loss_event = 1'b0;
    if (bits[3]) force dut.u_regs.crc_event = 1'b0;
    if (bits[4]) force dut.u_regs.saturation_event = 1'b0;
  endtask

  task automatic release_events();
    release dut.u_regs.loss_event;
    release dut.u_regs.crc_event;
    release dut.u_regs.saturation_event;
  endtask

  // The slave has taken the last nibble of a write to ALARM, so the write is
  // on the bus in the next cycle and takes effect at the end of that one.
  task automatic wait_alarm_write_ahead(output logic found);
    found = 1'b0;
    for (int n = 0; n < 2000 && !found; n++) begin
      @(negedge ctrl_clk);
      found = !dut.u_qspi.cs_n_sync && dut.u_qspi.sck_rise && dut.u_qspi.command == 8'h02 &&
              dut.u_qspi.count == 4'd7 && dut.u_qspi.address == 24'h000003;
    end
  endtask

  // offset is the event's cycle minus the write's, as placed
  task automatic clear_alarm_with_events(input logic [31:0] clear, input logic [7:0] bits, input int offset,
                                         output int placed);
    int unsigned event_cycle = 0;
    logic        found;
    fork
      qspi_write(24'h000003, clear);
      begin
        wait_alarm_write_ahead(found);
        check(found, "ALARM write never reached its last nibble");
        if (found) begin
          repeat (offset + 1) @(negedge ctrl_clk);
          pulse_events(bits, event_cycle);
        end
      end
    join
    placed = int'(event_cycle) - int'(alarm_write_cycle);
  endtask

  // irq_n watch. Every change of irq_n is timed against the last rising
  // control edge, and irq_n in each cycle is compared with the decode of the
  // cycle before.
  logic    irq_watch = 1'b0;
  logic    irq_decode_last = 1'b1;
  logic    irq_decode_valid = 1'b0;
  int      irq_changes = 0, irq_off_edge = 0, irq_late = 0;
  realtime ctrl_rise_time = 0.0;
  realtime irq_change_times [$];

  always @(posedge ctrl_clk) ctrl_rise_time = $realtime;

  always @(irq_n) begin
    if (irq_watch) begin
      irq_changes++;
      irq_change_times.push_back($realtime);
    end
  end

  // A change is checked on the falling edge after it, so the rising edge it
  // belongs to has been recorded whatever order the simulator ran them in.
  always @(negedge ctrl_clk) begin
    while (irq_change_times.size() > 0) begin
      if (irq_change_times.pop_front() != ctrl_rise_time) irq_off_edge++;
    end
    if (irq_watch && irq_decode_valid && irq_n !== irq_decode_last) irq_late++;
    irq_decode_last  = !(|({dut.u_regs.error, dut.u_regs.alarm} & dut.u_regs.irq_enable));
    irq_decode_valid = irq_watch;
  end

  // ---------------------------------------------------------------------------
  // tests

  task automatic test_id_version();
    begin_test("id_version");
    check_read(24'h000000, 32'h4643_5231, "ID");
    check_read(24'h000001, 32'h0002_0300, "VERSION");
    end_test();
  endtask

  task automatic test_reset_values();
    begin_test("reset_values");
    check_read(24'h000003, 32'h0, "ALARM");
    check_read(24'h000004, 32'h0, "ERROR");
    check_read(24'h000005, 32'h0, "IRQ_ENABLE");
    check_read(24'h000010, 32'h1, "LINK_CTRL");
    check_read(24'h000011, 32'h80, "LINK_CFG");
    check_read(24'h000020, 32'hC180_0000, "FREQ_A");
    check_read(24'h000021, 32'h3E80_0000, "FREQ_B");
    check_read(24'h000023, 32'h0, "ACTIVE");
    for (int p = 0; p < 3; p++) begin
      check_read(24'h000030 + 24'(4 * p), p == 2 ? 32'h83 : 32'h81, $sformatf("PASS%0d_CTRL", p + 1));
      check_read(24'h000031 + 24'(4 * p), 32'(57700 + 50 * p), $sformatf("PASS%0d_THRESHOLD", p + 1));
      check_read(24'h000032 + 24'(4 * p), 32'h0_8000, $sformatf("PASS%0d_WEIGHT_A", p + 1));
      check_read(24'h000040 + 24'(4 * p), 32'h0, $sformatf("PASS%0d_SHARE1", p + 1));
      check_read(24'h000041 + 24'(4 * p), 32'h0_8000, $sformatf("PASS%0d_WEIGHT_A1", p + 1));
    end
    for (int r = 0; r < 4; r++)
      check_read(24'h000024 + 24'(r), 32'h0, $sformatf("OFFSET register 0x%02h", 8'h24 + r));
    check(cfg_shadow === CFG_DEFAULT, "cfg_shadow not at the defaults");
    check(cfg_committed === CFG_DEFAULT, "cfg_committed not at the defaults");
    check(words_committed.freq_a[0] === 32'hC180_0000 && words_committed.freq_a[1] === 32'hC180_0000 &&
          words_committed.freq_b[0] === 32'h3E80_0000 && words_committed.freq_b[1] === 32'h3E80_0000,
          "words_committed not FREQ_A and FREQ_B at configuration");
    check(active_bank === 1'b0 && active_bank1 === 1'b0, "active banks not 0 at configuration");
    check_read(24'h000200, 32'h0, "CAPTURE_CTRL");
    check_read(24'h000202, 32'h0, "CAPTURE_THRESHOLD");
    check_read(24'h000300, 32'h0, "MONITOR_CTRL");
    check_read(24'h000301, 32'h0, "GAP_FREQ");
    check(link_enable === 1'b1, "link_enable port not 1");
    check(capture_edge_mode === 2'd0 && release_offset === 4'd8, "LINK_CFG ports not at 0x80");
    check(irq_n === 1'b1, "irq_n asserted after reset");
    end_test();
  endtask

  task automatic test_status_fields();
    logic [31:0] value;
    begin_test("status_fields");
    qspi_read(24'h000002, value);
    check(value[0] === 1'b1, "STATUS.0 link locked");
    check(value[1] === 1'b1, "STATUS.1 anchored");
    check(value[2] === 1'b0, "STATUS.2 muted");
    check(value[3] === 1'b0, "STATUS.3 commit busy");
    check(value[7:6] === 2'b11, "STATUS.7:6 clocks present");
    check(value[9:8] === 2'b00, "STATUS.9:8 domains in reset");
    check_read(24'h000012, 32'h7, "LINK_PHASE");
    check_read(24'h000013, 32'hABC, "RESUME_SEQ");
    check_read(24'h000014, 32'h5A5, "LAST_SEQ");
    check_read(24'h000015, 32'hBEEF, "MUTE_INDEX");
    check_read(24'h000016, 32'h1230, "COMMIT_INDEX");
    check_read(24'h000018, 32'h7, "LOSS_COUNT");
    check_read(24'h000033, 32'h0101, "PASS1_DROPS");
    check_read(24'h000037, 32'h0202, "PASS2_DROPS");
    check_read(24'h00003B, 32'h0303, "PASS3_DROPS");
    for (int p = 0; p < 3; p++)
      for (int t = 0; t < 2; t++)
        check_read(24'h000042 + 24'(4 * p + t), pulses_pattern(p, t), $sformatf("PASS%0d_PULSES%0d", p + 1, t));
    check_read(24'h000302, 32'h0012_3456, "GAP_POWER");
    check_read(24'h000400, 32'hC0DE_0000, "CCDF_IN[0]");
    check_read(24'h0005FF, 32'hC0DE_01FF, "CCDF_OUT[255]");
    link_locked = 1'b0;
    wait_ctrl(4);
    qspi_read(24'h000002, value);
    check(value[0] === 1'b0, "STATUS.0 does not follow link_locked");
    link_locked = 1'b1;
    end_test();
  endtask

  task automatic test_shadow();
    logic [31:0] words [$];
    begin_test("shadow_write_read");
    qspi_write(24'h000020, 32'h1234_5678);
    qspi_write(24'h000021, 32'h9ABC_DEF0);
    qspi_write(24'h000030, 32'hFFFF_FF60);
    qspi_write(24'h000031, 32'hFFFF_FFFF);
    qspi_write(24'h000032, 32'h0001_2345);
    words = {32'h0000_0071, 32'h0000_1111, 32'h0000_4000};
    qspi_write_burst(24'h000038, words);
    check_read(24'h000020, 32'h1234_5678, "FREQ_A");
    check_read(24'h000021, 32'h9ABC_DEF0, "FREQ_B");
    check_read(24'h000030, 32'h0000_0060, "PASS1_CTRL keeps bits 7:4 and 0");
    check_read(24'h000031, 32'h0003_FFFF, "PASS1_THRESHOLD is 18 bits");
    check_read(24'h000032, 32'h0001_2345, "PASS1_WEIGHT_A");
    check_read(24'h000038, 32'h0000_0071, "PASS3_CTRL from a burst");
    check_read(24'h000039, 32'h0000_1111, "PASS3_THRESHOLD from a burst");
    check_read(24'h00003A, 32'h0000_4000, "PASS3_WEIGHT_A from a burst");
    check(cfg_shadow.freq_a === 32'h1234_5678 && cfg_shadow.freq_b === 32'h9ABC_DEF0, "cfg_shadow frequencies");
    check(cfg_shadow.pass[0].enable === 1'b0 && cfg_shadow.pass[0].window === 4'd6, "cfg_shadow pass 1 control");
    check(cfg_shadow.pass[0].threshold === 18'h3FFFF && cfg_shadow.pass[0].weight_a === 17'h12345, "cfg_shadow pass 1 values");
    check(cfg_shadow.pass[2].enable === 1'b1 && cfg_shadow.pass[2].window === 4'd7, "cfg_shadow pass 3 control");
    check(cfg_shadow.pass[1].threshold === 18'd57750, "cfg_shadow pass 2 disturbed");
    end_test();

    begin_test("shadow_later_write_wins");
    words = {32'h0000_0001, 32'h0000_0002};
    qspi_write(24'h000021, 32'hAAAA_0001);
    qspi_write(24'h000021, 32'hAAAA_0002);
    check_read(24'h000021, 32'hAAAA_0002, "FREQ_B after two writes");
    end_test();
  endtask

  task automatic test_commit();
    logic [31:0] value;
    logic        request_before;
    cfg_t        expected;
    begin_test("commit_handshake");
    clear_sticky();
    wait_commit_idle();
    qspi_write(24'h000020, 32'h0102_0304);
    expected = cfg_shadow;
    request_before = commit_req;
    qspi_write(24'h000022, 32'h1);
    check(commit_req !== request_before, "commit_req did not toggle");
    qspi_read(24'h000023, value);
    check(value[1] === 1'b1, "ACTIVE.BUSY not set after the commit");
    qspi_read(24'h000002, value);
    check(value[3] === 1'b1, "STATUS.3 not set after the commit");
    wait_commit_idle();
    check(cfg_committed === expected, "committed configuration differs from the shadow");
    check_read(24'h000023, 32'h0, "ACTIVE after the commit");
    check_error_bit(0, 1'b0, "ERROR.COMMIT_REFUSED after an accepted commit");
    end_test();

    begin_test("commit_bank_swap");
    qspi_write(24'h000022, 32'h3);
    wait_commit_idle();
    check(active_bank === 1'b1, "active bank did not swap");
    check_read(24'h000023, 32'h1, "ACTIVE.0 after a swap");
    qspi_write(24'h000022, 32'h1);
    wait_commit_idle();
    check_read(24'h000023, 32'h1, "ACTIVE.0 after a commit without swap");
    qspi_write(24'h000022, 32'h3);
    wait_commit_idle();
    check_read(24'h000023, 32'h0, "ACTIVE.0 after the second swap");
    end_test();

    begin_test("commit_refused_busy");
    clear_sticky();
    qspi_write(24'h000022, 32'h1);
    qspi_write(24'h000020, 32'h0A0B_0C0D);
    request_before = commit_req;
    qspi_write(24'h000022, 32'h3);
    check(commit_req === request_before, "a commit while busy toggled commit_req");
    check_error_bit(0, 1'b1, "ERROR.COMMIT_REFUSED not set");
    check_read(24'h000020, 32'h0A0B_0C0D, "shadow kept after the refusal");
    wait_commit_idle();
    check(active_bank === 1'b0, "refused commit swapped the bank");
    check(cfg_committed.freq_a === 32'h0102_0304, "refused commit reached the composite side");
    qspi_write(24'h000022, 32'h1);
    wait_commit_idle();
    check(cfg_committed.freq_a === 32'h0A0B_0C0D, "later commit did not take the kept shadow");
    end_test();

    begin_test("shadow_write_in_flight");
    qspi_write(24'h000021, 32'h1111_1111);
    qspi_write(24'h000022, 32'h1);
    qspi_write(24'h000021, 32'h2222_2222);
    wait_commit_idle();
    check(cfg_committed.freq_b === 32'h1111_1111, "commit did not keep the value of its own write");
    check_read(24'h000021, 32'h2222_2222, "shadow write during the commit lost");
    end_test();
  endtask

  task automatic test_tables();
    logic [31:0] value;
    int          writes_before;
    begin_test("table_write");
    clear_sticky();
    wait_commit_idle();
    writes_before = tab_writes;
    qspi_write(24'h000100, 32'h0001_FFFF);
    qspi_write(24'h000164, 32'h0002_0001);
    check(tab_writes == writes_before + 2, $sformatf("%0d table writes, expected 2", tab_writes - writes_before));
    check(last_tab_addr === 7'd100 && last_tab_data === 18'h20001, "last table write address or data");
    check(last_tab_bank === !active_bank, "table write went to the committed bank");
    qspi_write(24'h000022, 32'h3);
    wait_commit_idle();
    qspi_write(24'h000132, 32'h0000_1234);
    check(last_tab_addr === 7'd50 && last_tab_data === 18'h01234, "table write after a swap");
    check(last_tab_bank === !active_bank, "table write after a swap went to the committed bank");
    check_error_bit(1, 1'b0, "ERROR.TABLE_REFUSED after accepted table writes");
    end_test();

    begin_test("table_refused_busy");
    clear_sticky();
    qspi_write(24'h000022, 32'h1);
    writes_before = tab_writes;
    qspi_write(24'h000105, 32'h0000_0555);
    check(tab_writes == writes_before, "table written while a commit is busy");
    check_error_bit(1, 1'b1, "ERROR.TABLE_REFUSED not set");
    wait_commit_idle();
    end_test();

    begin_test("table_read_zero");
    clear_sticky();
    qspi_write(24'h000107, 32'h0003_0F0F);
    check_read(24'h000107, 32'h0, "TABLE[7] read");
    qspi_read(24'h000004, value);
    check(value[4:0] === 5'b0, $sformatf("ERROR 0x%02h after a table read", value));
    end_test();
  endtask

  task automatic test_capture();
    logic [31:0] value;
    logic [31:0] words [$];
    int          last_count, first_count;
    begin_test("capture_host_trigger");
    clear_sticky();
    // taps on points 1, 3 and 4, 4000 samples after the trigger
    qspi_write(24'h000200, {16'd4000, 4'd4, 4'd3, 4'd1, 2'd0, 2'b01});
    qspi_read(24'h000002, value);
    check(value[4] === 1'b1, "STATUS.4 not set while the capture runs");
    qspi_read(24'h100000, value);
    check(value === 32'h8000_0000, $sformatf("capture read while running gave 0x%08h", value));
    check_error_bit(2, 1'b1, "ERROR.CAPTURE_READ not set");
    for (int n = 0; n < 100; n++) begin
      qspi_read(24'h000002, value);
      if (value[5]) break;
    end
    check(value[5:4] === 2'b10, $sformatf("capture not done, STATUS 0x%08h", value));
    check_read(24'h000200, {16'd4000, 4'd4, 4'd3, 4'd1, 2'd0, 2'b00}, "CAPTURE_CTRL, arm self-cleared");
    clear_sticky();
    // the newest 4 samples of each tap, and the trigger sample 4000 before the end
    for (int t = 0; t < 3; t++) begin
      logic [2:0] point;
      point = t == 0 ? 3'd1 : t == 1 ? 3'd3 : 3'd4;
      qspi_read_burst(24'h100000 + 24'(32'h8000 * t) + 24'(2 * 16380), 8, words);
      for (int s = 0; s < 4; s++) begin
        logic [17:0] sample_i, sample_q;
        sample_i = words[2 * s][17:0];
        sample_q = words[2 * s + 1][17:0];
        check(words[2 * s] === {{14{sample_i[17]}}, sample_i}, $sformatf("tap %0d I not sign-extended: 0x%08h", t, words[2 * s]));
        check(words[2 * s + 1] === {{14{sample_q[17]}}, sample_q}, $sformatf("tap %0d Q not sign-extended: 0x%08h", t, words[2 * s + 1]));
        check(sample_q === ~sample_i, $sformatf("tap %0d Q does not belong to I", t));
        check(sample_i[2:0] === point, $sformatf("tap %0d holds point %0d, expected %0d", t, sample_i[2:0], point));
        if (s == 0) first_count = sample_i[17:3];
        else check(sample_i[17:3] == 15'(first_count + s), $sformatf("tap %0d samples not consecutive", t));
        if (s == 3) last_count = sample_i[17:3];
      end
      qspi_read_burst(24'h100000 + 24'(32'h8000 * t) + 24'(2 * (16383 - 4000)), 2, words);
      check(words[0][17:3] == 15'(last_count - 4000), $sformatf("tap %0d: sample 4000 before the newest is not from the same run", t));
    end
    check_error_bit(2, 1'b0, "ERROR.CAPTURE_READ after reads of a stopped capture");
    end_test();

    begin_test("capture_stop");
    // threshold trigger that never fires, then a stop
    qspi_write(24'h000202, 32'h3FFFF);
    qspi_write(24'h000200, {16'd0, 4'd0, 4'd0, 4'd0, 2'd1, 2'b01});
    wait_ctrl(200);
    qspi_read(24'h000002, value);
    check(value[5:4] === 2'b01, $sformatf("capture not running before the stop, STATUS 0x%08h", value));
    qspi_write(24'h000200, {16'd0, 4'd0, 4'd0, 4'd0, 2'd1, 2'b10});
    wait_ctrl(20);
    qspi_read(24'h000002, value);
    check(value[5:4] === 2'b10, $sformatf("capture not done after the stop, STATUS 0x%08h", value));
    qspi_read(24'h100000 + 24'(2 * 16383), value);
    check(value[2:0] === 3'd0 && value[31:18] === {14{value[17]}}, $sformatf("newest sample after a stop 0x%08h", value));
    check_error_bit(2, 1'b0, "ERROR.CAPTURE_READ after reads of a stopped capture");
    end_test();

    begin_test("capture_threshold_trigger");
    point0_mode = 2'd1;
    qspi_write(24'h000202, 32'd1000);
    qspi_write(24'h000200, {16'd100, 4'd0, 4'd0, 4'd0, 2'd1, 2'b01});
    wait_ctrl(200);
    qspi_read(24'h000002, value);
    check(value[5:4] === 2'b01, $sformatf("threshold capture not waiting, STATUS 0x%08h", value));
    @(posedge comp_clk);
    point0_mode <= 2'd2;
    @(posedge comp_clk);
    point0_mode <= 2'd1;
    wait_ctrl(100);
    qspi_read(24'h000002, value);
    check(value[5:4] === 2'b10, $sformatf("threshold capture not done, STATUS 0x%08h", value));
    qspi_read_burst(24'h100000 + 24'(2 * (16383 - 101)), 6, words);
    check(words[0] === 32'h0 && words[4] === 32'h0, "samples around the trigger not zero");
    check(words[2] === 32'h0001_FFFF && words[3] === 32'h0, $sformatf("trigger sample at index 16283 is 0x%08h 0x%08h", words[2], words[3]));
    point0_mode = 2'd0;
    end_test();

    begin_test("capture_alarm_trigger");
    qspi_write(24'h000200, {16'd50, 4'd0, 4'd0, 4'd0, 2'd2, 2'b01});
    wait_ctrl(200);
    qspi_read(24'h000002, value);
    check(value[5:4] === 2'b01, $sformatf("alarm capture not waiting, STATUS 0x%08h", value));
    @(posedge comp_clk);
    comp_loss <= 1'b1;
    @(posedge comp_clk);
    comp_loss <= 1'b0;
    wait_ctrl(100);
    qspi_read(24'h000002, value);
    check(value[5:4] === 2'b10, $sformatf("alarm capture not done, STATUS 0x%08h", value));
    qspi_read(24'h100000 + 24'(2 * (16383 - 50)), value);
    check(value[17:3] === loss_sample && value[2:0] === 3'd0, $sformatf("sample at the loss 0x%08h, expected count 0x%04h", value, loss_sample));
    clear_sticky();
    end_test();
  endtask

  task automatic test_bad_address();
    logic [31:0] value;
    begin_test("bad_address");
    clear_sticky();
    check_read(24'h000006, 32'h0, "unlisted address reads zero");
    check_error_bit(4, 1'b1, "ERROR.BAD_ADDRESS not set by a read");
    clear_sticky();
    check_read(24'h000004, 32'h0, "ERROR.BAD_ADDRESS not cleared by RW1C");
    qspi_write(24'h000165, 32'h1);
    check_error_bit(4, 1'b1, "ERROR.BAD_ADDRESS not set by a write past the table");
    clear_sticky();
    check_read(24'h118000, 32'h0, "address past the capture taps");
    check_error_bit(4, 1'b1, "ERROR.BAD_ADDRESS not set past the capture taps");
    clear_sticky();
    end_test();

    // a read names one word, and only that word may count as accessed
    begin_test("single_read_side_effects");
    clear_sticky();
    qspi_read(24'h000005, value);
    check_error_bit(4, 1'b0, "ERROR.BAD_ADDRESS set by a single read of IRQ_ENABLE (0x000005)");
    clear_sticky();
    qspi_read(24'h000023, value);
    check_error_bit(4, 1'b0, "ERROR.BAD_ADDRESS set by a single read of ACTIVE (0x000023)");
    clear_sticky();
    qspi_read(24'h000202, value);
    check_error_bit(4, 1'b0, "ERROR.BAD_ADDRESS set by a single read of CAPTURE_THRESHOLD (0x000202)");
    clear_sticky();
    end_test();
  endtask

  task automatic test_domain_reset();
    logic [31:0] value;
    int          writes_before;
    logic        request_before;
    int          commits_before;
    logic [31:0] crc_before;
    begin_test("comp_reset_refused");
    clear_sticky();
    comp_rst <= 1'b1;
    wait_ctrl(4);
    qspi_read(24'h000002, value);
    check(value[9] === 1'b1, "STATUS.9 not set in composite reset");
    check_read(24'h000016, 32'h8000_0000, "COMMIT_INDEX in composite reset");
    check_error_bit(3, 1'b1, "ERROR.DOMAIN_RESET not set");
    clear_sticky();
    check_read(24'h000033, 32'h8000_0000, "PASS1_DROPS in composite reset");
    check_read(24'h000023, 32'h8000_0000, "ACTIVE in composite reset");
    check_read(24'h000302, 32'h8000_0000, "GAP_POWER in composite reset");
    check_read(24'h000401, 32'h8000_0000, "CCDF_IN in composite reset");
    clear_sticky();
    check_read(24'h000020, cfg_shadow.freq_a, "FREQ_A (control domain) in composite reset");
    check_read(24'h000017, 32'h0, "CRC_ERRORS (link domain) in composite reset");
    check_error_bit(3, 1'b0, "ERROR.DOMAIN_RESET set by single reads of FREQ_A and CRC_ERRORS");
    end_test();

    // COMMIT and TABLE live in the control domain in the register map
    begin_test("commit_in_comp_reset");
    clear_sticky();
    request_before = commit_req;
    qspi_write(24'h000022, 32'h1);
    qspi_read(24'h000004, value);
    // the register map puts COMMIT on the composite domain, refused while it is in reset
    check(value[3] === 1'b1, "COMMIT in composite reset not refused with ERROR.DOMAIN_RESET");
    check(commit_req === request_before, "COMMIT in composite reset reached the composite side");
    end_test();

    begin_test("table_in_comp_reset");
    clear_sticky();
    writes_before = tab_writes;
    qspi_write(24'h000110, 32'h0000_0100);
    qspi_read(24'h000004, value);
    // TABLE acts on the composite domain, refused while it is in reset
    check(value[3] === 1'b1, "TABLE write in composite reset not refused with ERROR.DOMAIN_RESET");
    check(tab_writes == writes_before, "TABLE write in composite reset reached the generators");
    end_test();

    // first access after the composite reset ends
    begin_test("first_access_after_comp_reset");
    clear_sticky();
    @(posedge comp_clk);
    comp_rst <= 1'b0;
    @(posedge ctrl_clk);
    qspi_read(24'h000016, value);
    check(value === 32'h1230, $sformatf("COMMIT_INDEX right after the composite reset gave 0x%08h", value));
    check_error_bit(3, 1'b0, "ERROR.DOMAIN_RESET right after the composite reset");
    wait_commit_idle();
    end_test();

    begin_test("comp_reset_during_commit");
    clear_sticky();
    wait_commit_idle();
    commits_before = commits;
    qspi_write(24'h000022, 32'h1);
    wait_ctrl(100);
    comp_rst <= 1'b1;
    wait_ctrl(10);
    @(posedge comp_clk);
    comp_rst <= 1'b0;
    wait_commit_idle();
    check(commits == commits_before + 1, $sformatf("%0d commits applied around a composite reset", commits - commits_before));
    qspi_write(24'h000022, 32'h1);
    wait_commit_idle();
    check(commits == commits_before + 2, "commit after a composite reset not applied");
    check_error_bit(0, 1'b0, "ERROR.COMMIT_REFUSED after a composite reset");
    end_test();

    begin_test("link_reset_refused");
    clear_sticky();
    @(posedge link_clk);
    link_crc_error <= 1'b1;
    @(posedge link_clk);
    link_crc_error <= 1'b0;
    wait_ctrl(40);
    qspi_read(24'h000017, crc_before);
    link_rst <= 1'b1;
    wait_ctrl(4);
    qspi_read(24'h000002, value);
    check(value[8] === 1'b1, "STATUS.8 not set in link reset");
    check_read(24'h000017, 32'h8000_0000, "CRC_ERRORS in link reset");
    check_error_bit(3, 1'b1, "ERROR.DOMAIN_RESET not set");
    clear_sticky();
    check_read(24'h000010, 32'h1, "LINK_CTRL (control domain, kept) in link reset");
    check_read(24'h000011, 32'h80, "LINK_CFG (control domain, kept) in link reset");
    check_error_bit(3, 1'b0, "ERROR.DOMAIN_RESET after control reads in link reset");
    end_test();

    begin_test("first_access_after_link_reset");
    clear_sticky();
    @(posedge link_clk);
    link_rst <= 1'b0;
    @(posedge ctrl_clk);
    qspi_read(24'h000017, value);
    check(value === crc_before, $sformatf("CRC_ERRORS right after the link reset 0x%08h, before 0x%08h", value, crc_before));
    check_error_bit(3, 1'b0, "ERROR.DOMAIN_RESET right after the link reset");
    end_test();
  endtask

  task automatic test_ctrl_reset_commit();
    logic [31:0] value;
    int          commits_before;
    begin_test("ctrl_reset_during_commit");
    clear_sticky();
    wait_commit_idle();
    commits_before = commits;
    qspi_write(24'h000022, 32'h1);
    pulse_ctrl_reset();
    qspi_write(24'h000022, 32'h1);
    check_error_bit(0, 1'b1, "commit while busy after a control reset not refused");
    wait_commit_idle();
    check(commits == commits_before + 1, $sformatf("%0d commits applied around a control reset", commits - commits_before));
    qspi_write(24'h000022, 32'h1);
    wait_commit_idle();
    check(commits == commits_before + 2, "commit after a control reset not applied");
    end_test();
  endtask

  task automatic test_ctrl_reset();
    logic [31:0] value;
    int          commits_before;
    cfg_t        shadow_before;
    begin_test("kept_over_ctrl_reset");
    qspi_write(24'h000005, 32'hFFFF);
    qspi_write(24'h000010, 32'h0);
    qspi_write(24'h000011, 32'hA3);
    qspi_write(24'h000020, 32'hCAFE_F00D);
    qspi_write(24'h000035, 32'h0000_7777);
    qspi_write(24'h000006, 32'h0);
    shadow_before = cfg_shadow;
    commits_before = commits;
    fork
      pulse_ctrl_reset();
      begin
        // shadow, enable and link settings must not move while the control domain resets
        repeat (12) begin
          @(negedge ctrl_clk);
          check(cfg_shadow === shadow_before, "cfg_shadow moved during the control reset");
          check(link_enable === 1'b0 && capture_edge_mode === 2'd3 && release_offset === 4'hA,
                "link settings moved during the control reset");
        end
      end
    join
    check_read(24'h000004, 32'h0, "ERROR cleared by the control reset");
    qspi_read(24'h000010, value);
    check(value === 32'h0, $sformatf("LINK_CTRL after the control reset 0x%08h", value));
    check_read(24'h000011, 32'hA3, "LINK_CFG after the control reset");
    check_read(24'h000020, 32'hCAFE_F00D, "FREQ_A after the control reset");
    check_read(24'h000035, 32'h7777, "PASS2_THRESHOLD after the control reset");
    check_read(24'h000005, 32'h0, "IRQ_ENABLE cleared by the control reset");
    check(cfg_shadow === shadow_before, "cfg_shadow changed by the control reset");
    wait_ctrl(100);
    check(commits == commits_before, "control reset looked like a commit");
    check(irq_n === 1'b1, "irq_n asserted after the control reset");
    qspi_write(24'h000010, 32'h1);
    qspi_write(24'h000011, 32'h80);
    end_test();

    begin_test("first_access_after_ctrl_reset");
    // reset in the middle of a write, then read in the first cycle after release
    fork
      qspi_write(24'h000021, 32'h5555_AAAA);
      begin
        #(20.0 * sck_half);
        ctrl_rst <= 1'b1;
      end
    join
    wait_ctrl(8);
    ctrl_rst <= 1'b0;
    @(posedge ctrl_clk);
    qspi_read(24'h000000, value);
    check(value === 32'h4643_5231, $sformatf("ID right after the control reset 0x%08h", value));
    check_read(24'h000021, 32'h2222_2222, "FREQ_B after a write cut by the control reset");
    check_error_bit(3, 1'b0, "ERROR.DOMAIN_RESET right after the control reset");
    end_test();
  endtask

  task automatic test_irq_alarms();
    logic [31:0] value;
    logic [31:0] crc_before;
    begin_test("irq");
    clear_sticky();
    qspi_write(24'h000005, 32'h1000);
    check(irq_n === 1'b1, "irq_n low with no error");
    qspi_read(24'h000007, value);
    wait_ctrl(4);
    check(irq_n === 1'b0, "irq_n not asserted by an enabled ERROR bit");
    qspi_write(24'h000004, 32'h10);
    wait_ctrl(4);
    check(irq_n === 1'b1, "irq_n not released after RW1C");
    qspi_write(24'h000005, 32'h0008);
    comp_status.muted = 1'b1;
    @(posedge comp_clk);
    comp_loss <= 1'b1;
    @(posedge comp_clk);
    comp_loss <= 1'b0;
    wait_ctrl(60);
    qspi_read(24'h000003, value);
    check(value[2] === 1'b1, "ALARM.2 not set by a loss");
    check(irq_n === 1'b1, "irq_n asserted by a disabled ALARM bit");
    qspi_read(24'h000002, value);
    check(value[2] === 1'b1, "STATUS.2 does not show the mute");
    comp_status.muted = 1'b0;
    qspi_read(24'h000017, crc_before);
    @(posedge link_clk);
    link_crc_error <= 1'b1;
    repeat (3) @(posedge link_clk);
    link_crc_error <= 1'b0;
    wait_ctrl(60);
    check(irq_n === 1'b0, "irq_n not asserted by ALARM.3");
    check_read(24'h000017, crc_before + 3, "CRC_ERRORS after three errors");
    @(posedge comp_clk);
    comp_saturation <= 1'b1;
    @(posedge comp_clk);
    comp_saturation <= 1'b0;
    wait_ctrl(20);
    qspi_read(24'h000003, value);
    check(value[4:2] === 3'b111, $sformatf("ALARM 0x%02h after loss, CRC error and saturation", value));
    qspi_write(24'h000003, 32'h1C);
    check_read(24'h000003, 32'h0, "ALARM after RW1C");
    check(irq_n === 1'b1, "irq_n after ALARM cleared");
    qspi_write(24'h000005, 32'h0);
    end_test();

    begin_test("clock_loss");
    clear_sticky();
    link_run = 1'b0;
    wait_ctrl(150);
    check(alarm_out === 2'b01, $sformatf("alarm_out %b with the link clock stopped", alarm_out));
    qspi_read(24'h000002, value);
    check(value[7:6] === 2'b10, "STATUS.6 with the link clock stopped");
    pulse_ctrl_reset();
    check(alarm_out === 2'b01, "alarm_out lost by a control reset");
    link_run = 1'b1;
    wait_ctrl(40);
    check(alarm_out === 2'b00, "alarm_out not released with the link clock back");
    qspi_read(24'h000003, value);
    check(value[0] === 1'b1, "ALARM.0 not set after the control reset with the clock lost");
    comp_run = 1'b0;
    wait_ctrl(150);
    check(alarm_out === 2'b10, $sformatf("alarm_out %b with the composite clock stopped", alarm_out));
    comp_run = 1'b1;
    wait_ctrl(40);
    check(alarm_out === 2'b00, "alarm_out not released with the composite clock back");
    qspi_read(24'h000003, value);
    check(value[1:0] === 2'b11, "ALARM.1:0 not sticky");
    clear_sticky();
    check_read(24'h000003, 32'h0, "ALARM after RW1C with clocks back");
    end_test();

    begin_test("link_ctrl");
    qspi_write(24'h000010, 32'h3);
    wait_ctrl(2);
    check(relinks == 1, $sformatf("%0d relink pulses for one write", relinks));
    check_read(24'h000010, 32'h1, "LINK_CTRL.1 self-clearing");
    qspi_write(24'h000011, 32'h92);
    check(capture_edge_mode === 2'd2 && release_offset === 4'd9, "LINK_CFG ports");
    qspi_write(24'h000011, 32'h80);
    end_test();
  endtask

  // An ALARM write of all ones with one event one cycle before, in, and one
  // cycle after the cycle in which the write takes effect. The other event
  // bits are set beforehand and must clear.
  task automatic test_alarm_clear_event(input string name, input int index);
    logic [7:0]  event_bit, others;
    logic [31:0] value;
    int unsigned cycle;
    int          placed;
    string       where;
    begin_test(name);
    event_bit = 8'h01 << index;
    others    = 8'h1C & ~event_bit;
    for (int offset = -1; offset <= 1; offset++) begin
      where = offset < 0 ? "one cycle before" : (offset == 0 ? "in the cycle of" : "one cycle after");
      clear_sticky();
      @(negedge ctrl_clk);
      pulse_events(others, cycle);
      qspi_read(24'h000003, value);
      check(value === 32'(others), $sformatf("ALARM 0x%02h before the write, expected 0x%02h", value, others));

      clear_alarm_with_events(32'hFF, event_bit, offset, placed);
      check(placed == offset, $sformatf("event placed %0d cycles from the write, wanted %0d", placed, offset));
      qspi_read(24'h000003, value);
      check(value === (offset < 0 ? 32'h0 : 32'(event_bit)),
            $sformatf("ALARM 0x%02h after an event %s the clearing write, expected 0x%02h", value, where,
                      offset < 0 ? 8'h00 : event_bit));
    end
    release_events();
    clear_sticky();
    end_test();
  endtask

  task automatic test_irq_registered();
    logic [31:0] value;
    int unsigned cycle;
    int          placed;
    int          changes;
    begin_test("irq_registered");
    clear_sticky();
    qspi_write(24'h000005, 32'h001C);
    wait_ctrl(4);
    irq_changes = 0;
    irq_off_edge = 0;
    irq_late = 0;
    irq_watch = 1'b1;

    // one enabled bit
    @(negedge ctrl_clk);
    pulse_events(8'h08, cycle);
    check(dut.u_regs.alarm[3] === 1'b1, "ALARM.3 not set by its event");
    check(irq_n === 1'b1, "irq_n low in the cycle that ALARM.3 was set");
    @(negedge ctrl_clk);
    check(irq_n === 1'b0, "irq_n not low one cycle after ALARM.3 was set");
    check(irq_changes == 1, $sformatf("irq_n changed %0d times for one ALARM bit", irq_changes));

    // one edge clears ALARM.3 and sets ALARM.4, both enabled
    changes = irq_changes;
    clear_alarm_with_events(32'h08, 8'h10, 0, placed);
    check(placed == 0, $sformatf("saturation placed %0d cycles from the write", placed));
    wait_ctrl(4);
    check(dut.u_regs.alarm[4:3] === 2'b10, $sformatf("ALARM 0x%02h after ALARM.3 cleared with ALARM.4 set", dut.u_regs.alarm));
    check(irq_changes == changes, $sformatf("irq_n changed %0d times while one edge swapped ALARM.3 for ALARM.4",
                                            irq_changes - changes));

    // one edge sets two more bits
    changes = irq_changes;
    @(negedge ctrl_clk);
    pulse_events(8'h0C, cycle);
    wait_ctrl(4);
    check(irq_changes == changes, $sformatf("irq_n changed %0d times when ALARM.2 and ALARM.3 joined ALARM.4",
                                            irq_changes - changes));

    // one edge clears all three
    changes = irq_changes;
    qspi_write(24'h000003, 32'h1C);
    wait_ctrl(4);
    check(irq_n === 1'b1 && irq_changes == changes + 1,
          $sformatf("irq_n %b after %0d changes when one write cleared three bits", irq_n, irq_changes - changes));

    // one edge sets three bits while only one is enabled, then the enable swaps
    qspi_write(24'h000005, 32'h0010);
    changes = irq_changes;
    @(negedge ctrl_clk);
    pulse_events(8'h1C, cycle);
    check(irq_n === 1'b1, "irq_n low in the cycle that three ALARM bits were set");
    @(negedge ctrl_clk);
    check(irq_n === 1'b0, "irq_n not low one cycle after three ALARM bits were set");
    qspi_write(24'h000005, 32'h000C);
    wait_ctrl(4);
    check(irq_changes == changes + 1, $sformatf("irq_n changed %0d times over three bits and an enable swap",
                                                irq_changes - changes));

    // a clearing write that also sets a disabled bit
    qspi_write(24'h000003, 32'h10);
    changes = irq_changes;
    clear_alarm_with_events(32'h0C, 8'h10, 0, placed);
    check(placed == 0, $sformatf("saturation placed %0d cycles from the write", placed));
    wait_ctrl(4);
    qspi_read(24'h000003, value);
    check(value === 32'h10 && irq_n === 1'b1 && irq_changes == changes + 1,
          $sformatf("ALARM 0x%02h, irq_n %b after %0d changes when ALARM.3:2 cleared as disabled ALARM.4 set",
                    value, irq_n, irq_changes - changes));

    // an ERROR bit with the ALARM bits
    qspi_write(24'h000005, 32'h1010);
    wait_ctrl(2);
    qspi_read(24'h000007, value);
    wait_ctrl(4);
    check(irq_n === 1'b0, "irq_n not low with ALARM.4 and ERROR.4 enabled");
    changes = irq_changes;
    qspi_write(24'h000003, 32'h10);
    wait_ctrl(4);
    check(irq_n === 1'b0 && irq_changes == changes, "irq_n moved when ALARM.4 cleared with ERROR.4 still set");
    qspi_write(24'h000004, 32'h10);
    wait_ctrl(4);
    check(irq_n === 1'b1 && irq_changes == changes + 1, "irq_n not released once ERROR.4 cleared");

    @(negedge ctrl_clk);
    irq_watch = 1'b0;
    check(irq_off_edge == 0, $sformatf("irq_n changed %0d times away from a rising control edge", irq_off_edge));
    check(irq_late == 0, $sformatf("irq_n differed in %0d cycles from the decode of the cycle before", irq_late));
    qspi_write(24'h000005, 32'h0);
    release_events();
    clear_sticky();
    end_test();
  endtask

  task automatic test_protocol();
    logic [31:0] value;
    logic [3:0]  nibble;
    begin_test("ignored_command");
    qspi_begin();
    oe_seen = 1'b0;
    send_header(8'h03, 24'h000000);
    for (int n = 0; n < 12; n++) sck_cycle(4'h0, 1'b0, nibble);
    qspi_end();
    check(!oe_seen, "IO driven for an unknown command");
    check_read(24'h000000, 32'h4643_5231, "ID after an ignored command");
    end_test();

    begin_test("cut_short_write");
    qspi_write(24'h000021, 32'h7777_7777);
    qspi_begin();
    send_header(8'h02, 24'h000021);
    for (int n = 0; n < 7; n++) sck_cycle(4'h1, 1'b1, nibble);
    qspi_end();
    check_read(24'h000021, 32'h7777_7777, "FREQ_B after a write cut at nibble 7");
    end_test();
  endtask

  task automatic test_monitor_ctrl();
    logic [31:0] value;
    int          clears;
    begin_test("monitor_ctrl");
    clears = 0;
    fork
      qspi_write(24'h000300, 32'h0000_0F03);
      repeat (300) begin
        @(posedge ctrl_clk);
        if (monitor_ctrl[1]) clears++;
      end
    join
    check(clears == 1, $sformatf("MONITOR_CTRL.1 high for %0d cycles, expected one", clears));
    check_read(24'h000300, 32'h0000_0F01, "MONITOR_CTRL, clear self-cleared");
    check(monitor_ctrl === 32'h0000_0F01, "monitor_ctrl port");
    qspi_write(24'h000301, 32'h1357_9BDF);
    check_read(24'h000301, 32'h1357_9BDF, "GAP_FREQ");
    check(gap_freq === 32'h1357_9BDF, "gap_freq port");
    qspi_write(24'h000300, 32'h0);
    end_test();
  endtask

  task automatic test_clip_counts();
    logic [31:0] value;
    begin_test("clip_counts");
    clear_sticky();

    // top bits set, so a sign extension would show
    @(posedge comp_clk);
    combiner_clips <= 16'hA5C3;
    output_clips   <= 16'h8E71;
    wait_ctrl(20);
    check_read(24'h000303, 32'h0000_A5C3, "COMBINER_CLIPS");
    check_read(24'h000304, 32'h0000_8E71, "OUTPUT_CLIPS");
    @(posedge comp_clk);
    combiner_clips <= 16'h0042;
    output_clips   <= 16'hFFFF;
    wait_ctrl(20);
    check_read(24'h000303, 32'h0000_0042, "COMBINER_CLIPS after a change");
    check_read(24'h000304, 32'h0000_FFFF, "OUTPUT_CLIPS at its limit");
    qspi_read(24'h000004, value);
    check(value[4:0] === 5'b0, $sformatf("ERROR 0x%02h after reads of the clip counts", value));

    // both refused while the composite domain is in reset
    comp_rst <= 1'b1;
    wait_ctrl(4);
    check_read(24'h000303, 32'h8000_0000, "COMBINER_CLIPS in composite reset");
    check_error_bit(3, 1'b1, "ERROR.DOMAIN_RESET not set by COMBINER_CLIPS in composite reset");
    clear_sticky();
    check_read(24'h000304, 32'h8000_0000, "OUTPUT_CLIPS in composite reset");
    check_error_bit(3, 1'b1, "ERROR.DOMAIN_RESET not set by OUTPUT_CLIPS in composite reset");
    clear_sticky();

    @(posedge comp_clk);
    comp_rst <= 1'b0;
    wait_ctrl(20);
    check_read(24'h000303, 32'h0000_0042, "COMBINER_CLIPS after the composite reset");
    check_read(24'h000304, 32'h0000_FFFF, "OUTPUT_CLIPS after the composite reset");
    check_error_bit(3, 1'b0, "ERROR.DOMAIN_RESET after the composite reset");
    wait_commit_idle();
    end_test();
  endtask

  task automatic test_ctrl_reset_read();
    logic [31:0] value;
    logic [31:0] words [$];
    begin_test("ctrl_reset_during_read");
    fork
      qspi_read_burst(24'h000000, 4, words);
      begin
        #(40.0 * sck_half);
        @(posedge ctrl_clk);
        ctrl_rst <= 1'b1;
        wait_ctrl(3);
        check(dut_oe === 1'b0, "IO still driven in control reset");
        wait_ctrl(5);
        ctrl_rst <= 1'b0;
      end
    join
    check(dut_oe === 1'b0, "IO driven after a read cut by the control reset");
    qspi_read_burst(24'h000000, 2, words);
    check(words[0] === 32'h4643_5231 && words[1] === 32'h0002_0300, "ID and VERSION after a read cut by the control reset");
    end_test();
  endtask

  task automatic test_crc_saturation();
    logic [31:0] value;
    begin_test("crc_errors_saturate");
    @(posedge link_clk);
    link_crc_error <= 1'b1;
    repeat (66000) @(posedge link_clk);
    link_crc_error <= 1'b0;
    wait_ctrl(40);
    check_read(24'h000017, 32'h0000_FFFF, "CRC_ERRORS after 66,000 errors");
    clear_sticky();
    end_test();
  endtask

  task automatic test_sck_limit();
    logic [31:0] value;
    int          good;
    begin_test("sck_10mhz_phases");
    for (int phase = 0; phase < 20; phase += 3) begin
      #(real'(phase) + 0.37);
      qspi_read(24'h000000, value);
      check(value === 32'h4643_5231, $sformatf("ID at 10 MHz, phase %0d ns: 0x%08h", phase, value));
    end
    end_test();

    // Well over the limit, a read must fail: this shows the limit is real.
    begin_test("sck_20mhz_fails");
    sck_half = 25.0;
    good = 0;
    for (int phase = 0; phase < 20; phase += 3) begin
      #(real'(phase) + 0.37);
      qspi_read(24'h000000, value);
      if (value === 32'h4643_5231) good++;
    end
    sck_half = 50.0;
    check(good == 0, $sformatf("%0d of 7 ID reads at 20 MHz were right", good));
    end_test();
  endtask


  // ---------------------------------------------------------------------------
  // four-carrier registers

  task automatic commit_and_wait(input logic [31:0] value);
    qspi_write(24'h000022, value);
    wait_commit_idle();
  endtask

  task automatic test_carrier_shadow();
    logic [31:0] words [$];
    logic [31:0] value;
    cfg_t        expected;
    begin_test("carrier_shadow_write_read");
    clear_sticky();
    expected = cfg_shadow;
    words = {32'hFACA_AAAB, 32'h0FA0_0000, 32'h0535_5555, 32'hF060_0000};
    qspi_write_burst(24'h000024, words);
    qspi_write(24'h000040, 32'hFFFF_FFFF);
    qspi_write(24'h000041, 32'h0001_2345);
    // pass 2 and 3 in one burst, over the read-only pulse counts
    words = {32'h0000_4000, 32'h0000_C000, 32'hDEAD_BEEF, 32'hDEAD_BEEF,
             32'h0001_0000, 32'h0000_0000, 32'hDEAD_BEEF, 32'hDEAD_BEEF};
    qspi_write_burst(24'h000044, words);

    check_read(24'h000024, 32'hFACA_AAAB, "OFFSET_A0");
    check_read(24'h000025, 32'h0FA0_0000, "OFFSET_A1");
    check_read(24'h000026, 32'h0535_5555, "OFFSET_B0");
    check_read(24'h000027, 32'hF060_0000, "OFFSET_B1");
    qspi_write(24'h000028, 32'hFFFF_FFFF);
    check_read(24'h000028, 32'h0000_0002, "COMPOSITE_GAIN above 2 is taken as 2");
    qspi_write(24'h000028, 32'h0000_0001);
    check_read(24'h000028, 32'h0000_0001, "COMPOSITE_GAIN");
    check_read(24'h000040, 32'h0001_FFFF, "PASS1_SHARE1 keeps 17 bits as written");
    check_read(24'h000041, 32'h0001_2345, "PASS1_WEIGHT_A1");
    check_read(24'h000044, 32'h0000_4000, "PASS2_SHARE1 from a burst");
    check_read(24'h000045, 32'h0000_C000, "PASS2_WEIGHT_A1 from a burst");
    check_read(24'h000046, pulses_pattern(1, 0), "PASS2_PULSES0 after a write to it");
    check_read(24'h000047, pulses_pattern(1, 1), "PASS2_PULSES1 after a write to it");
    check_read(24'h000048, 32'h0001_0000, "PASS3_SHARE1 from a burst");
    check_read(24'h000049, 32'h0000_0000, "PASS3_WEIGHT_A1 from a burst");

    expected.offset_a[0] = 32'hFACA_AAAB;
    expected.offset_a[1] = 32'h0FA0_0000;
    expected.offset_b[0] = 32'h0535_5555;
    expected.offset_b[1] = 32'hF060_0000;
    expected.gain        = 2'd1;
    expected.pass[0].share1    = 17'h1_FFFF;
    expected.pass[0].weight_a1 = 17'h1_2345;
    expected.pass[1].share1    = 17'h0_4000;
    expected.pass[1].weight_a1 = 17'h0_C000;
    expected.pass[2].share1    = 17'h1_0000;
    expected.pass[2].weight_a1 = 17'h0_0000;
    check(cfg_shadow === expected, "cfg_shadow differs beyond the written fields");
    qspi_read(24'h000004, value);
    check(value[4:0] === 5'b0, $sformatf("ERROR 0x%02h after the carrier register writes and reads", value));
    qspi_write(24'h000028, 32'h0);
    end_test();
  endtask

  task automatic test_words_committed();
    cfg_t expected;
    int   mismatches_before, changes_before;
    begin_test("words_committed");
    clear_sticky();
    wait_commit_idle();
    mismatches_before = words_mismatches;
    changes_before    = words_changes;

    // plan 4c30 with the offsets of carrier_shadow_write_read, two of the sums wrap
    qspi_write(24'h000020, 32'hC180_0000);
    qspi_write(24'h000021, 32'h3E80_0000);
    expected = cfg_shadow;
    commit_and_wait(32'h1);
    check(cfg_committed === expected, "committed configuration differs from the shadow");
    check(words_committed.freq_a[0] === 32'hBC4A_AAAB,
          $sformatf("class 0 band A word 0x%08h, expected 0xBC4AAAAB", words_committed.freq_a[0]));
    check(words_committed.freq_a[1] === 32'hD120_0000,
          $sformatf("class 1 band A word 0x%08h, expected 0xD1200000", words_committed.freq_a[1]));
    check(words_committed.freq_b[0] === 32'h43B5_5555,
          $sformatf("class 0 band B word 0x%08h, expected 0x43B55555", words_committed.freq_b[0]));
    check(words_committed.freq_b[1] === 32'h2EE0_0000,
          $sformatf("class 1 band B word 0x%08h, expected 0x2EE00000", words_committed.freq_b[1]));

    // an offset written during the commit belongs to the next one
    qspi_write(24'h000027, 32'h0000_0001);
    qspi_write(24'h000022, 32'h1);
    qspi_write(24'h000027, 32'h0000_0002);
    wait_commit_idle();
    check(words_committed.freq_b[1] === 32'h3E80_0001, "a write after the commit reached its words");

    // back to the defaults of the new registers
    qspi_write(24'h000024, 32'h0);
    qspi_write(24'h000025, 32'h0);
    qspi_write(24'h000026, 32'h0);
    qspi_write(24'h000027, 32'h0);
    for (int p = 0; p < 3; p++) begin
      qspi_write(24'h000040 + 24'(4 * p), 32'h0);
      qspi_write(24'h000041 + 24'(4 * p), 32'h8000);
    end
    commit_and_wait(32'h1);
    check(cfg_committed === cfg_shadow, "committed configuration differs from the restored shadow");
    check(words_committed === expected_words(cfg_shadow), "words after the offsets went back to zero");

    check(words_changes - changes_before == 3, $sformatf("words changed %0d times in three commits",
                                                         words_changes - changes_before));
    check(words_mismatches == mismatches_before,
          $sformatf("in %0d composite cycles the words did not match cfg_committed",
                    words_mismatches - mismatches_before));
    end_test();
  endtask

  task automatic test_commit_class1();
    logic [31:0] active_before, value;
    logic        request_before;
    begin_test("commit_class1_swap");
    clear_sticky();
    wait_commit_idle();
    qspi_read(24'h000023, active_before);
    check(active_before[1] === 1'b0 && active_before[31:3] === '0, $sformatf("ACTIVE 0x%08h while idle", active_before));

    commit_and_wait(32'h5);
    check_read(24'h000023, {29'd0, !active_before[2], 1'b0, active_before[0]}, "COMMIT 0x5 swaps class 1 only");
    check(active_bank1 === !active_before[2] && active_bank === active_before[0], "committed banks after COMMIT 0x5");
    check(cfg_shadow.table_bank1 === !active_before[2], "shadow class 1 bank after COMMIT 0x5");

    commit_and_wait(32'h3);
    check_read(24'h000023, {29'd0, !active_before[2], 1'b0, !active_before[0]}, "COMMIT 0x3 swaps class 0 only");

    // bit 2 without bit 0 commits nothing
    request_before = commit_req;
    qspi_write(24'h000022, 32'h4);
    wait_ctrl(20);
    check(commit_req === request_before, "COMMIT 0x4 started a commit");
    check_read(24'h000023, {29'd0, !active_before[2], 1'b0, !active_before[0]}, "ACTIVE after COMMIT 0x4");

    commit_and_wait(32'h1);
    check_read(24'h000023, {29'd0, !active_before[2], 1'b0, !active_before[0]}, "COMMIT 0x1 swaps nothing");

    commit_and_wait(32'h7);
    check_read(24'h000023, {29'd0, active_before[2], 1'b0, active_before[0]}, "COMMIT 0x7 swaps both classes");

    // a class 1 swap while busy is refused with the commit
    qspi_write(24'h000022, 32'h1);
    qspi_read(24'h000023, value);
    check(value[1] === 1'b1, "ACTIVE.BUSY not set after the commit");
    qspi_write(24'h000022, 32'h5);
    check_error_bit(0, 1'b1, "ERROR.COMMIT_REFUSED not set by COMMIT 0x5 while busy");
    wait_commit_idle();
    check_read(24'h000023, {29'd0, active_before[2], 1'b0, active_before[0]}, "refused COMMIT 0x5 swapped a bank");
    check(cfg_shadow.table_bank1 === active_before[2], "refused COMMIT 0x5 changed the shadow class 1 bank");
    end_test();
  endtask

  task automatic test_release1_host();
    logic [31:0] value, active_before;
    begin_test("release1_host_commit_7");
    clear_sticky();
    wait_commit_idle();
    qspi_read(24'h000023, value);
    if (value[2]) commit_and_wait(32'h5);
    check_read(24'h000001, 32'h0002_0300, "VERSION");

    // the host knows FREQ, PASSn and COMMIT only
    qspi_read(24'h000023, active_before);
    check(active_before[2] === 1'b0, "class 1 bank not 0 before the release 1.0 commit");
    qspi_write(24'h000021, 32'h3E80_0000);
    commit_and_wait(32'h7);
    check_read(24'h000023, {29'd0, 1'b1, 1'b0, !active_before[0]}, "ACTIVE after COMMIT 0x7 from a release 1.0 host");
    check(active_bank1 === 1'b1, "class 1 bank did not swap");
    for (int p = 0; p < 3; p++)
      check(cfg_committed.pass[p].share1 === 17'd0, $sformatf("pass %0d share of class 1 not zero", p + 1));
    check(words_committed.freq_a[1] === cfg_committed.freq_a && words_committed.freq_b[1] === cfg_committed.freq_b,
          "class 1 words differ from FREQ_A and FREQ_B with zero offsets");
    check_error_bit(0, 1'b0, "ERROR.COMMIT_REFUSED after COMMIT 0x7");
    end_test();
  endtask

  task automatic test_table1();
    logic [31:0] words [$];
    logic [31:0] value;
    int          writes_before;
    logic        bank0, bank1;
    begin_test("table1_write");
    clear_sticky();
    wait_commit_idle();
    writes_before = tab_writes;
    qspi_write(24'h000180, 32'h0001_FFFF);
    check(tab_writes == writes_before + 1, "TABLE1[0] write gave no strobe");
    check(last_tab_class === 1'b1 && last_tab_addr === 7'd0 && last_tab_data === 18'h1FFFF,
          "TABLE1[0] class, address or data");
    check(last_tab_bank === !active_bank1, "TABLE1 write went to class 1's committed bank");
    qspi_write(24'h0001E4, 32'hFFFE_0001);
    check(last_tab_class === 1'b1 && last_tab_addr === 7'd100 && last_tab_data === 18'h20001,
          "TABLE1[100] class, address or 18-bit data");
    qspi_write(24'h000100, 32'h0000_0123);
    check(last_tab_class === 1'b0 && last_tab_addr === 7'd0 && last_tab_bank === !active_bank,
          "TABLE0[0] class, address or bank");
    words = {32'h0000_0001, 32'h0000_0002, 32'h0000_0003};
    writes_before = tab_writes;
    qspi_write_burst(24'h0001B2, words);
    check(tab_writes == writes_before + 3, $sformatf("%0d strobes for a burst of three", tab_writes - writes_before));
    check(last_tab_class === 1'b1 && last_tab_addr === 7'd52 && last_tab_data === 18'd3, "last word of a TABLE1 burst");

    // a swap of one class moves only that class's write bank
    bank0 = active_bank;
    bank1 = active_bank1;
    commit_and_wait(32'h5);
    qspi_write(24'h000181, 32'h0000_0011);
    check(last_tab_class === 1'b1 && last_tab_bank === bank1, "TABLE1 bank after class 1 swapped");
    qspi_write(24'h000101, 32'h0000_0012);
    check(last_tab_class === 1'b0 && last_tab_bank === !bank0, "TABLE0 bank moved with class 1's swap");
    commit_and_wait(32'h3);
    qspi_write(24'h000182, 32'h0000_0013);
    check(last_tab_class === 1'b1 && last_tab_bank === bank1, "TABLE1 bank moved with class 0's swap");
    qspi_write(24'h000102, 32'h0000_0014);
    check(last_tab_class === 1'b0 && last_tab_bank === bank0, "TABLE0 bank after class 0 swapped");
    check_error_bit(1, 1'b0, "ERROR.TABLE_REFUSED after accepted table writes");
    end_test();

    begin_test("table1_refused_busy");
    clear_sticky();
    qspi_write(24'h000022, 32'h1);
    writes_before = tab_writes;
    qspi_write(24'h000190, 32'h0000_0555);
    check(tab_writes == writes_before, "TABLE1 written while a commit is busy");
    check_error_bit(1, 1'b1, "ERROR.TABLE_REFUSED not set by TABLE1");
    wait_commit_idle();
    end_test();

    begin_test("table1_read_zero");
    clear_sticky();
    check_read(24'h000190, 32'h0, "TABLE1[16] read");
    qspi_read(24'h000004, value);
    check(value[4:0] === 5'b0, $sformatf("ERROR 0x%02h after a TABLE1 read", value));
    end_test();
  endtask

  task automatic test_carrier_addresses();
    logic [23:0] unlisted [10];
    logic [31:0] value;
    int          writes_before;
    begin_test("carrier_bad_address");
    unlisted = '{24'h000029, 24'h00002F, 24'h00003C, 24'h00003F, 24'h00004C,
                 24'h00004F, 24'h000165, 24'h00017F, 24'h0001E5, 24'h0001FF};
    foreach (unlisted[n]) begin
      clear_sticky();
      check_read(unlisted[n], 32'h0, $sformatf("unlisted 0x%06h", unlisted[n]));
      check_error_bit(4, 1'b1, $sformatf("ERROR.BAD_ADDRESS not set by a read of 0x%06h", unlisted[n]));
    end
    clear_sticky();
    writes_before = tab_writes;
    qspi_write(24'h00017F, 32'h1);
    check_error_bit(4, 1'b1, "ERROR.BAD_ADDRESS not set by a write below TABLE1");
    clear_sticky();
    qspi_write(24'h0001E5, 32'h1);
    check_error_bit(4, 1'b1, "ERROR.BAD_ADDRESS not set by a write past TABLE1");
    check(tab_writes == writes_before, "a write outside the table windows reached the tables");
    clear_sticky();
    end_test();

    // last registers before a gap, read alone
    begin_test("carrier_single_read");
    clear_sticky();
    qspi_read(24'h000027, value);
    check_error_bit(4, 1'b0, "ERROR.BAD_ADDRESS set by a single read of OFFSET_B1 (0x000027)");
    clear_sticky();
    qspi_read(24'h00004B, value);
    check_error_bit(4, 1'b0, "ERROR.BAD_ADDRESS set by a single read of PASS3_PULSES1 (0x00004B)");
    clear_sticky();
    qspi_read(24'h0001E4, value);
    check_error_bit(4, 1'b0, "ERROR.BAD_ADDRESS set by a single read of TABLE1[100] (0x0001E4)");
    clear_sticky();
    end_test();
  endtask

  task automatic test_carrier_comp_reset();
    logic [31:0] value;
    int          writes_before;
    logic        request_before, shadow_bank1;
    begin_test("carrier_comp_reset_refused");
    clear_sticky();
    wait_commit_idle();
    comp_rst <= 1'b1;
    wait_ctrl(4);
    for (int p = 0; p < 3; p++) begin
      for (int t = 0; t < 2; t++) begin
        check_read(24'h000042 + 24'(4 * p + t), 32'h8000_0000,
                   $sformatf("PASS%0d_PULSES%0d in composite reset", p + 1, t));
        check_error_bit(3, 1'b1, $sformatf("ERROR.DOMAIN_RESET not set by PASS%0d_PULSES%0d", p + 1, t));
        clear_sticky();
      end
    end
    writes_before = tab_writes;
    qspi_write(24'h000180, 32'h0000_0100);
    check_error_bit(3, 1'b1, "TABLE1 write in composite reset not refused with ERROR.DOMAIN_RESET");
    check(tab_writes == writes_before, "TABLE1 write in composite reset reached the generators");
    clear_sticky();

    request_before = commit_req;
    shadow_bank1   = cfg_shadow.table_bank1;
    qspi_write(24'h000022, 32'h5);
    check_error_bit(3, 1'b1, "COMMIT 0x5 in composite reset not refused with ERROR.DOMAIN_RESET");
    check(commit_req === request_before && cfg_shadow.table_bank1 === shadow_bank1,
          "COMMIT 0x5 in composite reset took effect");
    clear_sticky();

    // the new shadow registers live in the control domain
    qspi_write(24'h000025, 32'h1234_5678);
    qspi_write(24'h000044, 32'h0000_0100);
    qspi_write(24'h000049, 32'h0000_0200);
    check_read(24'h000025, 32'h1234_5678, "OFFSET_A1 in composite reset");
    check_read(24'h000044, 32'h0000_0100, "PASS2_SHARE1 in composite reset");
    check_read(24'h000049, 32'h0000_0200, "PASS3_WEIGHT_A1 in composite reset");
    check_error_bit(3, 1'b0, "ERROR.DOMAIN_RESET set by accesses to the control-domain carrier registers");
    end_test();

    begin_test("carrier_first_access_after_comp_reset");
    clear_sticky();
    @(posedge comp_clk);
    comp_rst <= 1'b0;
    @(posedge ctrl_clk);
    qspi_read(24'h000043, value);
    check(value === pulses_pattern(0, 1),
          $sformatf("PASS1_PULSES1 right after the composite reset gave 0x%08h", value));
    writes_before = tab_writes;
    qspi_write(24'h000181, 32'h0000_0101);
    check(tab_writes == writes_before + 1 && last_tab_class === 1'b1 && last_tab_addr === 7'd1,
          "TABLE1 write after the composite reset");
    check_error_bit(3, 1'b0, "ERROR.DOMAIN_RESET right after the composite reset");
    qspi_write(24'h000025, 32'h0);
    qspi_write(24'h000044, 32'h0);
    qspi_write(24'h000049, 32'h8000);
    wait_commit_idle();
    end_test();
  endtask

  task automatic test_carrier_ctrl_reset();
    logic [31:0] value;
    cfg_t        shadow_before;
    logic        bank1;
    begin_test("carrier_kept_over_ctrl_reset");
    clear_sticky();
    wait_commit_idle();
    qspi_write(24'h000025, 32'hA1A1_A1A1);
    qspi_write(24'h000044, 32'h0000_8000);
    qspi_write(24'h000049, 32'h0001_0000);
    commit_and_wait(32'h5);
    bank1 = active_bank1;
    shadow_before = cfg_shadow;
    fork
      pulse_ctrl_reset();
      repeat (12) begin
        @(negedge ctrl_clk);
        check(cfg_shadow === shadow_before, "cfg_shadow moved during the control reset");
      end
    join
    check_read(24'h000025, 32'hA1A1_A1A1, "OFFSET_A1 after the control reset");
    check_read(24'h000044, 32'h0000_8000, "PASS2_SHARE1 after the control reset");
    check_read(24'h000049, 32'h0001_0000, "PASS3_WEIGHT_A1 after the control reset");
    qspi_read(24'h000023, value);
    check(value[2] === bank1, "ACTIVE.2 changed by the control reset");
    check(cfg_shadow === shadow_before, "cfg_shadow changed by the control reset");
    commit_and_wait(32'h1);
    check(active_bank1 === bank1, "class 1 bank moved by a commit without bit 2 after the control reset");
    qspi_write(24'h000025, 32'h0);
    qspi_write(24'h000044, 32'h0);
    qspi_write(24'h000049, 32'h8000);
    commit_and_wait(32'h1);
    end_test();
  endtask

  // Each snapshot of the moving counts must come from one composite cycle, so
  // every word in it is tied to the same base.
  int   pulse_watch = 0;
  int   pulse_torn = 0;
  int   pulse_updates = 0;
  logic [31:0] pulse_seen_last = '0;

  always @(negedge ctrl_clk) begin
    if (pulse_watch != 0) begin
      for (int p = 0; p < NUM_PASSES; p++)
        for (int t = 0; t < CLASSES; t++)
          if (dut.status.pulses[p][t] !== dut.status.pulses[0][0] + PULSE_STEP * 32'(2 * p + t)) pulse_torn++;
      if (dut.status.drops[0] !== dut.status.pulses[0][0][15:0]) pulse_torn++;
      if (dut.status.pulses[0][0] !== pulse_seen_last) pulse_updates++;
      pulse_seen_last = dut.status.pulses[0][0];
    end
  end

  task automatic test_pulse_snapshot();
    logic [31:0] first, second, value;
    begin_test("pulse_snapshot_consistent");
    clear_sticky();
    pulse_moving = 1'b1;
    wait_ctrl(20);
    pulse_torn = 0;
    pulse_updates = 0;
    pulse_watch = 1;
    qspi_read(24'h000042, first);
    wait_ctrl(50);
    qspi_read(24'h000042, second);
    check(second - first > 32'd1000 && second - first < 32'h4000_0000,
          $sformatf("PASS1_PULSES0 went from 0x%08h to 0x%08h", first, second));
    qspi_read(24'h00004B, value);
    wait_ctrl(2000);
    pulse_watch = 0;
    check(pulse_torn == 0, $sformatf("%0d torn words in the control copy of the snapshot", pulse_torn));
    check(pulse_updates > 200, $sformatf("snapshot refreshed only %0d times", pulse_updates));
    pulse_moving = 1'b0;
    wait_ctrl(20);
    check_read(24'h000042, pulses_pattern(0, 0), "PASS1_PULSES0 back on the fixed pattern");
    end_test();
  endtask

  // ---------------------------------------------------------------------------
  initial begin
    #(100.0);
    link_rst <= 1'b0;
    comp_rst <= 1'b0;
    wait_ctrl(40);
    ctrl_rst <= 1'b0;
    wait_ctrl(4);

    test_id_version();
    test_reset_values();
    test_status_fields();
    test_shadow();
    test_commit();
    test_tables();
    test_capture();
    test_bad_address();
    test_domain_reset();
    test_ctrl_reset();
    test_ctrl_reset_commit();
    test_irq_alarms();
    test_alarm_clear_event("alarm_clear_with_loss", 2);
    test_alarm_clear_event("alarm_clear_with_crc", 3);
    test_alarm_clear_event("alarm_clear_with_saturation", 4);
    test_irq_registered();
    test_protocol();
    test_monitor_ctrl();
    test_clip_counts();
    test_ctrl_reset_read();
    test_crc_saturation();
    test_sck_limit();
    test_carrier_shadow();
    test_words_committed();
    test_commit_class1();
    test_release1_host();
    test_table1();
    test_carrier_addresses();
    test_carrier_comp_reset();
    test_carrier_ctrl_reset();
    test_pulse_snapshot();
    $display("DONE");
    $finish;
  end

  initial begin
    #(20ms);
    $display("TIMEOUT in %s", test_name);
    $finish;
  end

endmodule
