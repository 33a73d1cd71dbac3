// Dual-clock frame FIFO. Payload slots are written into two EBRs as they
// arrive, and a frame is made visible by one Gray step of the write pointer a
// cycle after its status is stored. The pointers have no reset, so a reset of
// either domain never makes a pointer jump. The composite side captures the
// Gray pointer on the rising or the falling comp_clk edge.

module link_fifo #(
  parameter int FRAME_BITS = 4
) (
  // link side
  input  logic                  link_clk,
  input  logic                  slot_we,
  input  logic [1:0]            slot_index,
  input  logic [63:0]           slot_data,
  input  logic                  status_we,
  input  logic [14:0]           frame_status,
  input  logic                  frame_commit,

  // composite side
  input  logic                  comp_clk,
  input  logic                  capture_falling,
  output logic [FRAME_BITS-1:0] visible_count,
  input  logic [FRAME_BITS-1:0] new_index,
  output logic [14:0]           new_status,
  input  logic [FRAME_BITS-1:0] read_index,
  output logic [14:0]           read_status,
  input  logic [FRAME_BITS+1:0] read_address,
  output logic [63:0]           read_data
);

  localparam int FRAMES = 2 ** FRAME_BITS;

  function automatic logic [FRAME_BITS-1:0] to_gray(logic [FRAME_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FRAME_BITS-1:0] from_gray(logic [FRAME_BITS-1:0] gray);
    logic [FRAME_BITS-1:0] value;
    value[FRAME_BITS-1] = gray[FRAME_BITS-1];
    for (int i = FRAME_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Flops without a reset take their initial value at configuration.
  /* verilator lint_off PROCASSINIT */

  // The write strobes come from flops cleared by link_rst, so nothing is
  // written during a link reset. The pointer is cleared only at configuration
  // and held in Gray code alone, so a step cut short by the asynchronous reset
  // leaves either the old or the new pointer.
  logic [FRAME_BITS-1:0] write_gray = '0;
  logic [FRAME_BITS-1:0] write_count;

  assign write_count = from_gray(write_gray);

  always_ff @(posedge link_clk) begin
    if (frame_commit) begin
      write_gray <= to_gray(write_count + 1'b1);
    end
  end

`ifndef SYNTHESIS
`ifdef FAWN_ASSERT
  // A frame is committed after its slot 3 and before the next slot 0 lands.
  logic [1:0] last_slot = 2'd3;

  always @(posedge link_clk) begin
    if (slot_we) last_slot <= slot_index;
    if (frame_commit) begin
      assert (last_slot == 2'd3 && !(slot_we && slot_index == 2'd0))
        else $error("frame committed out of order with its slot writes");
    end
  end
`endif
`endif

  // payload store
  (* ram_style = "block" *)
  logic [63:0] payload [FRAMES * 4];

  always_ff @(posedge link_clk) begin
    if (slot_we) begin
      payload[{write_count, slot_index}] <= slot_data;
    end
  end

  // Read data is registered twice, so the slow EBR clock-to-output (about
  // 4.3 ns) drives a bare register and no logic.
  logic [63:0] read_latch;

  always_ff @(posedge comp_clk) begin
    read_latch <= payload[read_address];
    read_data  <= read_latch;
  end

  // frame status, written one cycle before the pointer step
  logic [14:0] status [FRAMES];

  initial begin
    for (int i = 0; i < FRAMES; i++) status[i] = '0;
  end

  always_ff @(posedge link_clk) begin
    if (status_we) begin
      status[write_count] <= frame_status;
    end
  end

  assign new_status  = status[new_index];
  assign read_status = status[read_index];

  // pointer synchronizers, one per capture edge
  (* async_reg = "true" *) logic [1:0][FRAME_BITS-1:0] rise_sync    = '0;
  (* async_reg = "true" *) logic      [FRAME_BITS-1:0] fall_capture = '0;
  (* async_reg = "true" *) logic [1:0][FRAME_BITS-1:0] fall_sync    = '0;

  always_ff @(posedge comp_clk) begin
    rise_sync <= {rise_sync[0], write_gray};
  end

  always_ff @(negedge comp_clk) begin
    fall_capture <= write_gray;
  end

  always_ff @(posedge comp_clk) begin
    fall_sync <= {fall_sync[0], fall_capture};
  end

  logic [FRAME_BITS-1:0] visible = '0;

  assign visible_count = visible;

  always_ff @(posedge comp_clk) begin
    visible <= from_gray(capture_falling ? fall_sync[1] : rise_sync[1]);
  end

  /* verilator lint_on PROCASSINIT */

endmodule
