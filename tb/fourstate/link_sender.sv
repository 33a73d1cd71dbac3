// Link sender for the four-state run: five lanes and the forwarded clock from a lane file
`timescale 1ps/1fs
module link_sender (
  output reg       clk_out,
  output reg [4:0] data_out
);

  // bit b leaves at b * 390625000 / 192 fs (491.52 Mb/s)
  localparam [63:0] BIT_NUM = 64'd390625000;
  localparam [63:0] BIT_DEN = 64'd192;
  localparam integer MAX_FRAMES = 4096;

  // one line per frame: mode digit (1 holds clock and lanes) then lanes 4 down to 0, 64 bits each
  reg [323:0] frames [0:MAX_FRAMES-1];
  integer     frame_count;

  initial begin
    reg [8*256-1:0] path;
    clk_out  = 1'b0;
    data_out = 5'b0;
    if (!$value$plusargs("lanes=%s", path)) $fatal(1, "link_sender: +lanes= missing");
    if (!$value$plusargs("frames=%d", frame_count)) $fatal(1, "link_sender: +frames= missing");
    if (frame_count < 1 || frame_count > MAX_FRAMES) $fatal(1, "link_sender: frame count out of range");
    $readmemh(path, frames, 0, frame_count - 1);
  end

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

  // lanes and forwarded clock change together, the clock rises at every fourth bit
  initial begin : send
    integer k, position;
    reg [63:0] bit_index;
    reg [323:0] frame;
    #1;
    for (k = 0; k < frame_count; k = k + 1) begin
      frame = frames[k];
      if (^frame === 1'bx) $fatal(1, "link_sender: frame %0d not loaded", k);
      for (position = 0; position < 64; position = position + 1) begin
        bit_index = k * 64 + position;
        wait_until_fs(bit_index * BIT_NUM / BIT_DEN);
        if (frame[323:320] == 4'h0) begin
          data_out = {frame[4*64 + 63 - position], frame[3*64 + 63 - position], frame[2*64 + 63 - position],
                      frame[64 + 63 - position], frame[63 - position]};
          if (position % 2 == 0)
            clk_out = (position % 4 == 0);
        end
      end
    end
  end

endmodule
