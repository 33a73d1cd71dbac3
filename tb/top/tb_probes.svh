// Hierarchical paths into fawn_cfr that the top-level testbench reads or forces
`define PROBE_COMP_CLK      dut.comp_clk
`define PROBE_LINK_CLK      dut.link_clk
`define PROBE_LINK_RST      dut.link_rst
`define PROBE_COMP_RST      dut.comp_rst
`define PROBE_CTRL_RST      dut.ctrl_rst

// Forcing the hold request of a domain's clock start-up resets that domain alone through its own
// reset synchronizer, so the release stays synchronous. The request is a flop written every
// control clock cycle, so it takes its own value again one cycle after the release (a forced
// port net would keep the forced value in Verilator 5.046 until its driver changed).
`define PROBE_LINK_RST_REQ  dut.link_clocks.start.hold_rst
`define PROBE_COMP_RST_REQ  dut.comp_clocks.start.hold_rst

`define PROBE_ANCHORED      dut.link_anchored
`define PROBE_RESUME_SEQ    dut.link_resume_seq
`define PROBE_LINK_LOSS     dut.link_loss
`define PROBE_LAST_SEQ      dut.link_last_seq
`define PROBE_MUTE_INDEX    dut.mute_index
`define PROBE_COMMIT_MARK   dut.pass_mark[0].commit
`define PROBE_COMMIT_INDEX  dut.commit_index
`define PROBE_PHASE_QUARTER    dut.link_phase_quarter
`define PROBE_CAPTURE_FALLING  dut.link_capture_falling
