// Top-level testbench with the grant counters deposited near 2**32
`timescale 1ps/1fs
module tb_pulse_wrap #(
  parameter longint DEPOSIT_FS = 0,
  // a negative value leaves that counter alone
  parameter longint DEPOSIT_PASS1_PULSES0 = -1,
  parameter longint DEPOSIT_PASS1_PULSES1 = -1,
  parameter longint DEPOSIT_PASS2_PULSES0 = -1,
  parameter longint DEPOSIT_PASS2_PULSES1 = -1,
  parameter longint DEPOSIT_PASS3_PULSES0 = -1,
  parameter longint DEPOSIT_PASS3_PULSES1 = -1
);

  function automatic longint deposit_of(int p, int t);
    case (2 * p + t)
      0:       return DEPOSIT_PASS1_PULSES0;
      1:       return DEPOSIT_PASS1_PULSES1;
      2:       return DEPOSIT_PASS2_PULSES0;
      3:       return DEPOSIT_PASS2_PULSES1;
      4:       return DEPOSIT_PASS3_PULSES0;
      default: return DEPOSIT_PASS3_PULSES1;
    endcase
  endfunction

  tb_fawn_cfr bench ();

  // A force held for one composite cycle and released leaves the counter at the forced value
  // until its next grant, which is a deposit.
  for (genvar p = 0; p < 3; p++) begin : g_pass
    for (genvar t = 0; t < 2; t++) begin : g_class
      if (deposit_of(p, t) >= 0) begin : g_deposit
        initial begin
          #(real'(DEPOSIT_FS) / 1000.0);
          @(negedge bench.dut.comp_clk);
          force bench.dut.pulse_count[p][t] = 32'(deposit_of(p, t));
          @(negedge bench.dut.comp_clk);
          release bench.dut.pulse_count[p][t];
          $display("tb_pulse_wrap: PASS%0d_PULSES%0d deposited as %h at %0d fs", p + 1, t,
                   bench.dut.pulse_count[p][t], bench.now_fs());
        end
      end
    end
  end

endmodule
