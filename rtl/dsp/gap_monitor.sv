// Gap power monitor: mixes the programmed centre to 0 Hz with a CORDIC, low-passes and
// decimates with a third-order CIC of rate R = 2^w, and averages |z|^2 over blocks of
// 1024 outputs. Nothing here uses a multiplier; the square is formed bit-serially
// in the R cycles between two CIC outputs. After a change of centre or width, or a
// reset, the first four outputs are skipped and a new block starts.
module gap_monitor (
  input  logic           clk,
  input  logic           rst,
  input  cfr_pkg::iq18_t sample,
  input  logic [31:0]    centre,
  input  logic [3:0]     width_code,
  output logic [31:0]    power,
  output logic           power_toggle
);

  localparam int ITERATIONS = 16;
  localparam int DATA_W     = 22;
  localparam int ANGLE_W    = 20;
  localparam int CIC_W      = 50;
  localparam int FRACTION   = 8;
  localparam int Z_W        = 20 + FRACTION;
  localparam int BLOCK_LOG2 = 10;
  localparam int SETTLE     = 4;

  // atan(2^-i) in units of 2^-20 turn
  localparam logic [ITERATIONS-1:0][ANGLE_W-1:0] ATAN = {
    20'd5,     20'd10,    20'd20,    20'd41,    20'd81,    20'd163,   20'd326,   20'd652,
    20'd1304,  20'd2607,  20'd5213,  20'd10417, 20'd20753, 20'd40884, 20'd77376, 20'd131072
  };

  // rate from the width code, 6 to 10
  logic [3:0] rate_log2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      rate_log2 <= 4'd6;
    else
      rate_log2 <= (width_code < 4'd6) ? 4'd6 : (width_code > 4'd10) ? 4'd10 : width_code;
  end

  // mixer phase, the sample is turned by minus this angle
  logic [31:0] phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      phase <= '0;
    else
      phase <= phase + centre;
  end

  // quarter turns first, the rest of the angle by micro-rotations
  logic signed [ITERATIONS:0][DATA_W-1:0]  x, y;
  logic signed [ITERATIONS:0][ANGLE_W-1:0] angle;

  always_ff @(posedge clk) begin
    case (phase[31:30])
      2'd0: begin x[0] <= DATA_W'(sample.i) <<< 2;    y[0] <= DATA_W'(sample.q) <<< 2;    end
      2'd1: begin x[0] <= DATA_W'(sample.q) <<< 2;    y[0] <= -(DATA_W'(sample.i) <<< 2); end
      2'd2: begin x[0] <= -(DATA_W'(sample.i) <<< 2); y[0] <= -(DATA_W'(sample.q) <<< 2); end
      default: begin x[0] <= -(DATA_W'(sample.q) <<< 2); y[0] <= DATA_W'(sample.i) <<< 2; end
    endcase
    angle[0] <= -ANGLE_W'({2'b00, phase[29:12]});
  end

  // each add or subtract is one adder with an inverted operand and a carry in
  function automatic logic [DATA_W-1:0] add_or_subtract(input logic [DATA_W-1:0] base,
                                                         input logic [DATA_W-1:0] step,
                                                         input logic subtract);
    return base + (step ^ {DATA_W{subtract}}) + DATA_W'(subtract);
  endfunction

  for (genvar k = 0; k < ITERATIONS; k++) begin : g_rotate
    logic               forward;
    logic [DATA_W-1:0]  x_step, y_step;

    // elements of a packed array are unsigned, hence the casts
    assign forward = !angle[k][ANGLE_W-1];
    assign x_step  = DATA_W'($signed(x[k]) >>> k);
    assign y_step  = DATA_W'($signed(y[k]) >>> k);

    always_ff @(posedge clk) begin
      x[k+1]     <= add_or_subtract(x[k], y_step, forward);
      y[k+1]     <= add_or_subtract(y[k], x_step, !forward);
      angle[k+1] <= forward ? angle[k] - ATAN[k] : angle[k] + ATAN[k];
    end
  end

  // the residual angle after the last micro-rotation is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ANGLE_W-1:0] angle_left;
  logic signed [DATA_W-1:0]  x_last, y_last;
  /* verilator lint_on UNUSEDSIGNAL */

  assign angle_left = angle[ITERATIONS];
  assign x_last     = x[ITERATIONS];
  assign y_last     = y[ITERATIONS];

  // CIC integrators at the full rate, in modulo arithmetic
  logic signed [2:0][CIC_W-1:0] integrate_i, integrate_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      integrate_i <= '0;
      integrate_q <= '0;
    end else begin
      integrate_i[0] <= integrate_i[0] + CIC_W'(x_last >>> 2);
      integrate_q[0] <= integrate_q[0] + CIC_W'(y_last >>> 2);
      integrate_i[1] <= integrate_i[1] + integrate_i[0];
      integrate_q[1] <= integrate_q[1] + integrate_q[0];
      integrate_i[2] <= integrate_i[2] + integrate_i[1];
      integrate_q[2] <= integrate_q[2] + integrate_q[1];
    end
  end

  // decimation, restarted one cycle after any change of centre or width
  logic [31:0] centre_used;
  logic [3:0]  rate_used;
  logic [9:0]  rate_count, rate_reload;
  logic        changed, tick;

  assign tick = rate_count == 10'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      centre_used <= '0;
      rate_used   <= 4'd6;
      rate_reload <= 10'd63;
      changed     <= 1'b1;
      rate_count  <= '0;
    end else begin
      centre_used <= centre;
      rate_used   <= rate_log2;
      rate_reload <= 10'((1 << rate_used) - 1);
      changed     <= centre != centre_used || rate_log2 != rate_used;
      if (changed)
        rate_count <= '0;
      else if (tick)
        rate_count <= rate_reload;
      else
        rate_count <= rate_count - 10'd1;
    end
  end

  // CIC combs, one stage per cycle after the tick
  logic [3:0]                   comb_step;
  logic signed [2:0][CIC_W-1:0] delay_i, delay_q;
  logic signed [CIC_W-1:0]      comb_i, comb_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      comb_step <= '0;
    else
      comb_step <= {comb_step[2:0], tick && !changed};
  end

  always_ff @(posedge clk) begin
    if (comb_step[0]) begin
      comb_i     <= integrate_i[2] - delay_i[0];
      comb_q     <= integrate_q[2] - delay_q[0];
      delay_i[0] <= integrate_i[2];
      delay_q[0] <= integrate_q[2];
    end
    for (int s = 1; s < 3; s++) begin
      if (comb_step[s]) begin
        comb_i     <= comb_i - delay_i[s];
        comb_q     <= comb_q - delay_q[s];
        delay_i[s] <= comb_i;
        delay_q[s] <= comb_q;
      end
    end
  end

  // remove the CIC gain R^3, keeping FRACTION bits below the composite LSB
  function automatic logic signed [CIC_W-1:0] scaled(input logic signed [CIC_W-1:0] value,
                                                     input logic [3:0] rate);
    case (rate)
      4'd6:    return value >>> (18 - FRACTION);
      4'd7:    return value >>> (21 - FRACTION);
      4'd8:    return value >>> (24 - FRACTION);
      4'd9:    return value >>> (27 - FRACTION);
      default: return value >>> (30 - FRACTION);
    endcase
  endfunction

  // |z| < 2^(Z_W-1), so the sign and Z_W-1 bits are all that is kept
  logic signed [Z_W-1:0] scaled_i, scaled_q;
  logic [Z_W-2:0]        magnitude_i, magnitude_q;

  always_ff @(posedge clk) begin
    scaled_i    <= Z_W'(scaled(comb_i, rate_used));
    scaled_q    <= Z_W'(scaled(comb_q, rate_used));
    magnitude_i <= (Z_W-1)'(scaled_i[Z_W-1] ? -scaled_i : scaled_i);
    magnitude_q <= (Z_W-1)'(scaled_q[Z_W-1] ? -scaled_q : scaled_q);
  end

  // one bit-serial squarer, I then Q, into one sum
  localparam int SQUARE_W = 2 * Z_W - 1;
  localparam int STEPS    = 2 * (Z_W - 1);

  logic [5:0]          square_step;
  logic [1:0]          ready_pipe;
  logic                squaring, square_done, magnitude_ready;

  // the magnitudes are valid two cycles after the last comb stage
  assign magnitude_ready = ready_pipe[1];
  logic [Z_W-2:0]      multiplier_bits;
  logic [SQUARE_W-1:0] addend, square;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ready_pipe      <= '0;
      squaring        <= 1'b0;
      square_done     <= 1'b0;
      square_step     <= '0;
    end else begin
      ready_pipe      <= {ready_pipe[0], comb_step[3]};
      square_done     <= 1'b0;

      // An output of the old setting still squaring at a change would count as one of
      // the four skipped outputs, so it is dropped here.
      if (changed) begin
        squaring    <= 1'b0;
      end else if (magnitude_ready) begin
        squaring    <= 1'b1;
        square_step <= '0;
      end else if (squaring) begin
        square_step <= square_step + 6'd1;
        if (square_step == 6'(STEPS - 1)) begin
          squaring    <= 1'b0;
          square_done <= 1'b1;
        end
      end
    end
  end

  // the magnitudes are held for the STEPS cycles, well inside the 64 between ticks
  always_ff @(posedge clk) begin
    if (magnitude_ready) begin
      multiplier_bits <= magnitude_i;
      addend          <= SQUARE_W'(magnitude_i);
      square          <= '0;
    end else if (squaring) begin
      if (multiplier_bits[0])
        square <= square + addend;
      if (square_step == 6'(Z_W - 2)) begin
        multiplier_bits <= magnitude_q;
        addend          <= SQUARE_W'(magnitude_q);
      end else begin
        multiplier_bits <= multiplier_bits >> 1;
        addend          <= addend << 1;
      end
    end
  end

  // block mean of |z|^2 in units of 2^-16 composite LSB squared
  localparam int TOTAL_W = SQUARE_W + BLOCK_LOG2;

  logic [TOTAL_W-1:0]    block_sum, block_total;
  logic [SQUARE_W-1:0]   finished;

  assign block_total = block_sum + TOTAL_W'(square);
  logic [BLOCK_LOG2-1:0] block_count;
  logic [2:0]            settle_count;
  logic                  publish;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_sum    <= '0;
      block_count  <= '0;
      settle_count <= 3'(SETTLE);
      publish      <= 1'b0;
    end else begin
      publish <= 1'b0;
      if (changed) begin
        block_sum    <= '0;
        block_count  <= '0;
        settle_count <= 3'(SETTLE);
      end else if (square_done) begin
        if (settle_count != 0) begin
          settle_count <= settle_count - 3'd1;
        end else begin
          block_count <= block_count + 1'b1;
          if (block_count == '1) begin
            block_sum <= '0;
            publish   <= 1'b1;
          end else begin
            block_sum <= block_total;
          end
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (square_done)
      finished <= SQUARE_W'(block_total >> BLOCK_LOG2);

  // published at the end of every block, kept through resets
  initial power = '0;
  initial power_toggle = 1'b0;

  always_ff @(posedge clk) begin
    if (publish) begin
      power        <= (|finished[SQUARE_W-1:32]) ? 32'hFFFF_FFFF : finished[31:0];
      power_toggle <= !power_toggle;
    end
  end

endmodule
