`timescale 1ps/1ps
// Behavioural model of the ECP5 DELAYF, simulation only.
//
// LOADN low loads DEL_VALUE. Each rising edge of MOVE steps the delay by one
// tap of STEP_PS (assumed 25 ps), up when DIRECTION is low and down when it
// is high, within 0 to 127. CFLAG is high while the setting sits at a limit.

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  parameter integer STEP_PS = 25
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  integer setting;

  initial begin
    Z       = 1'b0;
    setting = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
  end

  always @(negedge LOADN)
    setting = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && setting < 127)
        setting = setting + 1;
      else if (DIRECTION && setting > 0)
        setting = setting - 1;
    end
  end

  assign CFLAG = (setting == 0) || (setting == 127);

  // transport delay, so short pulses pass
  always @(A) Z <= #(setting * STEP_PS) A;

endmodule

