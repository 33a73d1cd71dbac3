`timescale 1ps/1ps
// Behavioural model of the ECP5 EHXPLLL, simulation only.
//
// The model measures the input period, locks after a run of steady input
// edges and then places every output on a VCO grid whose feedback output is
// aligned to the input edge. Every output divider outside the feedback loop
// starts in a random VCO cycle at each lock, seeded by +ecp5_seed. When the
// input stops, LOCK drops and the VCO coasts at its last frequency for
// +ecp5_pll_coast_ns before the outputs stop, as the silicon does.

module EHXPLLL #(
  parameter integer CLKI_DIV        = 1,
  parameter integer CLKFB_DIV       = 1,
  parameter integer CLKOP_DIV       = 8,
  parameter integer CLKOS_DIV       = 8,
  parameter integer CLKOS2_DIV      = 8,
  parameter integer CLKOS3_DIV      = 8,
  parameter CLKOP_ENABLE    = "ENABLED",
  parameter CLKOS_ENABLE    = "DISABLED",
  parameter CLKOS2_ENABLE   = "DISABLED",
  parameter CLKOS3_ENABLE   = "DISABLED",
  parameter integer CLKOP_CPHASE    = 0,
  parameter integer CLKOS_CPHASE    = 0,
  parameter integer CLKOS2_CPHASE   = 0,
  parameter integer CLKOS3_CPHASE   = 0,
  parameter integer CLKOP_FPHASE    = 0,
  parameter integer CLKOS_FPHASE    = 0,
  parameter integer CLKOS2_FPHASE   = 0,
  parameter integer CLKOS3_FPHASE   = 0,
  parameter FEEDBK_PATH     = "CLKOP",
  parameter CLKOP_TRIM_POL  = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL  = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE   = 0,
  parameter integer PLL_LOCK_DELAY  = 200,
  parameter STDBY_ENABLE    = "DISABLED",
  parameter REFIN_RESET     = "DISABLED",
  parameter SYNC_ENABLE     = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE   = "DISABLED",
  parameter PLLRST_ENA      = "DISABLED",
  parameter INTFB_WAKE      = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // feedback output index: 0 CLKOP, 1 CLKOS, 2 CLKOS2, 3 CLKOS3
  localparam integer FB_INDEX =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;

  localparam integer FB_DIV = (FB_INDEX == 1) ? CLKOS_DIV :
                              (FB_INDEX == 2) ? CLKOS2_DIV :
                              (FB_INDEX == 3) ? CLKOS3_DIV : CLKOP_DIV;

  // settings of the model
  integer seed;
  integer lock_edges;
  real    coast_ps;

  // input measurement
  real    last_edge;
  real    period;
  integer steady_edges;
  integer ref_count;
  reg     acquired;

  // VCO grid: VCO cycle number grid_count falls at time grid_time
  real    vco_period;
  real    grid_time;
  real    grid_count;
  reg     running;
  real    run_until;

  // per-output divider start cycle and phase, in VCO cycles
  integer start_cycle [0:3];
  real    fine_offset [0:3];

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FB_INDEX == 1) ? CLKOS : (FB_INDEX == 2) ? CLKOS2 :
                    (FB_INDEX == 3) ? CLKOS3 : CLKOP;

  function integer divider(input integer index);
    divider = (index == 0) ? CLKOP_DIV : (index == 1) ? CLKOS_DIV :
              (index == 2) ? CLKOS2_DIV : CLKOS3_DIV;
  endfunction

  function integer enabled(input integer index);
    enabled = (index == 0) ? {31'd0, CLKOP_ENABLE == "ENABLED"} :
              (index == 1) ? {31'd0, CLKOS_ENABLE == "ENABLED"} :
              (index == 2) ? {31'd0, CLKOS2_ENABLE == "ENABLED"} :
                             {31'd0, CLKOS3_ENABLE == "ENABLED"};
  endfunction

  // CPHASE = DIV - 1 with FPHASE = 0 is the zero-phase setting
  function real phase_cycles(input integer index);
    integer cphase, fphase;
    begin
      cphase = (index == 0) ? CLKOP_CPHASE : (index == 1) ? CLKOS_CPHASE :
               (index == 2) ? CLKOS2_CPHASE : CLKOS3_CPHASE;
      fphase = (index == 0) ? CLKOP_FPHASE : (index == 1) ? CLKOS_FPHASE :
               (index == 2) ? CLKOS2_FPHASE : CLKOS3_FPHASE;
      phase_cycles = (cphase - (divider(index) - 1)) + fphase / 8.0;
    end
  endfunction

  // instance path folded into the seed, so two PLLs draw differently
  function integer path_hash(input string path);
    integer i;
    begin
      path_hash = 0;
      for (i = 0; i < path.len(); i = i + 1)
        path_hash = path_hash * 31 + path[i];
    end
  endfunction

  task draw_phases;
    integer index, draw;
    begin
      for (index = 0; index < 4; index = index + 1) begin
        draw = $random(seed);
        if (index == FB_INDEX)
          start_cycle[index] = 0;
        else
          start_cycle[index] = ((draw % divider(index)) + divider(index)) % divider(index);
        fine_offset[index] = phase_cycles(index);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("ecp5_seed=%d", seed))
      seed = 1;
    seed = seed ^ path_hash($sformatf("%m"));
    if (!$value$plusargs("ecp5_pll_lock_edges=%d", lock_edges))
      lock_edges = 32;
    if (!$value$plusargs("ecp5_pll_coast_ns=%f", coast_ps))
      coast_ps = 5000.0;
    coast_ps = coast_ps * 1000.0;
    last_edge    = -1.0;
    period       = 0.0;
    steady_edges = 0;
    ref_count    = 0;
    acquired     = 1'b0;
    running      = 1'b0;
    run_until    = 0.0;
    vco_period   = 1.0;
    grid_time    = 0.0;
    grid_count   = 0.0;
    LOCK   = 1'b0;
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    draw_phases;
    if (CLKI_DIV < 1 || CLKFB_DIV < 1 || FB_DIV < 1)
      $fatal(1, "%m: divider out of range");
  end

  // input edge: measure, lock and re-anchor the grid
  always @(posedge CLKI) begin : input_edge
    real now, measured;
    now = $realtime;
    if (RST && PLLRST_ENA == "ENABLED") begin
      last_edge = now;
    end else begin
      if (last_edge >= 0.0) begin
        measured = now - last_edge;
        if (period > 0.0 && measured > 0.995 * period && measured < 1.005 * period)
          steady_edges = steady_edges + 1;
        else
          steady_edges = 0;
        period = measured;
      end
      last_edge = now;

      if (!acquired && steady_edges >= lock_edges) begin
        acquired   = 1'b1;
        ref_count  = 0;
        draw_phases;
        grid_count = 0.0;
      end else if (acquired && steady_edges == 0) begin
        acquired = 1'b0;
      end

      if (acquired) begin
        if (ref_count % CLKI_DIV == 0) begin
          vco_period = period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
          grid_count = grid_count + ((ref_count == 0) ? 0.0 : 1.0 * CLKFB_DIV * FB_DIV);
          grid_time  = now - phase_cycles(FB_INDEX) * vco_period;
          running    = 1'b1;
          run_until  = now + coast_ps;
        end
        ref_count = ref_count + 1;
      end
      LOCK = acquired;
    end
  end

  // missing input edges: drop lock, let the VCO coast, then stop
  always begin : watchdog
    if (period > 0.0)
      #(period / 2.0);
    else
      #(1000);
    if (acquired && $realtime - last_edge > 2.5 * period) begin
      acquired     = 1'b0;
      steady_edges = 0;
      LOCK         = 1'b0;
    end
    if (running && $realtime > run_until)
      running = 1'b0;
  end

  // RST acts only when PLLRST_ENA is set, as in the silicon
  always @(RST) begin
    if (RST && PLLRST_ENA == "ENABLED") begin
      acquired     = 1'b0;
      running      = 1'b0;
      steady_edges = 0;
      LOCK         = 1'b0;
    end
  end

  // next half-period edge of one output after the present time
  task next_edge(input integer index, output real when, output reg level);
    real half, position, count;
    begin
      half     = divider(index) / 2.0;
      position = ($realtime - grid_time) / vco_period + grid_count
                 - start_cycle[index] - fine_offset[index];
      count    = $floor(position / half) + 1.0;
      when     = grid_time + ((count * half) + start_cycle[index] + fine_offset[index]
                 - grid_count) * vco_period;
      if (when < $realtime + 0.5) begin
        count = count + 1.0;
        when  = when + half * vco_period;
      end
      level = ($rtoi(count) % 2 == 0);
    end
  endtask

  initial begin : drive_clkop
    real when; reg level;
    forever begin
      if (!running || !enabled(0)) begin
        CLKOP = 1'b0;
        @(running);
      end else begin
        next_edge(0, when, level);
        #(when - $realtime);
        CLKOP = running ? level : 1'b0;
      end
    end
  end

  initial begin : drive_clkos
    real when; reg level;
    forever begin
      if (!running || !enabled(1)) begin
        CLKOS = 1'b0;
        @(running);
      end else begin
        next_edge(1, when, level);
        #(when - $realtime);
        CLKOS = running ? level : 1'b0;
      end
    end
  end

  initial begin : drive_clkos2
    real when; reg level;
    forever begin
      if (!running || !enabled(2)) begin
        CLKOS2 = 1'b0;
        @(running);
      end else begin
        next_edge(2, when, level);
        #(when - $realtime);
        CLKOS2 = running ? level : 1'b0;
      end
    end
  end

  initial begin : drive_clkos3
    real when; reg level;
    forever begin
      if (!running || !enabled(3)) begin
        CLKOS3 = 1'b0;
        @(running);
      end else begin
        next_edge(3, when, level);
        #(when - $realtime);
        CLKOS3 = running ? level : 1'b0;
      end
    end
  end

endmodule

