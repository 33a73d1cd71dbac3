// Equivalence harness for the pulse allocator
//
// The restructured allocator, the reference module and a small model of the
// rule written here see the same candidate stream and the same reset, and
// every cycle their grants and drops must agree. Two switches shape the run:
// SPACED adds the candidate spacing that the peak test guarantees, and
// INVARIANTS adds the state relations that k-induction needs.
module allocator_equiv #(
  parameter int L = cfr_pkg::PULSE_LEN
) (
  input logic comp_clk,
  input logic comp_rst,
  input logic candidate
);

  localparam int GENERATORS = cfr_pkg::GENS_PER_PASS;

  logic [GENERATORS-1:0] grant_dut, grant_ref, grant_rule;
  logic                  drop_dut, drop_ref, drop_rule;

  allocator #(.PULSE_LEN(L)) dut (
    .comp_clk, .comp_rst, .candidate, .grant(grant_dut), .drop(drop_dut)
  );

  allocator_reference #(.PULSE_LEN(L)) reference (
    .comp_clk, .comp_rst, .candidate, .grant(grant_ref), .drop(drop_ref)
  );

  // rule model, counting samples since each generator took its peak
  logic [8:0]            since [GENERATORS];
  logic [GENERATORS-1:0] idle, take;

  always_comb begin
    take = '0;
    for (int g = 0; g < GENERATORS; g++) idle[g] = since[g] >= 9'(L);
    for (int g = GENERATORS - 1; g >= 0; g--)
      if (idle[g]) take = GENERATORS'(1) << g;
    if (!candidate) take = '0;
  end

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      grant_rule <= '0;
      drop_rule  <= 1'b0;
      for (int g = 0; g < GENERATORS; g++) since[g] <= 9'(L);
    end else begin
      grant_rule <= take;
      drop_rule  <= candidate && idle == '0;
      for (int g = 0; g < GENERATORS; g++) begin
        if (take[g])
          since[g] <= 9'd1;
        else if (since[g] < 9'(L))
          since[g] <= since[g] + 1'b1;
      end
    end
  end

  // start from reset
  logic started = 1'b0;
  always_ff @(posedge comp_clk) started <= 1'b1;
  always_comb if (!started) assume (comp_rst);

`ifdef SPACED
  // The peak test makes two candidates at least W + 1 >= 3 samples apart
  // (W is at least 2, and a window change at a commit cannot bring two
  // candidates closer). Resets do not clear this history, so the spacing
  // holds across a reset as well.
  logic [1:0] recent = '0;
  always_ff @(posedge comp_clk) recent <= {recent[0], candidate};
  always_comb assume (!(candidate && recent != 2'b00));
`endif

  // equivalence
  always_comb begin
    assert (grant_dut == grant_ref);
    assert (drop_dut == drop_ref);
    assert (grant_rule == grant_ref);
    assert (drop_rule == drop_ref);
  end

`ifdef INVARIANTS
  // Relations between the states of the three machines. They hold in every
  // reachable state and rule out the unreachable ones that plain k-induction
  // would start from (a restructured generator marked taken with an empty
  // counter never becomes free again, whatever the depth).
  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      assert (reference.busy[g] <= 8'(L - 1));
      assert (since[g] == (reference.busy[g] == '0 ? 9'(L) : 9'(L) - 9'(reference.busy[g])));
      assert (dut.free[g] == (reference.busy[g] == '0));
      assert (dut.expire[g] == (reference.busy[g] == 8'd1));
      assert (grant_ref[g] == (reference.busy[g] == 8'(L - 1)));
      assert (dut.remaining[g] == ((reference.busy[g] >= 8'd2 && reference.busy[g] <= 8'(L - 2))
                                   ? reference.busy[g] - 8'd1 : 8'd0));
    end
  end
`endif

endmodule
