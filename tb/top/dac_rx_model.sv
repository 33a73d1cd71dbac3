// DAC receiver: samples the eight data pairs and the frame pair on both edges of the DAC clock
`timescale 1ps/1fs
module dac_rx_model (
  input  logic       dac_clk,
  input  logic [7:0] dac_data,
  input  logic       dac_frame,
  output longint     samples,
  output longint     errors
);

  longint offset_fs;
  longint setup_fs;
  longint hold_fs;
  integer out_fd = 0;

  longint last_change_fs = -1;
  longint last_sample_fs = -1000000000;
  longint frame_rise_fs = 0;
  longint word_start_fs = 0;
  logic [7:0] high_byte;
  logic       high_frame;
  logic       have_high = 1'b0;
  logic       have_i = 1'b0;
  logic [15:0] i_word;
  longint     i_start_fs;
  longint     timing_errors = 0;
  longint     framing_errors = 0;

  initial begin
    string path;
    samples = 0;
    errors = 0;
    // edge-aligned DAC clock, the DAC delays it by a quarter of its period
    if (!$value$plusargs("dac_offset_fs=%d", offset_fs)) offset_fs = 1017253;
    if (!$value$plusargs("dac_setup_fs=%d", setup_fs)) setup_fs = 250000;
    if (!$value$plusargs("dac_hold_fs=%d", hold_fs)) hold_fs = 250000;
    if (!$value$plusargs("observed=%s", path)) $fatal(1, "dac_rx_model: +observed= missing");
    out_fd = $fopen(path, "w");
    if (out_fd == 0) $fatal(1, "dac_rx_model: cannot open %s", path);
  end

  function automatic longint now_fs();
    return longint'($realtime * 1000.0);
  endfunction

  // Data eye and word start
  always @(dac_data or dac_frame) begin
    if (now_fs() - last_sample_fs < hold_fs && samples > 0) begin
      timing_errors++;
      if (timing_errors <= 10)
        $display("dac_rx_model: hold violation at %0d fs (%0d fs after the sample)", now_fs(), now_fs() - last_sample_fs);
    end
    last_change_fs = now_fs();
  end

  always @(posedge dac_frame) frame_rise_fs = now_fs();

  // Word assembly, high byte on the rising edge, low byte on the falling edge
  always @(dac_clk) begin
    logic level;
    level = dac_clk;
    if (level !== 1'b0 && level !== 1'b1) begin
      // clock not yet driven
    end else begin
      if (offset_fs > 0) #(real'(offset_fs) / 1000.0);
      if (now_fs() - last_change_fs < setup_fs) begin
        timing_errors++;
        if (timing_errors <= 10)
          $display("dac_rx_model: setup violation at %0d fs (%0d fs after the change)", now_fs(), now_fs() - last_change_fs);
      end
      last_sample_fs = now_fs();
      if (level) begin
        high_byte = dac_data;
        high_frame = dac_frame;
        have_high = 1'b1;
      end else if (have_high) begin
        have_high = 1'b0;
        if (high_frame !== dac_frame) begin
          framing_errors++;
          if (framing_errors <= 10) $display("dac_rx_model: frame changed inside a word at %0d fs", now_fs());
        end else if (dac_frame === 1'b1) begin
          if (have_i) begin
            framing_errors++;
            if (framing_errors <= 10) $display("dac_rx_model: two I words in a row at %0d fs", now_fs());
          end
          i_word = {high_byte, dac_data};
          i_start_fs = frame_rise_fs;
          have_i = 1'b1;
        end else if (dac_frame === 1'b0 && have_i) begin
          have_i = 1'b0;
          $fwrite(out_fd, "%0d %h %h\n", i_start_fs, i_word,
                  {high_byte, dac_data});
          samples++;
        end
      end
    end
    errors = timing_errors + framing_errors;
  end

  final begin
    if (out_fd != 0) $fclose(out_fd);
  end

endmodule
