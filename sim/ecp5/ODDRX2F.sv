`timescale 1ps/1ps
// Behavioural model of the ECP5 ODDRX2F, simulation only.
//
// D0..D3 are taken at each SCLK rising edge and sent one SCLK cycle later,
// D0 first, one bit per ECLK edge starting at the ECLK rising edge that
// coincides with the next SCLK rising edge. RST holds the output low.

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      ECLK,
  input      RST,
  input      D3,
  input      D2,
  input      D1,
  input      D0,
  output reg Q
);

  reg [3:0] held;
  reg [3:0] word;
  integer   sent;

  initial begin
    held = 4'b0;
    word = 4'b0;
    sent = 4;
    Q    = 1'b0;
  end

  // SCLK still reads low at an ECLK edge where it is about to rise
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      held = 4'b0;
      word = 4'b0;
      sent = 4;
      Q   <= 1'b0;
    end else if (!SCLK) begin
      word = held;
      held = {D3, D2, D1, D0};
      Q   <= word[0];
      sent = 1;
    end else if (sent < 4) begin
      Q   <= word[sent];
      sent = sent + 1;
    end
  end

  always @(negedge ECLK) begin
    if (!RST && sent < 4) begin
      Q   <= word[sent];
      sent = sent + 1;
    end
  end

endmodule

