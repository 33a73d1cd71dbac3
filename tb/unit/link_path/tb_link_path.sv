// Unit testbench of link_path: serial lanes in, released slots out
`timescale 1ps/1fs
module tb_link_path;

  localparam longint BIT_NUM = 390625000;
  localparam longint BIT_DEN = 192;

  logic       fwd_clk;
  logic [4:0] lanes;
  logic       sender_done;
  logic       ctrl_clk = 1'b0;
  logic       ref_pad = 1'b0;
  logic       link_eclk, link_clk, link_div_rst, link_running;
  logic       comp_eclk, comp_clk, comp_div_rst, comp_running;
  logic       comp_clk_90;
  logic       link_clk_90;
  logic       link_rst_request = 1'b0;
  logic       comp_rst_request = 1'b0;
  logic       link_rst, comp_rst;
  logic [1:0] link_quarter, comp_quarter;
  logic [7:0] unused_retries [4];

  logic        slot_strobe, slot_first, slot_live, slot_resume, link_loss, relink_req;
  logic [11:0] slot_seq, resume_seq, last_seq;
  logic [15:0] slot_a_i, slot_a_q, slot_b_i, slot_b_q;
  logic        locked, crc_error, anchored, capture_falling;
  logic [31:0] frame_count;
  logic [1:0]  phase_quarter;
  logic [5:0]  release_offset;
  logic [1:0]  capture_edge_sel;

  link_tx_model u_sender (.clk_out(fwd_clk), .data_out(lanes), .done(sender_done));

  // Clocks as the top level makes them: gearing PLL on the forwarded clock and on the reference
  always #10000 ctrl_clk = ~ctrl_clk;

  initial begin : reference
    longint phase_fs, half;
    if (!$value$plusargs("ref_phase_fs=%d", phase_fs)) phase_fs = 0;
    half = 0;
    forever begin
      half++;
      #((real'(half * 2 * BIT_NUM / BIT_DEN + phase_fs) - $realtime * 1000.0) / 1000.0);
      ref_pad = ~ref_pad;
    end
  end

  gearing_clock u_link_clock (
    .pad_clk(fwd_clk), .ctrl_clk, .enable(1'b1), .restart(relink_req),
    .edge_clk(link_eclk), .div_clk(link_clk), .div_clk_90(link_clk_90), .div_rst(link_div_rst), .running(link_running),
    .quarter(link_quarter), .divider_retries(unused_retries[0]), .pll_relocks(unused_retries[1])
  );

  gearing_clock u_comp_clock (
    .pad_clk(ref_pad), .ctrl_clk, .enable(1'b1), .restart(1'b0),
    .edge_clk(comp_eclk), .div_clk(comp_clk), .div_clk_90(comp_clk_90), .div_rst(comp_div_rst), .running(comp_running),
    .quarter(comp_quarter), .divider_retries(unused_retries[2]), .pll_relocks(unused_retries[3])
  );

  reset_sync u_link_reset (.clk(link_clk), .async_rst(link_div_rst | link_rst_request), .rst(link_rst));
  reset_sync u_comp_reset (.clk(comp_clk), .async_rst(comp_div_rst | comp_rst_request), .rst(comp_rst));

  link_path dut (
    .link_eclk, .link_clk, .link_rst, .link_data_pin(lanes), .fwd_clk_pin(fwd_clk),
    .comp_clk, .comp_clk_90, .comp_rst, .release_offset, .capture_edge_sel,
    .slot_strobe, .slot_first, .slot_live, .slot_resume, .slot_seq,
    .slot_a_i, .slot_a_q, .slot_b_i, .slot_b_q, .link_loss, .relink_req,
    .locked, .crc_error, .frame_count, .anchored, .capture_falling, .phase_quarter,
    .resume_seq, .last_seq
  );

  integer log_fd;

  function automatic longint now_fs();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin : setup
    string path;
    integer fd, status;
    longint value;
    if (!$value$plusargs("release_offset=%d", value)) value = 6;
    release_offset = 6'(value);
    if (!$value$plusargs("capture_edge=%d", value)) value = 0;
    capture_edge_sel = 2'(value);
    if (!$value$plusargs("log=%s", path)) $fatal(1, "tb_link_path: +log= missing");
    log_fd = $fopen(path, "w");
    if (log_fd == 0) $fatal(1, "tb_link_path: cannot open %s", path);
  end

  // Domain resets from a file of "time_fs domain length_fs"
  initial begin : resets
    string path, line, domain;
    integer fd, status;
    longint at, length;
    if ($value$plusargs("resets=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "tb_link_path: cannot open %s", path);
      while ($fgets(line, fd) > 0) begin
        status = $sscanf(line, "%d %s %d", at, domain, length);
        if (status != 3) continue;
        #((real'(at) - $realtime * 1000.0) / 1000.0);
        $fwrite(log_fd, "%0d reset_start %s\n", now_fs(), domain);
        if (domain == "link") link_rst_request = 1'b1;
        else comp_rst_request = 1'b1;
        #(real'(length) / 1000.0);
        link_rst_request = 1'b0;
        comp_rst_request = 1'b0;
      end
      $fclose(fd);
    end
  end

  always @(negedge link_rst) $fwrite(log_fd, "%0d reset_end link\n", now_fs());
  always @(negedge comp_rst) $fwrite(log_fd, "%0d reset_end comp\n", now_fs());
  always @(posedge link_rst) $fwrite(log_fd, "%0d reset_begin link\n", now_fs());
  always @(posedge comp_rst) $fwrite(log_fd, "%0d reset_begin comp\n", now_fs());
  always @(locked) $fwrite(log_fd, "%0d locked %0d\n", now_fs(), locked);
  always @(relink_req) $fwrite(log_fd, "%0d relink_req %0d\n", now_fs(), relink_req);
  always @(posedge link_clk) if (!link_rst && dut.frame_commit)
    $fwrite(log_fd, "%0d commit %0d %h\n", now_fs(), dut.frame_status[14], dut.frame_status[11:0]);
  always @(posedge link_clk) if (!link_rst && crc_error) $fwrite(log_fd, "%0d crc_error\n", now_fs());

  // Slot interface, sampled on the composite clock
  always @(posedge comp_clk) begin
    if (!comp_rst) begin
      if (slot_strobe)
        $fwrite(log_fd, "%0d slot %0d %0d %0d %h %h %h %h %h\n", now_fs(), slot_first, slot_live, slot_resume,
                slot_seq, slot_a_i, slot_a_q, slot_b_i, slot_b_q);
      if (link_loss)
        $fwrite(log_fd, "%0d loss %h\n", now_fs(), last_seq);
    end
  end

  always @(posedge anchored) begin
    @(posedge comp_clk);
    $fwrite(log_fd, "%0d anchor %h %0d %0d\n", now_fs(), resume_seq, phase_quarter, capture_falling);
  end

  // loss seen again a few cycles later, once LAST_SEQ has settled
  always @(posedge link_loss) begin
    repeat (8) @(posedge comp_clk);
    $fwrite(log_fd, "%0d last_seq %h\n", now_fs(), last_seq);
  end

  initial begin : finish
    wait (sender_done);
    #2000000;
    $fwrite(log_fd, "%0d iddr_violations %0d %0d %0d %0d %0d\n", now_fs(),
            dut.u_rx.g_lane[0].u_iddr.window_violations, dut.u_rx.g_lane[1].u_iddr.window_violations,
            dut.u_rx.g_lane[2].u_iddr.window_violations, dut.u_rx.g_lane[3].u_iddr.window_violations,
            dut.u_rx.g_lane[4].u_iddr.window_violations);
    $fwrite(log_fd, "%0d end\n", now_fs());
    $fclose(log_fd);
    $finish;
  end

endmodule
