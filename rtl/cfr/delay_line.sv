// Fixed delay of DEPTH cycles in one block RAM, zero output for DEPTH cycles after a reset
module delay_line #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 162
) (
  input  logic             comp_clk,
  input  logic             comp_rst,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  localparam int ADDRESS_BITS = 9;
  localparam int FILL_BITS    = $clog2(DEPTH);

  // The read address trails the write address by DEPTH - 2, so the two never
  // meet and the read-during-write check is switched off.
  (* no_rw_check *) logic [WIDTH-1:0] ram [0:(1 << ADDRESS_BITS) - 1];

  logic [ADDRESS_BITS-1:0] write_address, read_address;
  logic [FILL_BITS-1:0]    fill;
  logic                    filled;

  always_ff @(posedge comp_clk or posedge comp_rst) begin
    if (comp_rst) begin
      write_address <= ADDRESS_BITS'(DEPTH - 2);
      read_address  <= '0;
      fill          <= '0;
      filled        <= 1'b0;
    end else begin
      write_address <= write_address + 1'b1;
      read_address  <= read_address + 1'b1;
      if (fill != FILL_BITS'(DEPTH - 2)) fill <= fill + 1'b1;
      filled        <= fill == FILL_BITS'(DEPTH - 2);
    end
  end

  always_ff @(posedge comp_clk) begin
    ram[write_address] <= din;
  end

  // block RAM read, then a plain register that also blanks the output
  logic [WIDTH-1:0] word;

  always_ff @(posedge comp_clk) begin
    word <= ram[read_address];
  end

  always_ff @(posedge comp_clk) begin
    if (filled)
      dout <= word;
    else
      dout <= '0;
  end

endmodule
