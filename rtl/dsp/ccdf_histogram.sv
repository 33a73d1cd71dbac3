// CCDF histogram of one composite stream, 256 bins of 32-bit counts. An 8-iteration
// CORDIC gives the magnitude without a multiplier, and the bin is its octave and the
// five bits below the leading one. Counts are read, incremented and written on one block
// RAM, and every write is mirrored into a second one that the control clock reads.
module ccdf_histogram (
  input  logic               comp_clk,
  input  logic               comp_rst,
  input  cfr_pkg::iq18_t     sample,
  input  logic               live,
  input  logic               freeze,
  input  logic               clear,

  input  logic               ctrl_clk,
  input  logic               read_enable,
  input  logic [7:0]         read_bin,
  output logic [31:0]        read_count
);

  localparam int ITERATIONS = 8;
  localparam int MAG_W      = 18;
  // the lowest octave with bins of its own, in units of four composite LSB
  localparam int LOW_OCTAVE = 9;

  // fold into the first quadrant, drop two LSB
  logic [ITERATIONS:0]                    stage_live;
  logic signed [ITERATIONS:0][MAG_W-1:0]  stage_x;
  // the Y left after the last micro-rotation is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ITERATIONS:0][MAG_W-1:0]  stage_y;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [15:0] folded(input logic signed [17:0] value);
    return 16'((value[17] ? 18'(-value) : 18'(value)) >> 2);
  endfunction

  always_ff @(posedge comp_clk) begin
    stage_x[0] <= MAG_W'(folded(sample.i));
    stage_y[0] <= MAG_W'(folded(sample.q));
  end

  // vectoring, one micro-rotation per cycle; each add or subtract is one adder
  // with an inverted operand and a carry in, half the logic of a selected pair
  function automatic logic [MAG_W-1:0] add_or_subtract(input logic [MAG_W-1:0] base,
                                                        input logic [MAG_W-1:0] step,
                                                        input logic subtract);
    return base + (step ^ {MAG_W{subtract}}) + MAG_W'(subtract);
  endfunction

  for (genvar k = 0; k < ITERATIONS; k++) begin : g_cordic
    logic              toward;
    logic [MAG_W-1:0]  x_step, y_step;

    // elements of a packed array are unsigned, hence the casts
    assign toward = !stage_y[k][MAG_W-1];
    assign x_step = MAG_W'($signed(stage_x[k]) >>> k);
    assign y_step = MAG_W'($signed(stage_y[k]) >>> k);

    always_ff @(posedge comp_clk) begin
      stage_x[k+1] <= add_or_subtract(stage_x[k], y_step, !toward);
      stage_y[k+1] <= add_or_subtract(stage_y[k], x_step, toward);
    end
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst)
      stage_live <= '0;
    else
      stage_live <= {stage_live[ITERATIONS-1:0], live};
  end

  // bin: octave of the magnitude and the five bits below its leading one
  logic [MAG_W-2:0] magnitude;
  logic [7:0]       bin;

  assign magnitude = stage_x[ITERATIONS][MAG_W-2:0];

  always_comb begin
    bin = 8'd0;
    for (int e = LOW_OCTAVE; e < LOW_OCTAVE + 8; e++) begin
      if (magnitude[e])
        bin = 8'((e - LOW_OCTAVE) * 32) | 8'(magnitude[e-1 -: 5]);
    end
  end

  logic       clearing;
  logic [7:0] clear_bin;

  // Update pipeline: bin (1), block RAM read (2), read data register (3),
  // increment (4), write (5). A count is written four cycles after its read, so the
  // four updates behind it are forwarded. Only the newest one is chosen in the
  // increment cycle, the older three and the read value a cycle earlier, to keep
  // the loop to one multiplexer and the incrementer.
  logic [6:1]       valid;
  logic [6:1][7:0]  bin_at;
  logic             newest, second, third, fourth;
  logic [31:0]      stored, stored_q, fallback, source;
  logic [32:0]      incremented;
  logic [3:1][31:0] recent;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst)
      valid <= '0;
    else
      valid <= {valid[5:1], stage_live[ITERATIONS]} & {6{!freeze && !clearing}};
  end

  // counts and their control-clock copy
  logic [31:0] counts [256];
  logic [31:0] view [256];

  always_ff @(posedge comp_clk) begin
    bin_at   <= {bin_at[5:1], bin};
    stored   <= counts[bin_at[1]];
    stored_q <= stored;
    // stage 2 against the updates two to four ahead, stage 3 against the next one
    second   <= valid[4] && bin_at[4] == bin_at[2];
    third    <= valid[5] && bin_at[5] == bin_at[2];
    fourth   <= valid[6] && bin_at[6] == bin_at[2];
    newest   <= valid[4] && bin_at[4] == bin_at[3];
    fallback <= second ? recent[1] : third ? recent[2] : fourth ? recent[3] : stored_q;
    recent   <= {recent[2:1], incremented[32] ? source : incremented[31:0]};
  end

  assign source      = newest ? recent[1] : fallback;
  assign incremented = {1'b0, source} + 33'd1;

  // clear walks every bin, counting pauses meanwhile

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      clearing  <= 1'b0;
      clear_bin <= '0;
    end else if (clear && !clearing) begin
      clearing  <= 1'b1;
      clear_bin <= '0;
    end else if (clearing) begin
      clear_bin <= clear_bin + 8'd1;
      if (clear_bin == 8'd255)
        clearing <= 1'b0;
    end
  end

  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign write_enable  = clearing || (valid[5] && !freeze);
  assign write_address = clearing ? clear_bin : bin_at[5];
  assign write_data    = clearing ? 32'd0 : recent[1];

  always_ff @(posedge comp_clk) begin
    if (write_enable) begin
      counts[write_address] <= write_data;
      view[write_address]   <= write_data;
    end
  end

  // control-side read, coherent while frozen
  always_ff @(posedge ctrl_clk) begin
    if (read_enable)
      read_count <= view[read_bin];
  end

endmodule
