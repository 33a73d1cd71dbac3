// Dual-band pulse generator. A start takes the class, its table bank, the
// band frequency words and the NCO start phases (-H_max times the word, so the
// phase is zero at the centre tap) and runs the pulse for PULSE_LEN cycles.
// Each band's excess turns with its own NCO and the sum of the bands is
// weighted by entry |k - H_max| of the class's table.
// The excess is loaded three cycles after the start and the first output
// leaves twelve cycles after the start.
module pulse_generator #(
  parameter int    PHASE_SKEW = 0,   // test only, -1, 0 or 1 NCO step added to the start phase
  parameter        SINE_FILE  = "model/coef/sine_quarter.hex",
  parameter        PULSE_FILE = "model/coef/pulse_default.hex"
) (
  input  logic               comp_clk,
  input  logic               comp_rst,
  input  logic               start,
  input  logic        [31:0] start_phase_a,
  input  logic        [31:0] start_phase_b,
  input  logic        [31:0] freq_a,
  input  logic        [31:0] freq_b,
  input  logic               pulse_class,
  input  logic               bank,        // bank in use of pulse_class
  input  cfr_pkg::iq18_t     alpha_a,     // three cycles after start
  input  cfr_pkg::iq18_t     alpha_b,

  input  logic               ctrl_clk,
  input  logic               tab_we,
  input  logic               tab_class,
  input  logic               tab_bank,
  input  logic         [6:0] tab_addr,
  input  logic signed [17:0] tab_data,

  output logic signed [20:0] out_i,
  output logic signed [20:0] out_q
);

  localparam int LAST_TAP = cfr_pkg::PULSE_LEN - 1;
  localparam int CENTRE   = cfr_pkg::H_MAX;

  // tap counter
  logic       running;
  logic [7:0] tap;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      running <= 1'b0;
      tap     <= '0;
    end else if (start) begin
      running <= 1'b1;
      tap     <= '0;
    end else if (running) begin
      running <= tap != 8'(LAST_TAP);
      tap     <= tap + 1'b1;
    end
  end

  // band NCOs
  logic [31:0] phase_a, phase_b, step_a, step_b, skew_a, skew_b;

  assign skew_a = PHASE_SKEW > 0 ? freq_a : PHASE_SKEW < 0 ? -freq_a : '0;
  assign skew_b = PHASE_SKEW > 0 ? freq_b : PHASE_SKEW < 0 ? -freq_b : '0;

  always_ff @(posedge comp_clk) begin
    if (start) begin
      phase_a    <= start_phase_a + skew_a;
      phase_b    <= start_phase_b + skew_b;
      step_a     <= freq_a;
      step_b     <= freq_b;
    end else begin
      phase_a    <= phase_a + step_a;
      phase_b    <= phase_b + step_b;
    end
  end

  logic signed [17:0] sine_a, cosine_a, sine_b, cosine_b;

  sine_rom #(.INIT_FILE(SINE_FILE)) u_rom_a (
    .clk     (comp_clk),
    .phase_a (phase_a[31:20]),
    .phase_b (phase_a[31:20] + 12'd1024),
    .sine_a  (sine_a),
    .sine_b  (cosine_a)
  );

  sine_rom #(.INIT_FILE(SINE_FILE)) u_rom_b (
    .clk     (comp_clk),
    .phase_a (phase_b[31:20]),
    .phase_b (phase_b[31:20] + 12'd1024),
    .sine_a  (sine_b),
    .sine_b  (cosine_b)
  );

  // Start and activity delays. The class and bank of each start travel
  // with it to the table index, so a pulse that starts within six cycles of
  // another keeps its own table.
  logic  [6:1] start_d;
  logic  [6:1] class_d, bank_d;
  logic [10:1] running_d;

  always_ff @(posedge comp_clk) begin
    class_d <= {class_d[5:1], pulse_class};
    bank_d  <= {bank_d[5:1], bank};
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      start_d   <= '0;
      running_d <= '0;
    end else begin
      start_d   <= {start_d[5:1], start};
      running_d <= {running_d[9:1], running};
    end
  end

  // excess held for the pulse
  cfr_pkg::iq18_t held_a, held_b;

  always_ff @(posedge comp_clk) begin
    if (start_d[3]) begin
      held_a <= alpha_a;
      held_b <= alpha_b;
    end
  end

  // complex turn of each band
  logic [35:0] a_i_cos, a_q_sin, a_i_sin, a_q_cos;
  logic [35:0] b_i_cos, b_q_sin, b_i_sin, b_q_cos;

  registered_multiplier u_a_i_cos (.clk(comp_clk), .a(held_a.i), .b(cosine_a), .product(a_i_cos));
  registered_multiplier u_a_q_sin (.clk(comp_clk), .a(held_a.q), .b(sine_a),   .product(a_q_sin));
  registered_multiplier u_a_i_sin (.clk(comp_clk), .a(held_a.i), .b(sine_a),   .product(a_i_sin));
  registered_multiplier u_a_q_cos (.clk(comp_clk), .a(held_a.q), .b(cosine_a), .product(a_q_cos));
  registered_multiplier u_b_i_cos (.clk(comp_clk), .a(held_b.i), .b(cosine_b), .product(b_i_cos));
  registered_multiplier u_b_q_sin (.clk(comp_clk), .a(held_b.q), .b(sine_b),   .product(b_q_sin));
  registered_multiplier u_b_i_sin (.clk(comp_clk), .a(held_b.i), .b(sine_b),   .product(b_i_sin));
  registered_multiplier u_b_q_cos (.clk(comp_clk), .a(held_b.q), .b(cosine_b), .product(b_q_cos));

  logic signed [36:0] turned_a_i, turned_a_q, turned_b_i, turned_b_q;
  logic signed [37:0] sum_i, sum_q;

  always_ff @(posedge comp_clk) begin
    turned_a_i <= 37'($signed(a_i_cos)) - 37'($signed(a_q_sin));
    turned_a_q <= 37'($signed(a_i_sin)) + 37'($signed(a_q_cos));
    turned_b_i <= 37'($signed(b_i_cos)) - 37'($signed(b_q_sin));
    turned_b_q <= 37'($signed(b_i_sin)) + 37'($signed(b_q_cos));

    sum_i <= 38'(turned_a_i) + 38'(turned_b_i);
    sum_q <= 38'(turned_a_q) + 38'(turned_b_q);
  end

  // round17 then sat18, with round_s(v) = ((v >>> (s-1)) + 1) >>> 1
  function automatic logic signed [17:0] round_saturate(logic signed [37:0] value);
    logic signed [20:0] rounded;
    rounded = 21'(((value >>> 16) + 38'sd1) >>> 1);
    if (rounded[20:17] != {4{rounded[20]}})
      return rounded[20] ? -18'sd131072 : 18'sd131071;
    else
      return rounded[17:0];
  endfunction

  logic signed [17:0] combined_i, combined_q;

  always_ff @(posedge comp_clk) begin
    combined_i <= round_saturate(sum_i);
    combined_q <= round_saturate(sum_q);
  end

  // pulse tables, two banks per class at {class, bank, entry}, written from the control side
  logic [17:0] pulse_table [0:511];

  initial begin
    $readmemh(PULSE_FILE, pulse_table, 0, CENTRE);
    $readmemh(PULSE_FILE, pulse_table, 128, 128 + CENTRE);
    $readmemh(PULSE_FILE, pulse_table, 256, 256 + CENTRE);
    $readmemh(PULSE_FILE, pulse_table, 384, 384 + CENTRE);
  end

  always_ff @(posedge ctrl_clk) begin
    if (tab_we) pulse_table[{tab_class, tab_bank, tab_addr}] <= tab_data;
  end

  // table index runs |k - H_max|, six cycles behind the tap counter
  logic [6:0] index;
  logic       falling, table_class, table_bank;

  always_ff @(posedge comp_clk) begin
    if (start_d[6]) begin
      index       <= 7'(CENTRE);
      falling     <= 1'b1;
      table_class <= class_d[6];
      table_bank  <= bank_d[6];
    end else begin
      index       <= falling ? index - 1'b1 : index + 1'b1;
      falling     <= falling && index != 7'd1;
    end
  end

  logic [17:0]        table_word;
  logic signed [17:0] weight;

  always_ff @(posedge comp_clk) begin
    table_word <= pulse_table[{table_class, table_bank, index}];
    weight     <= signed'(table_word);
  end

  // table weight
  logic [35:0] weighted_i, weighted_q;

  registered_multiplier u_weighted_i (.clk(comp_clk), .a(combined_i), .b(weight), .product(weighted_i));
  registered_multiplier u_weighted_q (.clk(comp_clk), .a(combined_q), .b(weight), .product(weighted_q));

  function automatic logic signed [20:0] round15(logic signed [35:0] value);
    return 21'(((value >>> 14) + 36'sd1) >>> 1);
  endfunction

  always_ff @(posedge comp_clk) begin
    if (running_d[10]) begin
      out_i <= round15($signed(weighted_i));
      out_q <= round15($signed(weighted_q));
    end else begin
      out_i <= '0;
      out_q <= '0;
    end
  end

endmodule
