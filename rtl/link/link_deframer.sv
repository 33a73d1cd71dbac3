// Link deframer. We hunt for the sync word on lane 4 at all four bit offsets
// of each 4-bit group, then cut all five lanes at that one offset into 16-bit
// slot words. A frame is checked (sync word and CRC-32/BZIP2 over sync, header
// and payload) three cycles into the next frame, three good frames in a row give
// lock and four bad frames in a row drop it. From the third good frame on,
// every frame is committed to the FIFO with its status, bad ones marked invalid.

module link_deframer (
  input  logic            link_clk,
  input  logic            link_rst,
  input  logic [4:0][3:0] lane_bits,

  output logic            slot_we,
  output logic [1:0]      slot_index,
  output logic [63:0]     slot_data,
  output logic            status_we,
  output logic [14:0]     frame_status,
  output logic            frame_commit,

  output logic            running,
  output logic            locked,
  output logic            crc_error,
  output logic [31:0]     frame_count
);

  localparam logic [15:0] SYNC_WORD = 16'hF98A;
  localparam logic [31:0] CRC_POLY  = 32'h04C1_1DB7;

  typedef enum logic [1:0] {HUNT, CHECK, LOCK} state_t;

  // Row i of the CRC-32 update matrix for 32 data bits. Column j is the
  // register after shifting a single one in bit j through 32 steps.
  function automatic logic [31:0] crc_row(logic [4:0] i);
    logic [31:0] row;
    logic [31:0] value;
    row = '0;
    for (int j = 0; j < 32; j++) begin
      value = 32'h1 << j;
      for (int step = 0; step < 32; step++) begin
        value = {value[30:0], 1'b0} ^ (value[31] ? CRC_POLY : 32'h0);
      end
      row[j] = value[i];
    end
    return row;
  endfunction

  // bit history per lane, newest bit in bit 0
  logic [4:0][18:0] history;
  logic [4:0][18:0] history_d;
  logic [4:0][18:0] history_dd;
  logic [3:0]       sync_hit;
  logic             hit;
  logic [1:0]       hit_offset;
  logic [1:0]       capture_offset;
  logic [4:0][15:0] words;

  for (genvar lane = 0; lane < 5; lane++) begin : g_history
    always_ff @(posedge link_clk) begin
      history[lane] <= {history[lane][14:0], lane_bits[lane]};
    end

    assign words[lane] = history_dd[lane][{3'd0, capture_offset} +: 16];
  end

  always_ff @(posedge link_clk) begin
    history_d  <= history;
    history_dd <= history_d;
  end

  // sync search at all four offsets, lowest offset first
  always_ff @(posedge link_clk) begin
    hit        <= 1'b0;
    hit_offset <= 2'd0;
    for (int b = 3; b >= 0; b--) begin
      sync_hit[b] <= history[4][b +: 16] == SYNC_WORD;
      if (history[4][b +: 16] == SYNC_WORD) begin
        hit        <= 1'b1;
        hit_offset <= 2'(b);
      end
    end
  end

  state_t     state;
  logic [1:0] offset;
  logic [3:0] phase;
  logic [1:0] good_count;
  logic [1:0] bad_count;
  logic       verdict;
  logic       good;
  logic       lose;
  logic       rehit;
  logic [1:0] rehit_offset;
  logic       start;
  logic [1:0] start_offset;
  logic       commit;

  // slot capture, decided one cycle ahead of the word select
  logic             capture;
  logic [1:0]       capture_slot;
  logic             sync_ok;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      capture <= 1'b0;
    end else begin
      capture <= (state == HUNT) ? hit : (phase[1:0] == 2'd3);
    end
  end

  always_ff @(posedge link_clk) begin
    capture_offset <= start ? start_offset : offset;
    capture_slot   <= (state == HUNT) ? 2'd0 : phase[3:2];
    if (start) begin
      sync_ok <= 1'b1;
    end else if (state != HUNT && phase == 4'd3) begin
      sync_ok <= sync_hit[offset];
    end
  end

  // one-frame store of the five lane words per slot
  logic [3:0][4:0][15:0] frame_store;

  always_ff @(posedge link_clk) begin
    if (capture) begin
      frame_store[capture_slot] <= words;
    end
  end

  // Payload write, one slot per capture. Two registers keep the next frame's
  // slot 0 write clear of the pointer step of the frame before.
  logic        write_valid;
  logic [1:0]  write_slot;
  logic [63:0] write_words;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      write_valid <= 1'b0;
      slot_we     <= 1'b0;
    end else begin
      write_valid <= capture;
      slot_we     <= write_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    write_slot  <= capture_slot;
    write_words <= {words[0], words[1], words[2], words[3]};
    slot_index  <= write_slot;
    slot_data   <= write_words;
  end

  // CRC over sync, header, then lanes 0..3 of slots 0..3, 32 bits per cycle.
  // The expected sync word stands in for the received one, which only matters
  // for a frame that already failed its sync check. Slot s is in the frame
  // store from phase 4s + 5.
  logic [31:0] crc;
  logic [31:0] crc_data;
  logic [31:0] crc_state;

  always_ff @(posedge link_clk) begin
    case (phase)
      4'd8:    crc_data <= {SYNC_WORD, words[4]};
      4'd9:    crc_data <= {frame_store[0][0], frame_store[0][1]};
      4'd10:   crc_data <= {frame_store[0][2], frame_store[0][3]};
      4'd11:   crc_data <= {frame_store[1][0], frame_store[1][1]};
      4'd12:   crc_data <= {frame_store[1][2], frame_store[1][3]};
      4'd13:   crc_data <= {frame_store[2][0], frame_store[2][1]};
      4'd14:   crc_data <= {frame_store[2][2], frame_store[2][3]};
      4'd0:    crc_data <= {words[0], words[1]};
      default: crc_data <= {frame_store[3][2], frame_store[3][3]};
    endcase
  end

  logic crc_first;
  logic crc_step;

  always_ff @(posedge link_clk) begin
    crc_first <= phase == 4'd8;
    crc_step  <= (phase >= 4'd8 && phase != 4'd15) || phase == 4'd0 || phase == 4'd1;
  end

  assign crc_state = (crc_first ? 32'hFFFF_FFFF : crc) ^ crc_data;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [31:0] MASK = crc_row(5'(i));

    always_ff @(posedge link_clk) begin
      if (crc_step) crc[i] <= ^(MASK & crc_state);
    end
  end

  // verdict three cycles into the next frame
  assign verdict = (state != HUNT) && (phase == 4'd3);
  assign good    = sync_ok && ((crc ^ 32'hFFFF_FFFF) == {frame_store[2][4], frame_store[3][4]});

  // When a check sends us back to the hunt, the bits after the failed frame
  // have partly gone by. A sync word that starts at or after its end and
  // ends in this cycle is taken at once (offsets up to the old one).
  always_comb begin
    rehit        = 1'b0;
    rehit_offset = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (sync_hit[b] && 2'(b) <= offset) begin
        rehit        = 1'b1;
        rehit_offset = 2'(b);
      end
    end
  end

  assign lose         = verdict && !good && (state == CHECK || bad_count == 2'd3);
  assign start        = (state == HUNT) ? hit : (lose && rehit);
  assign start_offset = (state == HUNT) ? hit_offset : rehit_offset;

  // The frame that completes the lock is written, the bad frame that drops
  // it is not.
  assign commit = verdict && ((state == CHECK && good && good_count == 2'd2)
                              || (state == LOCK && !lose));

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      state        <= HUNT;
      offset       <= 2'd0;
      phase        <= 4'd0;
      good_count   <= 2'd0;
      bad_count    <= 2'd0;
      status_we    <= 1'b0;
      frame_commit <= 1'b0;
      crc_error    <= 1'b0;
      frame_count  <= '0;
      running      <= 1'b0;
    end else begin
      running      <= 1'b1;
      status_we    <= commit;
      frame_commit <= status_we;
      crc_error    <= verdict && state == LOCK && !good;
      phase        <= phase + 4'd1;
      if (status_we && frame_status[14]) frame_count <= frame_count + 32'd1;

      if (start) begin
        state      <= CHECK;
        offset     <= start_offset;
        phase      <= 4'd4;
        good_count <= 2'd0;
      end else if (lose) begin
        state <= HUNT;
      end else if (verdict && state == CHECK) begin
        if (good_count == 2'd2) begin
          state     <= LOCK;
          bad_count <= 2'd0;
        end else begin
          good_count <= good_count + 2'd1;
        end
      end else if (verdict && state == LOCK) begin
        bad_count <= good ? 2'd0 : bad_count + 2'd1;
      end
    end
  end

  // Status of the frame being committed (valid, A_ON, B_ON, sequence number).
  // It is stored one cycle before the pointer step, so a link reset that
  // lands on the store also cancels the step.
  always_ff @(posedge link_clk) begin
    if (verdict) begin
      frame_status <= {good, frame_store[1][4][15:14], frame_store[1][4][11:0]};
    end
  end

  assign locked = (state == LOCK);

endmodule
