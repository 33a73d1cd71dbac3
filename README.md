# fawn-cfr

fawn-cfr is the crest-factor reduction image of a dual-band radio unit, written
in SystemVerilog for an LFE5U-85F-8 in CABGA756. It receives two 20 MHz bands
at 30.72 Msps over a five-lane source-synchronous LVDS link, places them on a
122.88 Msps composite, cancels peaks above a threshold in three passes with
band-limited pulses from nine dual-band generators, and drives a DAC over
eight LVDS pairs plus clock and frame. A control processor reaches the
registers, pulse tables and capture buffer over quad SPI.

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review of the architecture and its tests in
`doc/design_review.rst`. The units have their own documents in `doc/`, and
`runs/` keeps a record of every run that decided something.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one module per file |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints/` | pin, bank and clock constraints (LPF), fixed sites of the phase-check flops (nextpnr pre-place script), list of clock crossings |
| `model/` | bit-exact Python model (`fawnmodel`), filter and pulse design scripts and their generated tables |
| `tb/` | top-level and unit testbenches |
| `formal/` | SymbiYosys proofs |
| `tests/` | model tests, tests of the flow checks (`tests/tools/`), test cases written by the project (`tests/cases/`) |
| `tools/` | flow checks: crossings, hold, tile settings of a routed configuration, pins and pin plan, register coverage, seed summary, planted faults, CI driver |
| `runs/` | records of runs that decided something |

## Build and test

The tools are Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog 13, SymbiYosys with Yices, and Python 3 with NumPy and pytest.
`.ci/run` installs what is missing.

The test command is

    make ci

It lints the RTL, checks the generated files and the pin plan, runs the model
tests, the tests of the flow checks, the register coverage check, the allocator
proof, the unit and
top-level testbenches (short cases) and the four-state run, synthesizes the
whole design, checks the pins, packs the netlist onto the device with
nextpnr's pack step (`make device-pack`: cells, pins and clocks, without
placement or routing) and runs the planted faults. It closes with a line
`ci: N passed, N failed`.

Full-size runs are one target, run outside CI from a clean checkout:

    make release

which adds the full testbench suite (every unit at the top level and a 10 ms
run at the stated rates), line coverage, the netlist smoke test of a reset
case, the model over twenty seeds at both band plans, place and route on four
seeds side by side (`make pnr`: every clock, hold, every listed crossing and
every tile's settings on each seed, any `ERROR` line of nextpnr fails the seed,
Router1, no option that lets timing fail) and the bitstream pack of the
committed seed 1. The four seeds take one to two hours.

## Status

Release 1.0 is commit `23e3a06`. `make release` ran on it from a clean checkout with an empty build folder and
passed every stage (run record *Release 1.0*), and the bitstream is that of seed 1. Later commits change
documents, tests and CI only. Every figure below comes from that run unless the row names another. The model
figures are the worst of twenty seeds of 2,457,600 composite samples each at band centres -30/+30 MHz and
-20/+20 MHz.

| Target | Figure | State |
|---|---|---|
| PAPR at 0.01% CCDF on the output samples, at most 7.0 dB | 6.97 dB (-30/+30 MHz), 6.99 dB (-20/+20 MHz) | met |
| PAPR of a four-times interpolated copy (reported beside it) | 8.74 dB, 7.95 dB | listed limitation |
| Per-band EVM from CFR, at most 3.5% | 3.91% (-30/+30 MHz), 4.40% (-20/+20 MHz); 3.82% and 4.24% over seeds 1 to 5 | **missed** after four attempts |
| Gap power at most 0.5 dB over the uncorrected composite | at the pass 3 output +0.066 dB and +0.123 dB, at the DAC words -0.056 dB and -0.063 dB, no saturated DAC word on any of the 40 runs (preemption in pass 3) | met |
| Uncorrected gap floor at least 70 dB below the in-band density | -81.2 dB, -79.3 dB | met |
| Pin-to-pin latency at most 5 us, the same after every reset and relink | 4.777 to 4.788 us (586.98 to 588.31 cycles) over 16 link phases, one value per phase over resets and relinks | met |
| DAC zero within 1 us of link-clock loss, resume without host action | 0.33 us; resumes at the next link-up | met |
| RTL bit-exact with the model | every DAC word of the 78 cases of the full suite, 78 of 78 pass | met |
| Every unit checked at the top level through the pins | capture (three taps, every trigger, full 16K depth), CCDF bins, gap power, clip counters, drop and preemption counters, table loader, clock-loss monitor, 43 of 43 registers | met |
| Stated rates in a full-length run | 10.02 ms at 491.52 Mb/s per lane with 0.5 ppm drift, 122.88 Msps, DAC pairs at 491.52 Mb/s, 1,232,000 DAC words bit-exact (`rate_10ms`) | met |
| Isolated peak brought to T within 12 LSB by every generator of every pass | assertion silent in traffic, fires one sample or one NCO step off, exempts a peak whose generator was preempted | met |
| Restructured allocator makes the decisions of the sequential rule, preemption included | proved by k-induction (two tasks), a bounded task and a cover task | met |
| Every clock met in nextpnr, hold too, on the committed seed and one other | committed seed 1: comp_clk 133.74 MHz, hold +308 ps; seeds 2, 3 and 4: comp_clk 124.29, 124.01 and 123.23 MHz, hold +281, +133 and +50 ps | met on all four seeds |
| Every seed routes within an hour | Router1 1,493 s and 2,259 s on seeds 1 and 4, 6,093 s and 6,411 s on seeds 2 and 3 | **missed** on 2 of 4 seeds after three attempts |
| Every clock crossing listed, synchronized and bounded on every seed | 1,546 crossings in `constraints/crossings.tsv`, all inside their bounds on every routed seed, clocks used as data bounded from the routed SDF, the phase resample on fixed sites | met |
| Every routed tile consistent | no `ERROR` in nextpnr's log and no tile setting given two values (`tools/tile_config.py`) on every routed seed | met |
| Every port has its pin, I/O standard and timing budget | 28 ports, `tools/check_lpf.py` and the generated pin and bank plan (`doc/pin_plan.rst`) | met |
| Line coverage of the RTL at least 90% | 96.8% (1,782 of 1,840 lines) over the full suite | met |
| Smoke test on the synthesized netlist | `reset_comp` bit-exact on the netlist (16,000 DAC words), planted word caught | met |
| No unknown control output after reset (four-state run) | none in an Icarus run, planted faults caught | met |
| CI within about 20 minutes | 17.8 minutes for 14 stages on commit `53b9451` (`.ci/run` from a clean clone with an empty HOME) | met |
| Field upgrade latency reserve | 20-cycle pad held inside the latency | held |
| Bitstream packs | `ecppack --compress` of seed 1's routed configuration, 1.32 MB | met |

Resources (release run, seed 1): 41,779 of 83,640 LUT4, 34,116 flip-flops, 134 of 208 EBRs and 124 of 156
multipliers, against the specification's estimate of 44,100 LUT4, 132 EBRs and 112 to 118 multipliers.

## Known issues

- **Per-band EVM misses 3.5%** (3.82% and 4.24% over seeds 1 to 5, 3.91% and
  4.40% over twenty). Threshold, window, weight, six pulse shapes and per-pass
  thresholds were tried (run record *Model run: EVM against PAPR*), and a
  floating-point clip-and-filter confined to the occupied band needs 3.65 to
  3.71% at 7.0 dB for this stimulus. The fourth attempt, a shorter excess
  unit that frees 20 cycles for a 418-tap pass 1 pulse, reaches 3.37% at the
  reference plan over five seeds in the model (run record *Model run: EVM with
  a shorter excess unit and longer pulses*), but its review over twenty seeds
  (*Design review*, section Excess unit and long pass 1 pulse) finds the
  DAC-word gap missed on 2 of 20 seeds, a latency margin that the loss stage
  of release 1.0 has since used up, and the EVM gain taken from error moved
  into the 9 to 10 MHz channel edge, which no target measures. It is not
  built.
- **Router1 takes over an hour on some seeds.** In the release run seeds 1
  and 4 routed in 25 and 38 minutes, seeds 2 and 3 in 102 and 107 minutes.
  The arcs with the largest detours gather around the two full multiplier
  rows, and the last few thousand arcs take most of the time. Router2 (fourth
  run) did not converge, the composite reset on a global buffer (fifth run)
  took 3,700 arcs off the fabric without narrowing the spread, and nextpnr's
  HeAP placer (release run) placed and routed more slowly than the static
  placer on the same seeds (run record *Release 1.0*, Router time). Every
  seed still routes to completion and meets timing.
- **Peaks between samples.** The four-times interpolated PAPR is 8.74 dB at
  the reference plan, because the composite is only 1.54 times oversampled.
  PAPR is defined on the 122.88 Msps output.
- **Thin margins on seeds 2 to 4.** They meet comp_clk by 92, 74 and 23 ps
  (the reader's anchor flag into its frame and release counters, the
  capture's trigger) and seed 4 meets hold by 50 ps. The committed seed has
  0.66 ns of setup and 308 ps of hold to spare.
- **Start-up probe margin on silicon.** The routes of the PLL's 122.88 MHz
  output to the probe samplers are read from the routed SDF and bounded on
  fixed sites, but nextpnr models the insertion delay of the sampling clocks
  as zero, so the probe's margin against them must be measured at bring-up
  (*Clocks and resets*, Checked-phase start-up).
- **Images placed before release 1.0.** Every routed configuration before
  commit `4e5a549` put the phase meter's 180 and 270 degree samplers in
  tiles with rising-edge flops, so the tile's clock inversion was set twice
  and those samplers would have run on the rising edge on the device (run
  record *Sixth full place and route*). No such image may be used.
- **Wide two-band peaks with W up to 4** give two candidates five samples
  apart (a strict expected failure in the model tests). The default W is 8.
- **Estimates exceeded.** The monitors use about 6,200 LUTs against 2,500 in
  the specification's estimate, the placement NCO sine tables add two EBRs,
  and nine more multipliers are used than the specification's estimate.
  Nothing was cut to meet the estimates.
- **Not run:** GAP_POWER across a composite reset during traffic, the gap
  monitor across a control reset, gap monitor rates 8 to 10, a histogram
  freeze or clear during traffic, preemption at band levels other than
  -11.0 dBFS with the built default, the netlist smoke test of the link and
  control reset cases, and any test on hardware.
