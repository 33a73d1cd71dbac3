`timescale 1ps/1ps
// Behavioural model of the ECP5 DELAYG, simulation only.
//
// USER_DEFINED mode delays by DEL_VALUE steps of STEP_PS (an assumed typical
// tap of 25 ps). The factory-set modes are modelled as no delay.

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  parameter integer STEP_PS = 25
) (
  input  A,
  output reg Z
);

  localparam integer DELAY_PS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * STEP_PS : 0;

  initial Z = 1'b0;

  // transport delay, so short pulses pass
  always @(A) Z <= #(DELAY_PS) A;

endmodule

