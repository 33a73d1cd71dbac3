// Quad SPI slave oversampled by the control clock.
// SCK, CS_N and IO pass through two-flop synchronizers, and a transaction is
// decoded nibble by nibble on the detected rising SCK edge. Writes go out on
// the bus when a whole word has arrived; reads are fetched one word ahead and
// each nibble is launched as soon as the edge that took the previous one is seen.
module qspi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_oe,

  output logic        bus_write,
  output logic        bus_read,
  output logic        bus_read_launch,
  output logic        bus_read_taken,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_rvalid
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  // input synchronizers
  logic sck_sync, cs_n_sync;
  logic [3:0] io_sync;

  sync_bit u_sync_sck  (.clk, .d(sck),  .q(sck_sync));
  sync_bit #(.INIT(1'b1)) u_sync_cs (.clk, .d(cs_n), .q(cs_n_sync));
  for (genvar b = 0; b < 4; b++) begin : g_io
    sync_bit u_sync_io (.clk, .d(io_in[b]), .q(io_sync[b]));
  end

  logic sck_last;
  logic sck_rise;

  always_ff @(posedge clk) sck_last <= sck_sync;
  assign sck_rise = sck_sync && !sck_last;

  // transaction state
  typedef enum logic [2:0] {S_CMD, S_ADDR, S_WDATA, S_DUMMY, S_RDATA, S_IGNORE} state_t;
  state_t      state;
  logic [3:0]  count;
  logic [7:0]  command;
  logic [23:0] address;
  logic [31:0] shift;
  logic [31:0] read_word;
  logic        read_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= S_CMD;
      count      <= '0;
      command    <= '0;
      address    <= '0;
      shift      <= '0;
      read_word  <= '0;
      read_ready <= 1'b0;
      io_out     <= '0;
      io_oe      <= 1'b0;
      bus_write  <= 1'b0;
      bus_read   <= 1'b0;
      bus_read_launch <= 1'b0;
      bus_read_taken <= 1'b0;
      bus_addr   <= '0;
      bus_wdata  <= '0;
    end else begin
      bus_write       <= 1'b0;
      bus_read        <= 1'b0;
      bus_read_launch <= 1'b0;
      bus_read_taken  <= 1'b0;

      if (bus_rvalid) begin
        read_word  <= bus_rdata;
        read_ready <= 1'b1;
      end

      if (cs_n_sync) begin
        state      <= S_CMD;
        count      <= '0;
        io_oe      <= 1'b0;
        read_ready <= 1'b0;
      end else if (sck_rise) begin
        case (state)
          S_CMD: begin
            command <= {command[3:0], io_sync};
            count   <= count + 1'b1;
            if (count == 4'd1) begin
              count <= '0;
              state <= ({command[3:0], io_sync} == CMD_WRITE || {command[3:0], io_sync} == CMD_READ)
                       ? S_ADDR : S_IGNORE;
            end
          end

          S_ADDR: begin
            address <= {address[19:0], io_sync};
            count   <= count + 1'b1;
            if (count == 4'd5) begin
              count <= '0;
              if (command == CMD_WRITE) begin
                state <= S_WDATA;
              end else begin
                state      <= S_DUMMY;
                bus_read   <= 1'b1;
                bus_addr   <= {address[19:0], io_sync};
                read_ready <= 1'b0;
              end
            end
          end

          S_WDATA: begin
            shift <= {shift[27:0], io_sync};
            count <= count + 1'b1;
            if (count == 4'd7) begin
              count     <= '0;
              bus_write <= 1'b1;
              bus_addr  <= address;
              bus_wdata <= {shift[27:0], io_sync};
              address   <= address + 1'b1;
            end
          end

          S_DUMMY: begin
            count <= count + 1'b1;
            if (count == 4'd3) begin
              // first nibble goes out right after the last dummy edge
              count   <= '0;
              state   <= S_RDATA;
              io_oe   <= 1'b1;
              bus_read_launch <= 1'b1;
              io_out  <= read_ready ? read_word[31:28] : 4'h8;
              shift   <= read_ready ? {read_word[27:0], 4'h0} : 32'h0;
              address <= address + 1'b1;
              bus_read <= 1'b1;
              bus_addr <= address + 1'b1;
              read_ready <= 1'b0;
            end
          end

          S_RDATA: begin
            // the host has now taken the first nibble of the launched word
            bus_read_taken <= count == 4'd0;
            count <= count + 1'b1;
            if (count == 4'd7) begin
              count    <= '0;
              bus_read_launch <= 1'b1;
              io_out   <= read_ready ? read_word[31:28] : 4'h8;
              shift    <= read_ready ? {read_word[27:0], 4'h0} : 32'h0;
              address  <= address + 1'b1;
              bus_read <= 1'b1;
              bus_addr <= address + 1'b1;
              read_ready <= 1'b0;
            end else begin
              io_out <= shift[31:28];
              shift  <= {shift[27:0], 4'h0};
            end
          end

          default: ;
        endcase
      end
    end
  end

endmodule
