// Link receiver, deframer, frame FIFO and composite-side release

module link_path #(
  parameter logic [34:0] DELAY_TAPS = '0
) (
  // link domain
  input  logic        link_eclk,
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic [4:0]  link_data_pin,
  input  logic        fwd_clk_pin,

  // composite domain
  input  logic        comp_clk,
  input  logic        comp_clk_90,
  input  logic        comp_rst,

  // static configuration
  input  logic [5:0]  release_offset,
  input  logic [1:0]  capture_edge_sel,

  // slot interface
  output logic        slot_strobe,
  output logic        slot_first,
  output logic        slot_live,
  output logic        slot_resume,
  output logic [11:0] slot_seq,
  output logic [15:0] slot_a_i,
  output logic [15:0] slot_a_q,
  output logic [15:0] slot_b_i,
  output logic [15:0] slot_b_q,
  output logic        link_loss,
  output logic        relink_req,

  // status, link domain
  output logic        locked,
  output logic        crc_error,
  output logic [31:0] frame_count,

  // status, composite domain
  output logic        anchored,
  output logic        capture_falling,
  output logic [1:0]  phase_quarter,
  output logic [11:0] resume_seq,
  output logic [11:0] last_seq
);

  localparam int FRAME_BITS = 4;

  logic [4:0][3:0] lane_bits;

  link_rx #(
    .LANES      (5),
    .DELAY_TAPS (DELAY_TAPS)
  ) u_rx (
    .link_eclk     (link_eclk),
    .link_clk      (link_clk),
    .link_rst      (link_rst),
    .link_data_pin (link_data_pin),
    .lane_bits     (lane_bits)
  );

  logic        link_running;
  logic        slot_we;
  logic [1:0]  slot_index;
  logic [63:0] slot_data;
  logic        status_we;
  logic [14:0] frame_status;
  logic        frame_commit;

  link_deframer u_deframer (
    .link_clk     (link_clk),
    .link_rst     (link_rst),
    .lane_bits    (lane_bits),
    .running      (link_running),
    .slot_we      (slot_we),
    .slot_index   (slot_index),
    .slot_data    (slot_data),
    .status_we    (status_we),
    .frame_status (frame_status),
    .frame_commit (frame_commit),
    .locked       (locked),
    .crc_error    (crc_error),
    .frame_count  (frame_count)
  );

  logic [FRAME_BITS-1:0] visible_count;
  logic [FRAME_BITS-1:0] new_index;
  logic [14:0]           new_status;
  logic [FRAME_BITS-1:0] read_index;
  logic [14:0]           read_status;
  logic [FRAME_BITS+1:0] read_address;
  logic [63:0]           read_data;

  link_fifo #(
    .FRAME_BITS (FRAME_BITS)
  ) u_fifo (
    .link_clk        (link_clk),
    .slot_we         (slot_we),
    .slot_index      (slot_index),
    .slot_data       (slot_data),
    .status_we       (status_we),
    .frame_status    (frame_status),
    .frame_commit    (frame_commit),
    .comp_clk        (comp_clk),
    .capture_falling (capture_falling),
    .visible_count   (visible_count),
    .new_index       (new_index),
    .new_status      (new_status),
    .read_index      (read_index),
    .read_status     (read_status),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  logic [1:0] measured_quarter;
  logic       measure_valid;

  link_phase_meter u_phase (
    .link_clk     (link_clk),
    .comp_clk     (comp_clk),
    .comp_clk_90  (comp_clk_90),
    .comp_rst     (comp_rst),
    .link_running (link_running),
    .quarter      (measured_quarter),
    .valid        (measure_valid)
  );

  logic fwd_present;
  logic fwd_stopped;

  link_clock_monitor u_monitor (
    .fwd_clk_pin (fwd_clk_pin),
    .comp_clk    (comp_clk),
    .comp_rst    (comp_rst),
    .fwd_present (fwd_present),
    .fwd_stopped (fwd_stopped)
  );

  link_reader #(
    .FRAME_BITS (FRAME_BITS)
  ) u_reader (
    .comp_clk         (comp_clk),
    .comp_rst         (comp_rst),
    .release_offset   (release_offset),
    .capture_edge_sel (capture_edge_sel),
    .measured_quarter (measured_quarter),
    .measure_valid    (measure_valid),
    .fwd_present      (fwd_present),
    .fwd_stopped      (fwd_stopped),
    .link_running     (link_running),
    .visible_count    (visible_count),
    .new_index        (new_index),
    .new_status       (new_status),
    .read_index       (read_index),
    .read_status      (read_status),
    .read_address     (read_address),
    .read_data        (read_data),
    .capture_falling  (capture_falling),
    .slot_strobe      (slot_strobe),
    .slot_first       (slot_first),
    .slot_live        (slot_live),
    .slot_resume      (slot_resume),
    .slot_seq         (slot_seq),
    .slot_a_i         (slot_a_i),
    .slot_a_q         (slot_a_q),
    .slot_b_i         (slot_b_i),
    .slot_b_q         (slot_b_q),
    .link_loss        (link_loss),
    .relink_req       (relink_req),
    .anchored         (anchored),
    .phase_quarter    (phase_quarter),
    .resume_seq       (resume_seq),
    .last_seq         (last_seq)
  );

endmodule
