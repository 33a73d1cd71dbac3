// Half-band interpolator by two for BANDS I/Q streams with one input every PERIOD cycles.
// Every input u(m) gives v(2m) and v(2m+1) PERIOD/2 cycles apart, one the centre-tap
// copy u(m - COPY_DELAY), the other summed from pre-added coefficient pairs. The I and
// Q components of all bands take turns on multipliers or, with SHIFT_ADD, on constant
// shift-and-add terms. A tag given with u(m) leaves with both outputs.
module halfband #(
  parameter int                     BANDS        = 1,
  parameter int                     IN_W         = 18,
  parameter int                     PERIOD       = 2,
  parameter bit                     SHIFT_ADD    = 1'b0,
  parameter int                     PAIRS        = 1,
  parameter logic [18*PAIRS-1:0]    COEF         = '0,
  parameter logic [8*PAIRS-1:0]     NEAR         = '0,
  parameter logic [8*PAIRS-1:0]     FAR          = '0,
  parameter int                     TERMS        = 1,
  parameter logic [8*TERMS-1:0]     TERM_PAIR    = '0,
  parameter logic [8*TERMS-1:0]     TERM_SHIFT   = '0,
  parameter logic [TERMS-1:0]       TERM_NEGATE  = '0,
  parameter int                     COPY_DELAY   = 0,
  parameter int                     FILTER_PHASE = 0,
  parameter int                     DEPTH        = 2,
  parameter int                     TAG_W        = 1
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               in_strobe,
  input  logic [BANDS-1:0][IN_W-1:0]         in_i,
  input  logic [BANDS-1:0][IN_W-1:0]         in_q,
  input  logic [TAG_W-1:0]                   in_tag,
  output logic                               out_strobe,
  output logic                               out_first,
  output logic [TAG_W-1:0]                   out_tag,
  output logic [BANDS-1:0][17:0]             out_i,
  output logic [BANDS-1:0][17:0]             out_q
);

  localparam int COMPS    = 2 * BANDS;
  localparam int GROUP    = PERIOD / COMPS;
  localparam int MULTS    = (PAIRS + GROUP - 1) / GROUP;
  localparam int PRE_W    = IN_W + 1;
  localparam int SUM_W    = 40;
  localparam int TREE_IN  = (SHIFT_ADD ? TERMS : MULTS) + 1;
  localparam int LEVELS   = $clog2(TREE_IN);
  // cycles from the input strobe to the filter result of the last component
  localparam int LAST_RESULT = SHIFT_ADD ? 3 + COMPS + LEVELS : 6 + COMPS * GROUP + LEVELS;
  // input strobe to the first output, checked in simulation
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY  = LAST_RESULT + 1;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [SUM_W-1:0] HALF = SUM_W'(1) << 16;

  if (PERIOD % COMPS != 0 || PERIOD < COMPS) begin : g_period_check
    $error("halfband: PERIOD must be a multiple of the component count");
  end

  // constant look-ups into the generated tables
  function automatic int near_tap(int pair);
    return int'(NEAR[8*pair +: 8]);
  endfunction

  function automatic int far_tap(int pair);
    return int'(FAR[8*pair +: 8]);
  endfunction

  function automatic int term_pair(int t);
    return int'(TERM_PAIR[8*t +: 8]);
  endfunction

  function automatic int term_shift(int t);
    return int'(TERM_SHIFT[8*t +: 8]);
  endfunction

  // input history per component (I of band 0, Q of band 0, I of band 1, ...),
  // packed so that synthesis keeps it in flip-flops
  logic [COMPS-1:0][DEPTH-1:0][IN_W-1:0] history;
  logic [TAG_W-1:0]                      newest_tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      history    <= '0;
      newest_tag <= '0;
    end else if (in_strobe) begin
      newest_tag <= in_tag;
      for (int c = 0; c < COMPS; c++) begin
        history[c][0] <= (c % 2 == 0) ? in_i[c/2] : in_q[c/2];
        for (int d = 1; d < DEPTH; d++)
          history[c][d] <= history[c][d-1];
      end
    end
  end

  function automatic logic signed [PRE_W-1:0] pre_add(int comp, int pair);
    return PRE_W'($signed(history[comp][near_tap(pair)])) + PRE_W'($signed(history[comp][far_tap(pair)]));
  endfunction

  // sub-cycle schedule, step[s] is high s+1 cycles after the strobe
  logic [PERIOD-1:0] step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      step <= '0;
    else
      step <= PERIOD'({step, in_strobe});
  end

  // pipeline tags: valid at the last product of a component, and the component
  logic [SUM_W-1:0] tree_terms [TREE_IN];
  logic             tree_valid;
  logic [COMPS-1:0] tree_comp;

  if (!SHIFT_ADD) begin : g_multiply

    if (PRE_W > 18) begin : g_width_check
      $error("halfband: pre-added operand wider than a MULT18X18D input");
    end

    // tags follow the operands through select, staging, multiply, staging, sum
    logic [3:0]              tag_first;
    logic [4:0]              tag_last;
    logic [4:0][COMPS-1:0]   tag_comp;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        tag_first <= '0;
        tag_last  <= '0;
        tag_comp  <= '0;
      end else begin
        tag_first[0] <= 1'b0;
        tag_last[0]  <= 1'b0;
        tag_comp[0]  <= '0;
        for (int s = 0; s < PERIOD; s++) begin
          if (step[s]) begin
            tag_first[0] <= (s % GROUP) == 0;
            tag_last[0]  <= (s % GROUP) == GROUP - 1;
            tag_comp[0]  <= COMPS'(1) << (s / GROUP);
          end
        end
        tag_first[3:1] <= tag_first[2:0];
        tag_last[4:1]  <= tag_last[3:0];
        tag_comp[4:1]  <= tag_comp[3:0];
      end
    end

    // The multiplier keeps its operands and product in the MULT18X18D registers, and
    // the product gets one more register, because the adders sit too far away.
    for (genvar m = 0; m < MULTS; m++) begin : g_mult
      logic signed [PRE_W-1:0] pre;
      logic signed [17:0]      coef;
      logic [35:0]             product;
      logic signed [35:0]      product_held;
      logic signed [SUM_W-1:0] accum;

      // operand select and pre-add
      always_ff @(posedge clk) begin
        pre <= '0;
        for (int s = 0; s < PERIOD; s++) begin
          if (step[s] && m * GROUP + s % GROUP < PAIRS)
            pre <= pre_add(s / GROUP, m * GROUP + s % GROUP);
        end
      end

      // one pair per multiplier keeps the coefficient constant
      if (GROUP == 1) begin : g_fixed
        assign coef = COEF[18*m +: 18];
      end else begin : g_shared
        always_ff @(posedge clk) begin
          for (int s = 0; s < PERIOD; s++) begin
            if (step[s])
              coef <= (m * GROUP + s % GROUP < PAIRS) ? COEF[18*((m*GROUP + s%GROUP) % PAIRS) +: 18] : '0;
          end
        end
      end

      registered_multiplier u_multiply (
        .clk     (clk),
        .a       (18'(pre)),
        .b       (coef),
        .product (product)
      );

      always_ff @(posedge clk)
        product_held <= $signed(product);

      // sum the GROUP products of one component
      always_ff @(posedge clk) begin
        if (tag_first[3])
          accum <= SUM_W'(product_held);
        else
          accum <= accum + SUM_W'(product_held);
      end

      assign tree_terms[m] = accum;
    end

    assign tree_terms[MULTS] = HALF;
    assign tree_valid = tag_last[4];
    assign tree_comp  = tag_comp[4];

  end else begin : g_shift_add

    logic                        tag1_valid, tag2_valid;
    logic [COMPS-1:0]            tag1_comp, tag2_comp;
    logic [PAIRS-1:0][PRE_W-1:0] pre;
    logic [TERMS-1:0][SUM_W-1:0] term;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        {tag1_valid, tag1_comp, tag2_valid, tag2_comp} <= '0;
      end else begin
        tag1_valid <= |step[COMPS-1:0];
        tag1_comp  <= step[COMPS-1:0];
        {tag2_valid, tag2_comp} <= {tag1_valid, tag1_comp};
      end
    end

    // pre-add every pair, component c in step c
    always_ff @(posedge clk) begin
      for (int c = 0; c < COMPS; c++) begin
        if (step[c]) begin
          for (int p = 0; p < PAIRS; p++)
            pre[p] <= pre_add(c, p);
        end
      end
    end

    // one signed power of two per term
    always_ff @(posedge clk) begin
      for (int t = 0; t < TERMS; t++) begin
        if (TERM_NEGATE[t])
          term[t] <= -(SUM_W'($signed(pre[term_pair(t)])) <<< term_shift(t));
        else
          term[t] <= SUM_W'($signed(pre[term_pair(t)])) <<< term_shift(t);
      end
    end

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      assign tree_terms[t] = term[t];
    end

    assign tree_terms[TERMS] = HALF;
    assign tree_valid = tag2_valid;
    assign tree_comp  = tag2_comp;

  end

  // sum, round by 17 bits (HALF is one of the terms) and saturate
  logic [TREE_IN-1:0][SUM_W-1:0] tree_packed;
  logic [SUM_W-1:0]              tree_sum;
  logic [LEVELS-1:0]             sum_valid;
  logic [LEVELS-1:0][COMPS-1:0]  sum_comp;

  for (genvar k = 0; k < TREE_IN; k++) begin : g_pack
    assign tree_packed[k] = tree_terms[k];
  end

  adder_tree #(.WIDTH(SUM_W), .INPUTS(TREE_IN)) u_tree (
    .clk   (clk),
    .terms (tree_packed),
    .sum   (tree_sum)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum_valid <= '0;
      sum_comp  <= '0;
    end else begin
      sum_valid <= LEVELS'({sum_valid, tree_valid});
      sum_comp  <= (LEVELS*COMPS)'({sum_comp, tree_comp});
    end
  end

  // the low 17 bits are rounded off
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_W-1:0]         tree_sum_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [SUM_W-18:0] rounded;
  logic signed [17:0]       result;
  logic [COMPS-1:0][17:0]   held;
  logic                     result_valid;
  logic [COMPS-1:0]         result_comp;

  assign tree_sum_full = tree_sum;
  assign rounded = $signed(tree_sum_full[SUM_W-1:17]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_comp  <= '0;
    end else begin
      result_valid <= sum_valid[LEVELS-1];
      result_comp  <= sum_comp[LEVELS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rounded > 131071)
      result <= 18'sd131071;
    else if (rounded < -131072)
      result <= -18'sd131072;
    else
      result <= rounded[17:0];
    for (int c = 0; c < COMPS; c++) begin
      if (result_valid && result_comp[c])
        held[c] <= result;
    end
  end

  // the filter result of every component, the last one straight from the register
  logic        all_done;
  logic [COMPS-1:0][17:0] filtered;

  assign all_done = result_valid && result_comp[COMPS-1];

  always_comb begin
    filtered = held;
    filtered[COMPS-1] = result;
  end

  // centre tap and tag, taken one cycle after the strobe and delayed to the result
  logic [LAST_RESULT-2:0][COMPS-1:0][IN_W-1:0] copy;
  logic [LAST_RESULT-2:0][TAG_W-1:0]           copy_tag;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      for (int c = 0; c < COMPS; c++)
        copy[0][c] <= history[c][COPY_DELAY];
      copy_tag[0] <= newest_tag;
    end
    for (int d = 1; d < LAST_RESULT - 1; d++) begin
      copy[d]     <= copy[d-1];
      copy_tag[d] <= copy_tag[d-1];
    end
  end

  // output in index order, the second sample PERIOD/2 cycles after the first
  logic [COMPS-1:0][17:0] second;
  logic [PERIOD/2-1:0]    second_due;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      second_due <= '0;
    else
      second_due <= (PERIOD/2)'({second_due, all_done});
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_strobe <= 1'b0;
      out_first  <= 1'b0;
    end else begin
      out_strobe <= all_done || second_due[PERIOD/2-1];
      out_first  <= all_done;
    end
  end

  always_ff @(posedge clk) begin
    if (all_done) begin
      out_tag    <= copy_tag[LAST_RESULT-2];
      for (int c = 0; c < COMPS; c++) begin
        if (FILTER_PHASE == 0) begin
          if (c % 2 == 0) out_i[c/2] <= filtered[c]; else out_q[c/2] <= filtered[c];
          second[c] <= 18'($signed(copy[LAST_RESULT-2][c]));
        end else begin
          if (c % 2 == 0) out_i[c/2] <= 18'($signed(copy[LAST_RESULT-2][c]));
          else            out_q[c/2] <= 18'($signed(copy[LAST_RESULT-2][c]));
          second[c] <= filtered[c];
        end
      end
    end else if (second_due[PERIOD/2-1]) begin
      for (int c = 0; c < COMPS; c++) begin
        if (c % 2 == 0) out_i[c/2] <= second[c]; else out_q[c/2] <= second[c];
      end
    end
  end

`ifndef SYNTHESIS
`ifdef FAWN_ASSERT
  // the first output of every input leaves exactly LATENCY cycles after its strobe
  logic [LATENCY-1:0] strobe_age;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_age <= '0;
    end else begin
      strobe_age <= LATENCY'({strobe_age, in_strobe});
      assert (strobe_age[LATENCY-1] == (out_strobe && out_first))
        else $error("halfband: output does not follow its input by %0d cycles", LATENCY);
    end
  end
`endif
`endif

endmodule
