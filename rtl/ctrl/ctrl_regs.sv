// Register file of the control port.
// Holds the shadow configuration, the link settings and the capture and
// monitor controls, and decodes every bus access of the QSPI slave. Values of
// the link and composite domains arrive as snapshots; an access that needs a
// domain in reset, or a commit or table write while a commit is busy, is
// refused and recorded in ERROR.
module ctrl_regs
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_write,
  input  logic        bus_read,
  input  logic        bus_read_launch,
  input  logic        bus_read_taken,
  input  logic [23:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic        bus_rvalid,

  // configuration towards the composite side
  output cfg_t        cfg_shadow,
  output logic        commit_req,
  input  logic        commit_busy,
  input  logic        active_bank,
  input  logic        active_bank1,

  // pulse tables
  output logic        tab_we,
  output logic        tab_class,
  output logic        tab_bank,
  output logic [6:0]  tab_addr,
  output logic signed [17:0] tab_data,

  // link
  output logic        link_enable,
  output logic        relink,
  output logic [1:0]  capture_edge_mode,
  output logic [3:0]  release_offset,

  // domain state, synchronized
  input  logic        link_in_reset,
  input  logic        comp_in_reset,
  input  logic        link_locked,
  input  logic        link_clk_present,
  input  logic        comp_clk_present,
  input  logic [15:0] crc_errors,
  input  logic        crc_event,
  input  comp_status_t comp_status,
  input  logic [15:0] combiner_clips,
  input  logic [15:0] output_clips,
  input  logic        loss_event,
  input  logic        saturation_event,

  // capture
  output logic [31:0] capture_ctrl,
  output logic        capture_arm,
  output logic        capture_stop,
  output logic [17:0] capture_threshold,
  input  logic        capture_running,
  input  logic        capture_done,
  output logic        capture_read,
  output logic [16:0] capture_addr,
  input  logic [31:0] capture_rdata,

  // monitors
  output logic [31:0] monitor_ctrl,
  output logic [31:0] gap_freq,
  output logic        monitor_read,
  output logic [8:0]  monitor_addr,
  input  logic [31:0] monitor_rdata,
  input  logic [31:0] gap_power,

  output logic        irq_n
);

  `include "cfg_defaults.svh"

  localparam logic [31:0] ID_VALUE      = 32'h4643_5231;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0300;
  localparam logic [31:0] REFUSED       = 32'h8000_0000;
  localparam int          READ_LATENCY  = 4;

  // kept across a control reset, cleared only at configuration
  cfg_t       shadow      = CFG_DEFAULT;
  logic       enable_kept = 1'b1;
  logic [7:0] link_cfg    = 8'h80;

  assign cfg_shadow        = shadow;
  assign link_enable       = enable_kept;
  assign capture_edge_mode = link_cfg[1:0];
  assign release_offset    = link_cfg[7:4];

  logic [7:0]  alarm;
  logic [7:0]  alarm_events;
  logic [7:0]  error;
  logic [15:0] irq_enable;
  logic        commit_pending;
  logic        commit_busy_seen;
  logic [2:0]  read_errors;
  logic [2:0]  launched_errors;

  logic busy;
  assign busy = commit_pending || commit_busy;

  // address decode
  function automatic logic capture_address(input logic [23:0] addr);
    return addr >= 24'h100000 && addr <= 24'h117FFF;
  endfunction

  logic in_table, in_table1, in_pass, in_pass_class, in_ccdf, in_capture;
  logic [1:0] pass_index, pass_class_index;
  logic [1:0] pass_field;

  assign in_table      = bus_addr >= 24'h000100 && bus_addr <= 24'h000164;
  assign in_table1     = bus_addr >= 24'h000180 && bus_addr <= 24'h0001E4;
  assign in_pass       = bus_addr >= 24'h000030 && bus_addr <= 24'h00003B;
  assign in_pass_class = bus_addr >= 24'h000040 && bus_addr <= 24'h00004B;
  assign in_ccdf       = bus_addr >= 24'h000400 && bus_addr <= 24'h0005FF;
  assign in_capture    = capture_address(bus_addr);
  assign pass_index       = 2'((bus_addr[7:0] - 8'h30) >> 2);
  assign pass_class_index = 2'((bus_addr[7:0] - 8'h40) >> 2);
  assign pass_field       = bus_addr[1:0];

  function automatic logic needs_comp(input logic [23:0] addr);
    return (addr >= 24'h000012 && addr <= 24'h000016) || addr == 24'h000018 ||
           addr == 24'h000022 || addr == 24'h000023 ||
           (addr >= 24'h000030 && addr <= 24'h00003B && addr[1:0] == 2'd3) ||
           (addr >= 24'h000040 && addr <= 24'h00004B && addr[1] == 1'b1) ||
           (addr >= 24'h000100 && addr <= 24'h000164) ||
           (addr >= 24'h000180 && addr <= 24'h0001E4) ||
           addr == 24'h000302 || addr == 24'h000303 || addr == 24'h000304 ||
           (addr >= 24'h000400 && addr <= 24'h0005FF);
  endfunction

  function automatic logic known(input logic [23:0] addr);
    return addr <= 24'h000005 || (addr >= 24'h000010 && addr <= 24'h000018) ||
           (addr >= 24'h000020 && addr <= 24'h000028) ||
           (addr >= 24'h000030 && addr <= 24'h00003B) ||
           (addr >= 24'h000040 && addr <= 24'h00004B) ||
           (addr >= 24'h000100 && addr <= 24'h000164) ||
           (addr >= 24'h000180 && addr <= 24'h0001E4) ||
           (addr >= 24'h000200 && addr <= 24'h000202) ||
           (addr >= 24'h000300 && addr <= 24'h000304) ||
           (addr >= 24'h000400 && addr <= 24'h0005FF) ||
           capture_address(addr);
  endfunction

  logic refuse_domain;
  // An arm or stop written while the composite side is in reset would be lost
  // there and leave CAPTURE_STATUS running, so the write is refused instead.
  assign refuse_domain = (needs_comp(bus_addr) && comp_in_reset) ||
                         (bus_write && bus_addr == 24'h000200 && comp_in_reset) ||
                         (bus_addr == 24'h000017 && link_in_reset);

  // kept registers
  always_ff @(posedge clk) begin
    if (!rst && bus_write && known(bus_addr) && !refuse_domain) begin
      case (bus_addr)
        24'h000010: enable_kept <= bus_wdata[0];
        24'h000011: link_cfg <= bus_wdata[7:0];
        24'h000020: shadow.freq_a <= bus_wdata;
        24'h000021: shadow.freq_b <= bus_wdata;
        24'h000024: shadow.offset_a[0] <= bus_wdata;
        24'h000025: shadow.offset_a[1] <= bus_wdata;
        24'h000026: shadow.offset_b[0] <= bus_wdata;
        24'h000027: shadow.offset_b[1] <= bus_wdata;
        24'h000028: shadow.gain <= bus_wdata[1:0] > 2'd2 ? 2'd2 : bus_wdata[1:0];
        default: begin
          if (in_pass_class) begin
            case (pass_field)
              2'd0: shadow.pass[pass_class_index].share1    <= bus_wdata[16:0];
              2'd1: shadow.pass[pass_class_index].weight_a1 <= bus_wdata[16:0];
              default: ;
            endcase
          end
          if (in_pass && pass_index < 2'd3) begin
            case (pass_field)
              2'd0: begin
                shadow.pass[pass_index].enable  <= bus_wdata[0];
                shadow.pass[pass_index].preempt <= bus_wdata[1];
                shadow.pass[pass_index].window  <= bus_wdata[7:4];
              end
              2'd1: shadow.pass[pass_index].threshold <= bus_wdata[17:0];
              2'd2: shadow.pass[pass_index].weight_a  <= bus_wdata[16:0];
              default: ;
            endcase
          end
        end
      endcase
      if (bus_addr == 24'h000022 && bus_wdata[0] && !busy) begin
        shadow.table_bank  <= bus_wdata[1] ? !active_bank : active_bank;
        shadow.table_bank1 <= bus_wdata[2] ? !active_bank1 : active_bank1;
      end
    end
  end

  // events, commit and table writes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      alarm            <= '0;
      error            <= '0;
      read_errors      <= '0;
      launched_errors  <= '0;
      irq_enable       <= '0;
      commit_req       <= 1'b0;
      commit_pending   <= 1'b0;
      commit_busy_seen <= 1'b0;
      relink           <= 1'b0;
      tab_we           <= 1'b0;
      tab_class        <= 1'b0;
      tab_bank         <= 1'b0;
      tab_addr         <= '0;
      tab_data         <= '0;
      capture_ctrl     <= '0;
      capture_arm      <= 1'b0;
      capture_stop     <= 1'b0;
      capture_threshold <= '0;
      monitor_ctrl     <= '0;
      gap_freq         <= '0;
    end else begin
      relink       <= 1'b0;
      tab_we       <= 1'b0;
      capture_arm  <= 1'b0;
      capture_stop <= 1'b0;
      monitor_ctrl[1] <= 1'b0;

      // a pending commit ends once the composite side has shown busy and dropped it
      if (commit_busy) commit_busy_seen <= 1'b1;
      if (commit_pending && commit_busy_seen && !commit_busy) begin
        commit_pending   <= 1'b0;
        commit_busy_seen <= 1'b0;
      end

      alarm <= alarm | alarm_events;

      if (bus_write) begin
        if (!known(bus_addr)) begin
          error[4] <= 1'b1;
        end else if (refuse_domain) begin
          error[3] <= 1'b1;
        end else begin
          case (bus_addr)
            // an event in the same cycle as the clearing write stays set
            24'h000003: alarm <= (alarm & ~bus_wdata[7:0]) | alarm_events;
            24'h000004: error <= error & ~bus_wdata[7:0];
            24'h000005: irq_enable <= bus_wdata[15:0];
            24'h000010: relink <= bus_wdata[1];
            24'h000022: begin
              if (bus_wdata[0]) begin
                if (busy) begin
                  error[0] <= 1'b1;
                end else begin
                  commit_req       <= !commit_req;
                  commit_pending   <= 1'b1;
                  commit_busy_seen <= 1'b0;
                end
              end
            end
            24'h000200: begin
              capture_ctrl <= {bus_wdata[31:2], 2'b00};
              capture_arm  <= bus_wdata[0];
              capture_stop <= bus_wdata[1];
            end
            24'h000202: capture_threshold <= bus_wdata[17:0];
            24'h000300: monitor_ctrl <= bus_wdata;
            24'h000301: gap_freq <= bus_wdata;
            default: begin
              // each window writes its own class's bank that is not in use
              if (in_table || in_table1) begin
                if (busy) begin
                  error[1] <= 1'b1;
                end else begin
                  tab_we    <= 1'b1;
                  tab_class <= in_table1;
                  tab_bank  <= in_table1 ? !active_bank1 : !active_bank;
                  tab_addr  <= bus_addr[6:0];
                  tab_data  <= bus_wdata[17:0];
                end
              end
            end
          endcase
        end
      end

      // A read is fetched a word ahead, so its errors count only once the
      // host clocks that word out, never for a read-ahead the host skips.
      if (bus_read_launch) launched_errors <= read_errors;
      if (bus_read_taken) error[4:2] <= error[4:2] | launched_errors;
      if (bus_read) begin
        read_errors <= '0;
        if (!known(bus_addr)) read_errors[2] <= 1'b1;
        else if (refuse_domain) read_errors[1] <= 1'b1;
        else if (in_capture && capture_running) read_errors[0] <= 1'b1;
      end
    end
  end

  // read path, fixed latency
  logic [READ_LATENCY-1:0] read_pipe;
  logic [23:0]             read_addr;
  logic                    read_refused;

  assign capture_read = bus_read && in_capture && !capture_running;
  assign capture_addr = bus_addr[16:0];
  assign monitor_read = bus_read && in_ccdf && !comp_in_reset;
  assign monitor_addr = bus_addr[8:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pipe    <= '0;
      read_addr    <= '0;
      read_refused <= 1'b0;
      bus_rdata    <= '0;
      bus_rvalid   <= 1'b0;
    end else begin
      read_pipe  <= {read_pipe[READ_LATENCY-2:0], bus_read};
      bus_rvalid <= 1'b0;
      if (bus_read) begin
        read_addr    <= bus_addr;
        read_refused <= refuse_domain || (in_capture && capture_running);
      end
      if (read_pipe[READ_LATENCY-2]) begin
        bus_rvalid <= 1'b1;
        bus_rdata  <= read_refused ? REFUSED : read_value(read_addr);
      end
    end
  end

  function automatic logic [31:0] read_value(input logic [23:0] addr);
    logic [31:0] value;
    logic [1:0]  p, c;
    value = '0;
    p = 2'((addr[7:0] - 8'h30) >> 2);
    c = 2'((addr[7:0] - 8'h40) >> 2);
    case (addr)
      24'h000000: value = ID_VALUE;
      24'h000001: value = VERSION_VALUE;
      // The lock flag and the composite snapshot stop with their clocks, so
      // a domain in reset reads as unlocked, unanchored and muted.
      24'h000002: value = {22'd0, comp_in_reset, link_in_reset, comp_clk_present, link_clk_present,
                           capture_done, capture_running, busy, comp_status.muted || comp_in_reset,
                           comp_status.anchored && !comp_in_reset, link_locked && !link_in_reset};
      24'h000003: value = {24'd0, alarm};
      24'h000004: value = {24'd0, error};
      24'h000005: value = {16'd0, irq_enable};
      24'h000010: value = {31'd0, enable_kept};
      24'h000011: value = {24'd0, link_cfg};
      24'h000012: value = {29'd0, comp_status.edge_in_use, comp_status.phase_quarter};
      24'h000013: value = {20'd0, comp_status.resume_seq};
      24'h000014: value = {20'd0, comp_status.last_seq};
      24'h000015: value = {16'd0, comp_status.mute_index};
      24'h000016: value = {16'd0, comp_status.commit_index};
      24'h000017: value = {16'd0, crc_errors};
      24'h000018: value = {16'd0, comp_status.loss_count};
      24'h000020: value = shadow.freq_a;
      24'h000021: value = shadow.freq_b;
      24'h000023: value = {29'd0, active_bank1, busy, active_bank};
      24'h000024: value = shadow.offset_a[0];
      24'h000025: value = shadow.offset_a[1];
      24'h000026: value = shadow.offset_b[0];
      24'h000027: value = shadow.offset_b[1];
      24'h000028: value = {30'd0, shadow.gain};
      24'h000200: value = capture_ctrl;
      24'h000201: value = {30'd0, capture_done, capture_running};
      24'h000202: value = {14'd0, capture_threshold};
      24'h000300: value = monitor_ctrl;
      24'h000301: value = gap_freq;
      24'h000302: value = gap_power;
      24'h000303: value = {16'd0, combiner_clips};
      24'h000304: value = {16'd0, output_clips};
      default: begin
        if (addr >= 24'h000030 && addr <= 24'h00003B) begin
          case (addr[1:0])
            2'd0: value = {24'd0, shadow.pass[p].window, 2'd0, shadow.pass[p].preempt, shadow.pass[p].enable};
            2'd1: value = {14'd0, shadow.pass[p].threshold};
            2'd2: value = {15'd0, shadow.pass[p].weight_a};
            default: value = {comp_status.preemptions[p], comp_status.drops[p]};
          endcase
        end else if (addr >= 24'h000040 && addr <= 24'h00004B) begin
          case (addr[1:0])
            2'd0: value = {15'd0, shadow.pass[c].share1};
            2'd1: value = {15'd0, shadow.pass[c].weight_a1};
            2'd2: value = comp_status.pulses[c][0];
            default: value = comp_status.pulses[c][1];
          endcase
        end else if (addr >= 24'h000400 && addr <= 24'h0005FF) begin
          value = monitor_rdata;
        end else if (capture_address(addr)) begin
          value = capture_rdata;
        end
      end
    endcase
    return value;
  endfunction

  assign alarm_events = {3'd0, saturation_event, crc_event, loss_event, !comp_clk_present, !link_clk_present};

  // interrupt, registered so that the pin never carries a decode glitch
  always_ff @(posedge clk or posedge rst) begin
    if (rst) irq_n <= 1'b1;
    else     irq_n <= !(|({error, alarm} & irq_enable));
  end

endmodule
