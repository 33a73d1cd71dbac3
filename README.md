# fawn-cfr

fawn-cfr is the crest-factor reduction image of a dual-band radio unit, written
in SystemVerilog for an LFE5U-85F-8 in CABGA756. It receives two 20 MHz bands
at 30.72 Msps over a five-lane source-synchronous LVDS link, places them on a
122.88 Msps composite, cancels peaks above a threshold in three passes with
band-limited pulses from nine dual-band generators, and drives a DAC over
eight LVDS pairs plus clock and frame. A control processor reaches the
registers, pulse tables and capture buffer over quad SPI.

Release 1.0 was the first shipping image. The sources carry the field upgrade,
in which each band may carry two carriers of different widths and the pulses
are shared among the four carriers in two pulse classes, each a pulse table
and a centre that the host chooses per band plan, by each carrier's EVM
allowance. With two carriers configured, which is the reset default, the
upgrade makes release 1.0's DAC words bit for bit, except in the first link-up
after the composite domain leaves reset, which now waits for a phase
measurement taken after that reset. Release 2.2 carries the targets over an
operating range of band levels, carriers and empty bands, with a composite
gain and a host formula that derives its settings from the configured powers.
Release 2.3 mends four faults of release 2.2 in the RTL and is the primary
image of the SPI flash, with release 1.0 as the golden image (see Status).

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review of the architecture and its tests in
`doc/design_review.rst`. The units have their own documents in `doc/`, and
`runs/` keeps a record of every run that decided something.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one module per file |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints/` | pin, bank and clock constraints (LPF), fixed sites of the phase-check flops, the multiplier row of each pass and the region of the constant drivers (nextpnr pre-place scripts), the locked routes of the probes' reference samples (pre-route script), list of clock crossings |
| `model/` | bit-exact Python model (`fawnmodel`), filter and pulse design scripts and their generated tables |
| `tb/` | top-level and unit testbenches |
| `formal/` | SymbiYosys proofs |
| `tests/` | model tests, tests of the flow checks (`tests/tools/`), test cases written by the project (`tests/cases/`) |
| `tools/` | flow checks: crossings, hold, tile settings of a routed configuration, pins and pin plan, register coverage, seed summary, planted faults, flash image check, release 1.0 comparisons (model digests, RTL against RTL), CI driver |
| `runs/` | records of runs that decided something |

## Build and test

The tools are Yosys with read_slang, nextpnr-ecp5, ecppack and ecpmulti, Verilator 5,
Icarus Verilog 13, SymbiYosys with Yices, and Python 3 with NumPy and pytest.
`.ci/run` installs what is missing.

The test command is

    make ci

It lints the RTL, checks the generated files and the pin plan, runs the model
tests, the tests of the flow checks, the register coverage check, the proofs,
the control unit testbench, the unit and top-level testbenches (short cases),
the four-state run and the grant counters' wrap at `2**32`, synthesizes the
whole design (failing on any ABC call that stops, `tools/synth_log_check.py`),
checks the pins, packs
the netlist onto the device with nextpnr's pack step (`make device-pack`:
cells, pins and clocks, without placement or routing) and runs the planted
faults. The stages run in four lanes side by side (`tools/ci.py`), and the
run closes with a line `ci: N passed, N failed`.

Full-size runs are one target, run outside CI from a clean checkout:

    make release

which adds the full testbench suite (every unit at the top level and a 10 ms
run at the stated rates), line coverage, the netlist smoke test of the
composite, link and control reset cases, the four-state run, the grant
counters' wrap, the model over twenty seeds at the four band plans, the 56 corners of the
operating range and 68 points inside it (listed misses per point in the Makefile), the comparison of every
DAC word with release 1.0's RTL built from its commit (`make rtl-compare`),
place and route on four seeds side by side (`make pnr`: every clock, hold,
every listed crossing and every tile's settings on each seed, any `ERROR` line
of nextpnr fails the seed, Router1, no option that lets timing fail, after the
pin check against release 1.0's constraints; the committed seed and one other
must meet timing, and the probes' reference routes must meet their bound on
every seed), release
1.0 built from its own commit with its own flow as the golden image (`make
fallback`), the bitstream pack of the committed seed 2, and the two-image SPI
flash with its read-back check (`make flash`, *Flash image*).

## Status

Release 2.3 is commit `2a72067`. It mends four faults of release 2.2, each shown by a top-level case that fails
on the release 2.2 sources and passes on release 2.3 (run record *Four faults of release 2.2 at the top level*):

- the phase meter's window and result clear while the composite reset is asserted, so after a composite reset the
  reader anchors on a quarter measured after it and keeps the latency of the first link-up
  (`reference_stop_phase`);
- the pulse generator carries the class and bank of each start to its table index, so a pulse preempted within
  five samples of its start keeps its own table (`preempt_early_cut`);
- every capture tap selects its point at the end of the capture's delay, and in the arm cycle from CAPTURE_CTRL
  itself, so the first entries after an arm hold the new points' samples (`capture_first_entries`);
- reads above the third capture tap return zero with `ERROR.BAD_ADDRESS` (`capture_read_bounds`).

VERSION and the bitstream's USERCODE read 0x00020300. The routes of the PLL outputs to the start-up probes'
reference samplers are locked before routing and bounded at 0.8 ns on every seed (run record *Probe reference
routes and the capture select*). The first link-up after the composite domain leaves reset now anchors only once
the phase meter has a window that began after the reset, up to about 1 us later after a composite reset, and that
link-up is the one place where the DAC words with two carriers differ from release 1.0's. The model, the host and
the model-run tools have not changed since the release 2.2 run (commit `00df07a` only made three tools share code,
output unchanged), so the model figures below are those of the release 2.2 run, and this run's model stage passed
with only the listed misses; its figures were not compared with that run's one by one.

`make release MODEL_JOBS=12` ran on `2a72067` from a clean checkout with an empty build folder and passed every
stage (run record *Release 2.3*). An earlier run on `21a2208`, the same RTL, constraints and netlist, failed only
its RTL-against-RTL stage, on the moved first link-ups, before `tools/rtl_compare.py` took the rule above. The later commits change documents, run records and
`runs/placement.png`. Seed 2, the committed seed from this release on, is the primary image of the SPI flash,
with release 1.0 (commit `23e3a06`), built from its own commit with its own flow and seed, as the golden image
(*Flash image*). Every figure below comes from that run unless the row names another. The model figures are the
worst of twenty seeds of 2,457,600 composite samples each, at the four plans, the 56 corners of the operating
range and 68 points inside it. Images of release 2.2 carry the four faults above, and an earlier build of release
2.2 from commit `a7b71e7` also the gap monitor's (Known issues).

### Release 2.3

| Target | Figure | State |
|---|---|---|
| PAPR at 0.01% CCDF on the output samples, at most 7.0 dB | reference plans 6.97, 6.99, 6.994 and 6.989 dB; plans 30 and 20 at every corner 6.968 to 6.996 dB; 4c30 and 4c20 at 30 of their 40 corners 6.960 to 6.998 dB | **missed** at 10 four-carrier corners (7.004 to 7.029 dB) after three attempts, and at points inside the range with a carrier off and unequal levels (up to 7.480 dB), listed |
| PAPR of a four-times interpolated copy (reported beside it) | 8.74, 7.95, 8.74 and 7.91 dB at the reference plans | listed limitation |
| EVM from CFR of each carrier, at most its allowance | 4c30 reference 3.376% (3.5%) and 7.820% (8%); 4c20 3.05% (3.5%), at most 3.43% at its corners; 4c30 up to 8.38% (8%) at its corners; two carriers 3.91% to 4.42% | met at 4c20's 20 corners and 10 of 4c30's; **missed** at 10 of 4c30's corners (bands 10 dB apart, band alone, carrier 1 +3 dB), at ratio steps with the bands 10 dB apart (4c30 A1 8.63%, 4c20 A1 3.59%) and at the release 1.0 plans (after four attempts), listed |
| Gap power at most 0.5 dB over the uncorrected composite, pass 3 output and DAC words | reference plans +0.066, +0.123, +0.124, +0.242 dB and -0.056, -0.063, +0.031, +0.455 dB; every corner of 30, 20 and 4c30 at most +0.186 dB and +0.108 dB; 4c20 at most +0.491 dB and +0.455 dB but for its ratio corners | met at the corners but for 4c20's ratio corners, where single seeds reach +0.886 dB (pass 3) and +1.134 dB (DAC words, one saturated word), traced; **missed** at 4c20 with the louder band's wide carrier off (+3.485 and +1.432 dB), listed |
| Emission outside the two bands at most 0.5 dB over the uncorrected composite | at most +0.087 dB at the pass 3 output and +0.323 dB at the DAC words over the four plans and 56 corners, +0.327 dB at the 68 points | met |
| Each carrier's correction energy within 10% of the host formula's prediction | at most 8.8% off over every four-carrier corner (4c30 with A0 off), 5.3% with the bands 10 dB apart (13 to 19% before the coherence factor) | met at the corners; **missed** with a carrier off and the bands 10 dB apart (13.5 to 26.0%), listed |
| Composite gain: every corner at -21 dBFS as good as at -11 dBFS at the pass 3 output | within +0.03 dB of the -11 dBFS counterpart at every -21/-21 corner | met; the DAC-word gap at `g` above 0 reads low (listed) |
| Host order rule: commit first when power rises or a carrier comes on | wrong order in the model on twenty seeds at three spacings: every carrier's EVM missed, 8.55 to 8.99 dB and 32.8% EVM for a 10 dB step; top-level `range_level_rise`, `range_level_fall`, `range_carrier_off_on`, `range_inside` and `range_ratio_unequal` bit-exact with the step and the commit at different samples in both orders | met; the PAPR over the interval in the rule's order is missed (listed) |
| Each plan's configuration bit-exact at the top level | the shipping configurations of release 2.1 (`fourc_ship_4c30`, `fourc_ship_4c20`) and ten cases of the operating range: a band alone for 2,492,624 words (`range_band_alone`), 4c20 at -21 dBFS with `g = 1` (`range_low`), B1 off at -21/-21 (`range_off_low`), the host's own `g = 2` (`range_gain_two`), the gain stepped in traffic (`gain_steps`) and the five mode changes above | met |
| Gap monitor at every width code against the model | width codes 6 to 10 and a code above 10, a width change in traffic, and two placements of a start that skipped three outputs before the fix (`monitor_gap_rate256`, `_rate512`, `_rate1024`, `monitor_gap_start_early`, `_late`) | met |
| Release 2.2's four faults mended, each case failing on the release 2.2 sources | `reference_stop_phase` (LINK_PHASE as the pins give it at every anchor, one latency), `preempt_early_cut` (7 early cuts on other table words, bit-exact), `capture_first_entries` (every entry from the arm on at its own point), `capture_read_bounds` (nine reads above the taps zero with `ERROR.BAD_ADDRESS`) | met |
| Release 1.0's DAC words with two carriers configured | model digests of the release 1.0 model on every top-level case's stimulus equal (90 cases, the 86 earlier entries unchanged); against release 1.0's RTL built from its commit (`make rtl-compare`), every link-up that both anchor on the same frame identical in `long_traffic`, the 16 runs of `phase_sweep`, `dropout_relink`, `second_dropout` and `reset_link`, 237,327 DAC words in 20 runs (416,533 more in moved link-ups not compared); the first link-up after the composite domain leaves reset anchors on another frame and is not compared | met but for the first link-up after a composite start-up, which the mend moves (listed) |
| Pin-to-pin latency at most 5 us, the same after every reset and relink | 587.37 to 588.31 cycles (4.780 to 4.788 us) over 16 link phases in `phase_sweep` and `fourc_phase_sweep`, 587.62 cycles in every case of the operating range, 587.95 to 588.25 cycles at six phases in quarters 0 and 3 over five composite resets each (`reference_stop_phase`), every frame on the IDDRX2F word boundary | met |
| DAC zero within 1 us of link-clock loss, resume without host action | 0.322 us with four carriers (`fourc_loss_reset`) | met |
| RTL bit-exact with the model | every DAC word and register read of the 128 cases of the full suite, 128 of 128 pass | met |
| Every clock met in nextpnr, hold too, on the committed seed and one other | comp_clk 130.84 MHz on the committed seed 2, 121.33, 128.42 and 125.79 MHz on seeds 1, 3 and 4; link_clk 147.51 to 165.73 MHz, ctrl_clk 89.87 to 100.98 MHz; hold +281, +308, +259 and +281 ps on seeds 1 to 4 | met on seeds 2, 3 and 4; seed 1 misses comp_clk by 0.10 ns (listed) |
| Every seed routes within an hour | Router1 336, 292, 294 and 284 s | met |
| Every clock crossing listed, synchronized and bounded on every seed | 2,209 crossings, all inside their bounds on every routed seed; the probes' reference routes 0.636 and 0.564 ns (composite) and 0.560 and 0.564 ns (link) on every seed against 0.8 ns | met |
| No new pin or clock | 28 ports and 12 clocks equal to release 1.0's (`tools/check_lpf.py --release 23e3a06`) | met |
| Line coverage of the RTL at least 90% | 97.4% of 2,011 lines over the full suite | met |
| Smoke test on the synthesized netlist, four-state run | `reset_comp`, `reset_link` and `reset_ctrl` bit-exact on the netlist (16,000, 16,000 and 12,800 DAC words), planted word caught; no unknown control output | met |
| Resources within about a tenth more LUTs (estimate 4,400 LUT4), 9 EBRs and no multiplier over release 1.0 | 46,155 LUT4, 38,968 flip-flops, 134 EBRs and 124 multipliers on every seed: 4,376 LUT4 (10.5%) over release 1.0, 10 LUT4 and 86 flip-flops over release 2.2 | met |
| CI within about 20 minutes | 5.4 minutes for 15 stages in four lanes on commit `e50616c`, whose code is that of `2a72067` (`.ci/run` from a clean clone with an empty HOME) | met |
| Flash image with release 2.3 primary and release 1.0 golden, read back | release 2.3 at 0x000000 (USERCODE 0x00020300, equal to its VERSION) and release 1.0 at 0x800000 (USERCODE 0x00010000), each a 2,238,341-byte packed file taking 2,238,589 bytes of its slot, jump page at 0xFFFF00 to 0x800000, IDCODE 0x41113043; `tools/flash_image.py check` passed | met |

Fallback on a device was not run. Nothing was run on hardware. Release 2.1's figures at the reference point are
those of its own record (*Release 2.1*), and the reference figures above are the same.

### Operating range

Worst of twenty seeds per group of points from the release 2.2 run's model stage (`make model-run`), bold where a
target is missed; every miss is listed per point in the Makefile. "Below the range" marks points where a carrier
off leaves a band under -21 dBFS.

| Points | Plan | Count | PAPR (dB) | Worst EVM (allowance) | Gap, pass 3 (dB) | Gap, DAC (dB) | Outer, DAC (dB) | Share error | Missed |
|---|---|---|---|---|---|---|---|---|---|
| reference, -11/-11 | 30 | 1 | 6.968 | **a 3.91% (3.5%)** | +0.066 | -0.056 | +0.053 |  | 1 of 1 |
| both bands at -21 dBFS | 30 | 1 | 6.968 | **a 3.91% (3.5%)** | +0.087 | -0.615 | +0.158 |  | 1 of 1 |
| bands 10 dB apart | 30 | 2 | 6.986 | **a 4.21% (3.5%)** | +0.104 | -0.086 | +0.071 |  | 2 of 2 |
| a band alone at -11 and -21 dBFS | 30 | 4 | 6.973 | **b 4.07% (3.5%)** | +0.080 | -0.062 | +0.170 |  | 4 of 4 |
| both bands at -13, -15 and -19 dBFS | 30 | 3 | 6.968 | **a 3.91% (3.5%)** | +0.126 | -0.086 | +0.131 |  | 3 of 3 |
| bands 5 dB apart | 30 | 2 | 6.978 | **b 4.04% (3.5%)** | +0.094 | -0.078 | +0.075 |  | 2 of 2 |
| a band alone at -16 dBFS | 30 | 2 | 6.973 | **b 4.07% (3.5%)** | +0.059 | -0.362 | +0.102 |  | 2 of 2 |
| reference, -11/-11 | 20 | 1 | 6.991 | **a 4.40% (3.5%)** | +0.123 | -0.063 | +0.018 |  | 1 of 1 |
| both bands at -21 dBFS | 20 | 1 | 6.991 | **a 4.40% (3.5%)** | +0.131 | -0.929 | +0.048 |  | 1 of 1 |
| bands 10 dB apart | 20 | 2 | 6.996 | **b 4.42% (3.5%)** | +0.145 | -0.117 | +0.020 |  | 2 of 2 |
| a band alone at -11 and -21 dBFS | 20 | 4 | 6.973 | **b 4.07% (3.5%)** | +0.100 | -0.076 | +0.052 |  | 4 of 4 |
| both bands at -13, -15 and -19 dBFS | 20 | 3 | 6.991 | **a 4.40% (3.5%)** | +0.189 | -0.121 | +0.036 |  | 3 of 3 |
| bands 5 dB apart | 20 | 2 | 6.996 | **b 4.44% (3.5%)** | +0.150 | -0.105 | +0.021 |  | 2 of 2 |
| a band alone at -16 dBFS | 20 | 2 | 6.973 | **b 4.07% (3.5%)** | +0.078 | -0.469 | +0.025 |  | 2 of 2 |
| reference, -11/-11 | 4c30 | 1 | 6.994 | B1 7.82% (8%) | +0.124 | +0.031 | +0.008 | 3.1% | 0 of 1 |
| both bands at -21 dBFS | 4c30 | 1 | 6.994 | B1 7.81% (8%) | +0.136 | -0.490 | +0.025 | 3.5% | 0 of 1 |
| bands 10 dB apart | 4c30 | 2 | **7.009** | **A1 8.38% (8%)** | +0.183 | +0.035 | +0.013 | 5.3% | 2 of 2 |
| a band alone at -11 and -21 dBFS | 4c30 | 4 | 6.997 | **B1 8.20% (8%)** | +0.133 | +0.020 | +0.027 | 3.1% | 4 of 4 |
| one carrier off, -11/-11 | 4c30 | 4 | **7.011** | B1 7.13% (8%) | +0.184 | +0.023 | +0.014 | 8.8% | 2 of 4 |
| carrier 1 of a band at +-3 dB, -11/-11 | 4c30 | 4 | **7.005** | **A1 8.14% (8%)** | +0.186 | +0.108 | +0.014 | 4.8% | 2 of 4 |
| carrier 1 of a band at +-3 dB, -21/-21 | 4c30 | 4 | **7.005** | **A1 8.13% (8%)** | +0.181 | -0.471 | +0.032 | 4.7% | 2 of 4 |
| both bands at -13, -15 and -19 dBFS | 4c30 | 3 | 6.994 | B1 7.82% (8%) | +0.175 | +0.002 | +0.017 | 3.2% | 0 of 3 |
| bands 5 dB apart | 4c30 | 2 | **7.003** | **A1 8.12% (8%)** | +0.148 | +0.014 | +0.009 | 4.6% | 2 of 2 |
| a band alone at -16 dBFS | 4c30 | 2 | 6.997 | **B1 8.20% (8%)** | +0.113 | -0.232 | +0.014 | 3.1% | 2 of 2 |
| one carrier off, -21/-21 (below the range) | 4c30 | 4 | **7.012** | B1 7.14% (8%) | +0.132 | -0.478 | +0.040 | 8.8% | 2 of 4 |
| one carrier off in the band at -11 dBFS, bands 10 dB apart | 4c30 | 4 | **7.264** | A1 6.99% (8%) | +0.352 | -0.000 | +0.079 | **20.0%** | 2 of 4 |
| one carrier off in the band at -21 dBFS, bands 10 dB apart (below the range) | 4c30 | 4 | **7.007** | **B0 3.57% (3.5%)** | +0.207 | +0.051 | +0.020 | **22.9%** | 4 of 4 |
| carrier 1 of a band at +-3 dB, -11/-21 | 4c30 | 4 | **7.032** | **A1 8.63% (8%)** | +0.195 | +0.031 | +0.018 | 5.7% | 4 of 4 |
| a carrier off and carrier 1 of the other band at +-3 dB, -11/-11 | 4c30 | 4 | **7.033** | B1 6.98% (8%) | +0.331 | +0.144 | +0.010 | 9.0% | 4 of 4 |
| reference, -11/-11 | 4c20 | 1 | 6.989 | B1 3.05% (3.5%) | +0.242 | +0.455 | +0.113 | 1.5% | 0 of 1 |
| both bands at -21 dBFS | 4c20 | 1 | 6.990 | A1 3.06% (3.5%) | +0.214 | -0.901 | +0.053 | 1.5% | 0 of 1 |
| bands 10 dB apart | 4c20 | 2 | 6.988 | B1 3.07% (3.5%) | +0.389 | +0.046 | +0.027 | 3.2% | 0 of 2 |
| a band alone at -11 and -21 dBFS | 4c20 | 4 | 6.961 | A1 2.68% (3.5%) | +0.115 | -0.079 | +0.041 | 2.3% | 0 of 4 |
| one carrier off, -11/-11 | 4c20 | 4 | **7.029** | A0 2.77% (3.5%) | +0.491 | +0.209 | +0.086 | 3.3% | 2 of 4 |
| carrier 1 of a band at +-3 dB, -11/-11 | 4c20 | 4 | 6.998 | A1 3.41% (3.5%) | **+0.886** | **+1.134** | +0.323 | 6.5% | 3 of 4 |
| carrier 1 of a band at +-3 dB, -21/-21 | 4c20 | 4 | 6.998 | A1 3.43% (3.5%) | **+0.608** | -0.703 | +0.104 | 6.8% | 1 of 4 |
| both bands at -13, -15 and -19 dBFS | 4c20 | 3 | 6.990 | A1 3.06% (3.5%) | +0.321 | -0.072 | +0.040 | 1.5% | 0 of 3 |
| bands 5 dB apart | 4c20 | 2 | 6.994 | B1 3.09% (3.5%) | +0.388 | +0.057 | +0.025 | 2.3% | 0 of 2 |
| a band alone at -16 dBFS | 4c20 | 2 | 6.961 | A1 2.68% (3.5%) | +0.088 | -0.423 | +0.022 | 2.3% | 0 of 2 |
| one carrier off, -21/-21 (below the range) | 4c20 | 4 | **7.029** | A0 2.77% (3.5%) | +0.337 | -0.745 | +0.112 | 3.7% | 2 of 4 |
| one carrier off in the band at -11 dBFS, bands 10 dB apart | 4c20 | 4 | **7.480** | A1 2.65% (3.5%) | **+3.485** | **+1.432** | +0.327 | **26.0%** | 4 of 4 |
| one carrier off in the band at -21 dBFS, bands 10 dB apart (below the range) | 4c20 | 4 | 6.986 | A1 2.96% (3.5%) | +0.413 | +0.077 | +0.049 | **15.0%** | 2 of 4 |
| carrier 1 of a band at +-3 dB, -11/-21 | 4c20 | 4 | **7.002** | **A1 3.59% (3.5%)** | +0.432 | +0.024 | +0.037 | 8.6% | 2 of 4 |
| a carrier off and carrier 1 of the other band at +-3 dB, -11/-11 | 4c20 | 4 | **7.078** | B1 2.99% (3.5%) | **+0.944** | +0.362 | +0.070 | 6.8% | 4 of 4 |

### Release 1.0, the golden image

The figures of release 1.0 are those of its own release run on commit `23e3a06` (run record *Release 1.0*), at
the two band plans of release 1.0. Its bitstream in the flash image is built again from that commit by `make
fallback`, and in the release 2.3 run it gave the same routed figures as its own run (comp_clk 133.74 MHz,
link_clk 141.42 MHz, ctrl_clk 101.55 MHz; Router1 590 s) and a bitstream of 2,238,341 bytes packed with
USERCODE 0x00010000.

| Target | Figure | State |
|---|---|---|
| PAPR at 0.01% CCDF on the output samples, at most 7.0 dB | 6.97 dB (-30/+30 MHz), 6.99 dB (-20/+20 MHz) | met |
| PAPR of a four-times interpolated copy (reported beside it) | 8.74 dB, 7.95 dB | listed limitation |
| Per-band EVM from CFR, at most 3.5% | 3.91% (-30/+30 MHz), 4.40% (-20/+20 MHz); 3.82% and 4.24% over seeds 1 to 5 | **missed** after four attempts |
| Gap power at most 0.5 dB over the uncorrected composite | at the pass 3 output +0.066 dB and +0.123 dB, at the DAC words -0.056 dB and -0.063 dB, no saturated DAC word on any of the 40 runs (preemption in pass 3) | met |
| Uncorrected gap floor at least 70 dB below the in-band density | -81.2 dB, -79.3 dB | met |
| Pin-to-pin latency at most 5 us, the same after every reset and relink | 4.777 to 4.788 us (586.98 to 588.31 cycles) over 16 link phases with every frame on the IDDRX2F word boundary, one value per phase over resets and relinks | met |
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

- **Per-band EVM misses 3.5% at the release 1.0 plans** (3.91% and 4.40% over
  twenty seeds), after four attempts (run records *Model run: EVM against
  PAPR* and *Model run: EVM with a shorter excess unit and longer pulses*). A
  floating-point clip-and-filter confined to the occupied band needs 3.65 to
  3.71% at 7.0 dB for this stimulus. The upgrade gives release 1.0's words
  with two carriers, so the figures are the same.
- **Small margins at the four-carrier reference points.** Over twenty seeds
  the EVM is met by 3.5% of the allowance at 4c30 (3.376% against 3.5%), the
  DAC-word gap at 4c20 by 0.045 dB (+0.455 dB on seed 15, where a peak found
  every generator of passes 1 and 2 busy and a crest next to it saturated one
  word), and the PAPR at 4c30 and 4c20 by 0.006 and 0.011 dB. The class 0
  tables' weight on spectrum that no carrier uses was chosen on seeds 1 to 5
  between EVM and PAPR (run record *Model run: class tables chosen per plan*).
- **Targets missed at 18 of the 40 four-carrier corners of the operating
  range** (twenty seeds, run record *Model run: operating range*), each listed
  per corner in `make model-run`:
  - PAPR 7.004 to 7.029 dB at 4c30 with the bands 10 dB apart, with a wide
    carrier off and with carrier 1 of a band raised by 3 dB, and at 4c20 with a
    wide carrier off. The thresholds follow the RMS, and the reference points
    keep only 0.006 and 0.011 dB of margin. Three changes moved these corners
    towards the target (derived thresholds, the charged slot of a switched-off
    carrier, the band coherence factor) without closing them, and lower
    thresholds there would raise 4c30's EVM, which is over already.
  - EVM of 4c30's carriers at the bands 10 dB apart (up to 8.38% against 8%),
    with one band alone (8.10 to 8.20%) and with carrier 1 raised by 3 dB
    (8.11 to 8.14%). 4c30 sits at 0.965 and 0.978 of its allowances at the
    reference, and these corners need more correction per unit of power. The
    band-alone table that the plan allows was not built, because the energy
    it would have to cut takes its gap share far past the gap budget.
  - Gap at 4c20's carrier-ratio corners on single seeds: +0.886 dB at the
    pass 3 output (seed 11, A1 raised by 3 dB, second-worst seed +0.447 dB)
    and +0.910 and +1.134 dB at the DAC words from one saturated word each.
    In each, passes 1 and 2 find all three generators busy in one cluster of
    peaks and drop real peaks, so pass 3 preempts a real pulse three taps
    past its centre, or leaves a word beside a dropped peak above DAC full
    scale (run record *Model run: operating range*, section Gap at 4c20's
    carrier-ratio corners). No register setting fixes both. A fourth
    generator in passes 2 and 3 met the gap at the reference and the eight
    ratio corners on twenty seeds in the model, but it is an architecture
    change (20 more multipliers, 144 of 156) and was not taken.
- **Targets missed inside the range away from the corners** (twenty seeds,
  run record *Model run: points inside the operating range*), each listed per
  point in `make model-run`:
  - With the wide carrier of the louder band off and the bands 10 dB apart
    (4c20 and 4c30 at -11/-21 dBFS with A0 off, at -21/-11 with B0 off) the
    PAPR is 7.254 to 7.480 dB on every seed, 4c20's gap reaches +3.485 dB at
    the pass 3 output and +1.432 dB at the DAC words, and the quieter band's
    carriers take 19 to 26% less correction than predicted. The band pulse
    cancels the peaks of a band that holds only its 5 MHz carrier at their
    centre sample and leaves clusters of pulses on them (2,000 pass 3
    candidates against about 1,000). No setting that the host can write
    (gain, thresholds, weights, class share, the charged slot) brings the
    PAPR under 7.0 dB, and the nearest (7.06 dB) takes A1's EVM over its
    allowance (run record *Model run: carrier off with the bands at
    different levels*). A table for this case was not designed.
  - With the other carrier of the louder band off, 4c20 misses PAPR (7.075 to
    7.087 dB) and the shares (13.5 to 15.0%). A wide carrier off together
    with a ratio step in the other band misses PAPR at both plans (up to
    7.078 dB) and 4c20's pass 3 gap on single seeds (up to +0.944 dB, not
    traced). A ratio step with the bands 10 dB apart misses every carrier's
    EVM at 4c30 (A1 8.63% of 8%) and A1's at 4c20 (3.59% of 3.5%, its first
    EVM miss in the range); 4c30 with the bands 5 dB apart misses PAPR
    (7.003 dB) and EVM (8.12%) like its corners 10 dB apart.
  - The 16 points with a carrier off in a band at -21 dBFS put that band
    below the range (down to -27.0 dBFS). They miss PAPR by up to 0.029 dB,
    4c30's EVM (3.57%) and shares (up to 22.9%), and are listed apart.
- **PAPR between a change and its commit.** In the order rule's order the
  interval between the baseband change and the commit carries the higher
  power's thresholds, so for a 10 dB level step the DAC words keep the
  uncorrected PAPR (9.38 to 9.78 dB over twenty seeds) and with B1 switched
  on or off the PAPR is 7.71 to 7.74 dB, while EVM, gap and outer emission
  stay at or below their steady figures (run record *Model run: operating
  range*, Order of a change and its commit). No order of two events at
  different samples meets it; the host keeps the interval short.
- **The DAC-word gap at a composite gain above zero reads low.** The
  uncorrected reference is a multiple of `2**g`, so its rounding to DAC words
  has a larger DC offset and less noise than the corrected output's. The gap
  holds DC, so the figure reads -0.47 to -0.95 dB; without the bins next to DC
  it is +0.29 to +0.49 dB at `g = 1` and +0.53 to +0.76 dB at `g = 2`, over
  0.5 dB at every band-alone corner at -21 dBFS. At `g = 0` the two roundings
  have the same statistics, and the figure without DC exceeds 0.5 dB only
  where a saturated word or the pass 3 gap lifts it (+0.688 dB at the 4c20
  reference on seed 15, and 4c20's ratio corners). The target keeps the
  specification's definition and the figure without DC is printed beside it.
  A rounding of the output stage that keeps the reference's statistics was not
  tried.
- **The host's gap prediction is of the seed mean.** It came within 0.01 dB at
  the references and fell short by up to 0.09 dB at some corners in the
  calibration runs; at 4c20 with band A at -21 dBFS the worst seed reached
  +0.389 dB at the pass 3 output against a prediction of +0.11 dB. The
  +0.30 dB limit leaves 0.2 dB of the bar for this.
- **Points just above a gain step are outside the host's prediction.** With
  both bands of 4c20 between -17.5 and -16.5 dBFS the gain is still 0 and the
  host predicts +0.30 to +0.33 dB with the reference's setting, over its
  +0.30 dB limit, so it reports the point outside its prediction (a strict
  expected failure in `tests/model/test_host_range.py`). The model gave +0.29
  to +0.38 dB at 4c20@-17/-17 over twenty seeds, inside the bar. A second
  strict expected failure there is an interior point whose written
  `PASSn_SHARE1`, rounded, predicts +0.3000004 dB.
- **Synthesis works around an ABC defect.** The ABC of this Yosys aborts in
  `&mfs` on this design, and Yosys then maps without it, as the release 2.0
  netlist was. `make synth` runs a redundancy-removal pass of `&mfs` ahead of
  the full one, which completes, and fails on any ABC call that stops (run
  record *Synthesis: ABC aborts in &mfs*). A later change of the design may
  meet the defect again, and the synthesis will then stop.
- **Constant drivers held to a region, not a site.** Fixing nextpnr's GND and
  VCC cells to one site stops its global router (an assertion), so they are
  held to a region of 7 by 5 tiles. One seed of release 2.0's netlist routed
  in 604 s with it, against 9,667 s without (run record *Router1's tail on
  seed 4*), and the four seeds of the release run in 518 to 607 s. The
  slow tail also came and went with the driver in the corner, so four seeds
  do not prove it gone.
- **Release 2.0 and 2.1 look alike to a host.** Both carry VERSION and
  USERCODE 0x00020000, since the RTL did not change between them, so a host
  can tell them apart only by the configuration it wrote. Release 2.2 carries
  0x00020200 and release 2.3 0x00020300 in both, and only release 2.3 and
  release 1.0 are in the flash image.
- **An earlier build of release 2.2 carries the same VERSION.** The image
  built from commit `a7b71e7` also reads 0x00020200 but has the gap
  monitor's start fault (a start can skip three outputs instead of four,
  run record *Gap monitor: an output in flight at a start*). It was never
  shipped and must not be used; its DAC words are those of release 2.2.
- **Release 2.2 images carry four faults.** An image of release 2.2
  (`489d24b`) can anchor on a stale phase after a composite reset and then
  keep a latency one cycle off, builds a pulse preempted within five samples
  of its start with the preempting pulse's table, writes samples of the
  previous tap points into the first three capture entries after an arm, and
  returns capture words for reads above the third tap (run record *Four
  faults of release 2.2 at the top level*). Release 2.3 mends them and
  replaces it in the flash image.
- **The first link-up after a composite start-up differs from release 1.0.**
  The phase meter now starts its windows when the composite domain leaves
  reset, so that link-up anchors on another frame than release 1.0's (three
  frames later or two earlier at power-up in the testbench, 0.91 to 1.04 us
  later after a composite reset in traffic), and its DAC words follow that
  anchor. `make rtl-compare` counts those words apart, and `long_traffic`,
  whose one link-up is of that kind, is compared only up to its anchor.
  Every other link-up of the compared cases is identical.
- **The reader's release path limits comp_clk.** On every seed of the
  release 2.3 netlist the worst comp_clk path runs from the reader's frame
  count through the loss decision into its first slot stage (10 LUT levels),
  and seed 1 misses 122.88 MHz by 0.10 ns (121.33 MHz). The committed seed is
  2 from release 2.3 on (run record *Probe reference routes and the capture
  select*). The path was not restructured.
- **DAC clock at a reference stop in the models.** At some instants of a
  radio reference stop the DAC receiver model reports a shortened DAC clock
  level (1.095 ns seen) and a frame that changes inside a word about 90 ns
  after the stop, when the composite start-up resets the PLL (3 of 10 stop
  times scanned, on release 2.2 and 2.3 alike). The cases with reference
  stops use instants clear of it. Whether the PLL reset or the receiver
  model's allowance for a stopping clock is the cause was not traced.
- **Class decision proved at reduced widths.** The `classes` proof runs `E` at
  12 bits and shares of 8 bits (the design has 18 and 16), and its base case
  reaches only two cycles past reset, so the planted class faults end it
  UNKNOWN and only the bounded task gives a counterexample. The ages and
  wiring inside the pass are covered by simulation only.
- **Peaks between samples.** The four-times interpolated PAPR is 8.74 dB at
  -30/+30 MHz and 4c30, because the composite is only 1.54 times
  oversampled. PAPR is defined on the 122.88 Msps output.
- **Start-up probe margin on silicon.** The routes of the PLL's 122.88 MHz
  output to the probe samplers are locked before routing, read from the
  routed SDF and bounded at 0.8 ns on every seed, but nextpnr models the
  insertion delay of the sampling clocks as zero, so the probe's margin
  against them must be measured at bring-up (*Clocks and resets*,
  Checked-phase start-up).
- **Images placed before release 1.0.** Every routed configuration before
  commit `4e5a549` put the phase meter's 180 and 270 degree samplers in
  tiles with rising-edge flops, so those samplers would have run on the
  rising edge on the device (run record *Sixth full place and route*). No
  such image may be used.
- **Wide two-band peaks with W up to 4** give two candidates five samples
  apart (a strict expected failure in the model tests). The default W is 8.
- **Estimates exceeded by units.** The upgrade adds 4,073 LUT4, within the
  estimate of 4,400, but the monitors use about 6,200 LUTs against 2,500 in
  the specification's estimate, the placement NCO sine tables add two EBRs,
  and nine more multipliers are used than the specification's estimate.
  Release 2.0's netlist, mapped without `&mfs`, had 4,653. Nothing was cut to
  meet the estimates.
- **Release 1.0's own seeds.** In release 1.0's release run Router1 took 102
  and 107 minutes on seeds 2 and 3, and seeds 2 to 4 met comp_clk by 92, 74
  and 23 ps (run record *Release 1.0*). The golden image is its committed
  seed 1, with 0.66 ns of setup and 308 ps of hold to spare.
- **Flash figures assumed.** Flash size (128 Mbit), SPI mode and
  configuration clock are not given by the board documents we have, and the
  fallback to the golden image was not run on a device (*Flash image*).
- **CI's build time-out is sensitive to load.** A CI run beside the twenty-seed
  corner run (ten model jobs on the 15 cores) ended the control unit
  testbench's build at its 600 s time-out, which takes about three minutes
  alone. The next run, alone, passed 15 of 15 stages in 10.6 minutes.
- **Reach of two fault cases.** `reference_stop_phase` meets the stale
  phase only through the start-up retries of the ECP5 models, so a change of
  those models could leave it passing without reaching the fault.
  `preempt_early_cut` holds 7 early cuts on other table words against the 4
  that it asks, a count that moves with the commit's sample, and no case
  makes a commit swap a bank between a victim's start and its cut, so the
  bank half of that fault is not driven.
- **Not run:** points near a step of the gain other than 4c20 and 4c30 at
  -17/-17 dBFS, a placement sweep of a width code change at the gap monitor
  (the `GAP_FREQ` write was swept at rate 64), the points inside the range
  in RTL beyond the four top-level cases that take one of them, and any test
  on hardware. The grant counters' wrap is shown with values deposited by
  the testbench, not by 2**32 real grants.
