`timescale 1ps/1ps
// Behavioural model of the ECP5 ECLKSYNCB, simulation only.
//
// STOP is taken through two flops on the falling edge of ECLKI and gates the
// clock only while it is low, so the edge clock stops and restarts without a
// runt pulse, two to three cycles after STOP changes.

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stop_meta = 1'b1;
  reg stop_sync = 1'b1;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_sync;

endmodule

