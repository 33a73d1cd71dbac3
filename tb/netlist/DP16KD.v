// ECP5 DP16KD for the netlist smoke test, for the port widths and options the netlist uses
`timescale 1ps/1ps
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter WID                 = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // 1024 words of 18 bits, laid out as yosys writes INITVAL: word w is bits
  // 20 * (w % 16) + 17 .. 20 * (w % 16) of row w / 16
  reg [17:0] memory [0:1023];

  function [319:0] row;
    input [5:0] index;
    begin
      case (index)
        6'h00: row = INITVAL_00;
        6'h01: row = INITVAL_01;
        6'h02: row = INITVAL_02;
        6'h03: row = INITVAL_03;
        6'h04: row = INITVAL_04;
        6'h05: row = INITVAL_05;
        6'h06: row = INITVAL_06;
        6'h07: row = INITVAL_07;
        6'h08: row = INITVAL_08;
        6'h09: row = INITVAL_09;
        6'h0A: row = INITVAL_0A;
        6'h0B: row = INITVAL_0B;
        6'h0C: row = INITVAL_0C;
        6'h0D: row = INITVAL_0D;
        6'h0E: row = INITVAL_0E;
        6'h0F: row = INITVAL_0F;
        6'h10: row = INITVAL_10;
        6'h11: row = INITVAL_11;
        6'h12: row = INITVAL_12;
        6'h13: row = INITVAL_13;
        6'h14: row = INITVAL_14;
        6'h15: row = INITVAL_15;
        6'h16: row = INITVAL_16;
        6'h17: row = INITVAL_17;
        6'h18: row = INITVAL_18;
        6'h19: row = INITVAL_19;
        6'h1A: row = INITVAL_1A;
        6'h1B: row = INITVAL_1B;
        6'h1C: row = INITVAL_1C;
        6'h1D: row = INITVAL_1D;
        6'h1E: row = INITVAL_1E;
        6'h1F: row = INITVAL_1F;
        6'h20: row = INITVAL_20;
        6'h21: row = INITVAL_21;
        6'h22: row = INITVAL_22;
        6'h23: row = INITVAL_23;
        6'h24: row = INITVAL_24;
        6'h25: row = INITVAL_25;
        6'h26: row = INITVAL_26;
        6'h27: row = INITVAL_27;
        6'h28: row = INITVAL_28;
        6'h29: row = INITVAL_29;
        6'h2A: row = INITVAL_2A;
        6'h2B: row = INITVAL_2B;
        6'h2C: row = INITVAL_2C;
        6'h2D: row = INITVAL_2D;
        6'h2E: row = INITVAL_2E;
        6'h2F: row = INITVAL_2F;
        6'h30: row = INITVAL_30;
        6'h31: row = INITVAL_31;
        6'h32: row = INITVAL_32;
        6'h33: row = INITVAL_33;
        6'h34: row = INITVAL_34;
        6'h35: row = INITVAL_35;
        6'h36: row = INITVAL_36;
        6'h37: row = INITVAL_37;
        6'h38: row = INITVAL_38;
        6'h39: row = INITVAL_39;
        6'h3A: row = INITVAL_3A;
        6'h3B: row = INITVAL_3B;
        6'h3C: row = INITVAL_3C;
        6'h3D: row = INITVAL_3D;
        6'h3E: row = INITVAL_3E;
        6'h3F: row = INITVAL_3F;
      endcase
    end
  endfunction

  integer entry;
  reg [319:0] line;

  initial begin
    for (entry = 0; entry < 1024; entry = entry + 1) begin
      line = row(entry / 16);
      memory[entry] = line[20 * (entry % 16) +: 18];
    end
  end

  // settings this model does not cover stop the run instead of simulating wrongly
  initial begin
    if (!(DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9) && !(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) &&
        !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
      $fatal(1, "%m: port widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "%m: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "%m: chip select decoding and inverted clocks are not modelled");
    if (RESETMODE != "ASYNC" && RESETMODE != "SYNC")
      $fatal(1, "%m: RESETMODE %0s is not modelled", RESETMODE);
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
  localparam  ASYNC = (RESETMODE == "ASYNC");
  localparam  WIDE  = (DATA_WIDTH_A == 36);

  reg [17:0] out_a = 18'd0, out_b = 18'd0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // One access of a 9 or 18-bit port. A write of 18 bits takes the byte enables on
  // AD1 and AD0, and the read word follows the write mode (NORMAL keeps the output).
  function [18:0] access;
    input [13:0] address;
    input [17:0] data;
    input        write;
    input [8*16-1:0] mode;
    input integer width;
    reg   [17:0] old, merged, word;
    begin
      old = memory[address[13:4]];
      merged = old;
      if (width == 9) begin
        if (address[3]) merged[17:9] = data[8:0];
        else            merged[8:0]  = data[8:0];
        word = {9'd0, address[3] ? old[17:9] : old[8:0]};
        if (write && mode == "WRITETHROUGH") word = {9'd0, data[8:0]};
      end else begin
        if (address[0]) merged[8:0]  = data[8:0];
        if (address[1]) merged[17:9] = data[17:9];
        word = (write && mode == "WRITETHROUGH") ? merged : old;
      end
      if (write) memory[address[13:4]] = merged;
      access = {write && mode == "NORMAL", word};
    end
  endfunction

  // In the 36-bit mode port A writes words of 36 bits (DIA low, DIB high, ADA3..0
  // byte enables) and port B reads them (DOA low, DOB high), two memory words each.
  generate
    if (WIDE) begin : g_wide
      always @(posedge CLKA)
        if (CEA && select_a && WEA) begin
          if (address_a[0]) memory[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
          if (address_a[1]) memory[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
          if (address_a[2]) memory[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
          if (address_a[3]) memory[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
        end

      if (ASYNC) begin : g_reset
        always @(posedge CLKB or posedge RSTB)
          if (RSTB) begin
            out_a <= 18'd0;
            out_b <= 18'd0;
          end else if (CEB && select_b) begin
            out_a <= memory[{address_b[13:5], 1'b0}];
            out_b <= memory[{address_b[13:5], 1'b1}];
          end
      end else begin : g_sync
        always @(posedge CLKB)
          if (RSTB) begin
            out_a <= 18'd0;
            out_b <= 18'd0;
          end else if (CEB && select_b) begin
            out_a <= memory[{address_b[13:5], 1'b0}];
            out_b <= memory[{address_b[13:5], 1'b1}];
          end
      end
    end else begin : g_ports
      reg [18:0] result_a, result_b;

      if (ASYNC) begin : g_reset
        always @(posedge CLKA or posedge RSTA)
          if (RSTA) out_a <= 18'd0;
          else if (CEA && select_a) begin
            result_a = access(address_a, data_a, WEA, WRITEMODE_A, DATA_WIDTH_A);
            if (!result_a[18]) out_a <= result_a[17:0];
          end
        always @(posedge CLKB or posedge RSTB)
          if (RSTB) out_b <= 18'd0;
          else if (CEB && select_b) begin
            result_b = access(address_b, data_b, WEB, WRITEMODE_B, DATA_WIDTH_B);
            if (!result_b[18]) out_b <= result_b[17:0];
          end
      end else begin : g_sync
        always @(posedge CLKA)
          if (RSTA) out_a <= 18'd0;
          else if (CEA && select_a) begin
            result_a = access(address_a, data_a, WEA, WRITEMODE_A, DATA_WIDTH_A);
            if (!result_a[18]) out_a <= result_a[17:0];
          end
        always @(posedge CLKB)
          if (RSTB) out_b <= 18'd0;
          else if (CEB && select_b) begin
            result_b = access(address_b, data_b, WEB, WRITEMODE_B, DATA_WIDTH_B);
            if (!result_b[18]) out_b <= result_b[17:0];
          end
      end
    end
  endgenerate

endmodule
