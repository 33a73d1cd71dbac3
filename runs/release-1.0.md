# Release 1.0: make release on commit 23e3a06

`make release` ran on commit `23e3a06` from a clean checkout with an empty build folder: synthesis, then the four
seeds of `make pnr` in the background while lint, the model tests, the allocator proof, the full testbench suite,
line coverage, the netlist smoke test, the four-state run and the model over twenty seeds ran in turn. The run
started at 03:18, synthesis took 4 minutes, and the run ended with `release: passed` at 05:25, after the last
seed.

## Simulation and model

| Stage | Result | Time |
|---|---|---|
| lint, model tests, allocator proof (four tasks) | pass | 86 s |
| full testbench suite | 78 of 78 cases pass, every DAC word equal to the model | 894 s |
| line coverage, full suite | 96.8% (1,782 of 1,840 lines) | 880 s |
| netlist smoke test, `reset_comp` | 16,000 DAC words equal to the model, planted word caught | 435 s |
| four-state run | no unknown output, planted faults caught | 86 s |
| model, twenty seeds, both plans | only the listed misses (EVM of both bands) | 76 s |

```
coverage: 96.8% of 1840 lines, threshold 90.0%, 879 s
PASS netlist_reset_comp (59 s)
    16000 DAC words compared (14330 unmuted), latency offset 588 cycles
PASS preempt_pass3
    PASS3_DROPS read 0x002c0029 at 107.2 us: 41 drops and 44 preemptions, the model 41 and 44
every missed target is a listed miss
```

The latency over the 16 link phases of `phase_sweep` is 586.98 to 588.31 cycles (4.777 to 4.788 us), inside the
specification's table (586.85 to 588.65 cycles with the loss stage), and `rate_10ms` compared 1,232,000 DAC words.
The DAC is zero 0.329 us after the last link clock edge at most.

## Place and route

| Seed | comp_clk | link_clk | ctrl_clk | Hold, worst | Crossings | Placement | Router1 |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 133.74 MHz | 141.42 MHz | 101.55 MHz | +308 ps | 1,546 within bounds | 438 s | 1,493 s |
| 2 | 124.29 MHz | 140.86 MHz | 109.46 MHz | +281 ps | 1,546 within bounds | 447 s | 6,093 s |
| 3 | 124.01 MHz | 144.63 MHz | 113.92 MHz | +133 ps | 1,546 within bounds | 400 s | 6,411 s |
| 4 | 123.23 MHz | 156.15 MHz | 118.09 MHz | +50 ps | 1,546 within bounds | 435 s | 2,259 s |

```
pnr: committed seed met, 3 of 3 other seeds met
ecppack --compress build/pnr/seed1/fawn_cfr.config --bit build/fawn_cfr.bit
-rw-r--r-- 1 root root 1317108 Dec 21 05:25 build/fawn_cfr.bit
release: passed
```

Every seed meets every clock and hold, and every listed crossing is inside its bound. No seed logged an `ERROR`
line, and `tools/tile_config.py` finds no tile setting given two values on any seed. The composite reset reaches
its global buffer in 1.12 to 1.24 ns against its 4.0 ns bound. The worst paths of each seed:

```
seed 1: setup   661 ps  output_end.loss_TRELLIS_FF_Q/Q -> output_end.dac_i_TRELLIS_FF_Q_10/LSR
seed 2: setup    92 ps  link.u_reader.anchored_..._TRELLIS_FF_Q -> link.u_reader.read_frame_TRELLIS_FF_Q/CE
seed 3: setup    74 ps  control.u_capture.trigger_now_..._LUT4_Z -> control.u_capture.trigger_now_TRELLIS_FF_Q/DI
seed 4: setup    23 ps  link.u_reader.anchored_..._TRELLIS_FF_Q -> link.u_reader.release_seq_TRELLIS_FF_Q_6/CE
seed 1: hold    308 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 2: hold    281 ps  link.u_phase.held_90_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 3: hold    133 ps  link.u_phase.held_270_TRELLIS_FF_Q/M  (comp_clocks.div_clk_90_TRELLIS_FF_Q/Q)
seed 4: hold     50 ps  link.u_monitor.divider_TRELLIS_FF_Q_1/DI  (link_clk_in$tr_io/O)
setup_paths: 53178 endpoints on $gbuf$comp_clk/CLKO, 0 failing at 8.138 ns
```

Resources on seed 1: 41,779 LUT4, 34,116 flip-flops, 134 EBRs, 124 multipliers. `runs/placement.png` shows seed 1.

## Router time

Router1 needed 25 and 38 minutes on seeds 1 and 4, and 102 and 107 minutes on seeds 2 and 3, so two seeds miss
the hour. As in the sixth run, the rate falls at the end (seed 3 took 541 s for its last 3,392 arcs) and the slow
seeds carry more arcs for longer (131,264 and 108,268 arcs left after about 950 s of routing on seeds 2 and 3,
against 43,917 and 87,414 on seeds 1 and 4). Reading the routed delays against the placed distance on seeds 1 and
4, 815 and 875 of the 2,000 arcs with the largest detour end in the bands around the two full multiplier rows
(Y 30 to 39 and 54 to 61), which hold a quarter of all arcs, and 437 and 503 of them start or end at a
multiplier.

The same netlist was placed with nextpnr's default HeAP placer on seeds 2 and 3 beside the release run, with the
same pre-place script. Placement took 1,035 and 908 s, and after 958 and 1,180 s of Router1 147,543 and 156,819
arcs were left, behind the static placer on the same seeds, so both were stopped and the flow keeps
`--placer static`. Together with Router2 on the fourth run and the composite reset on a global buffer in the
fifth, this is the third change tried on the routing time. One more run of seed 1 of the sixth run's netlist
with `--debug-router` was meant to name the last arcs, but only the last 400,000 lines of its output were kept,
which held the final net dump and no arc.

The bitstream of this release is that of seed 1, which routed in 25 minutes. The routing time of the other seeds
stays a known issue.

## Not checked

The image was not loaded into a device. The probe's margin against the sampling clocks' insertion delay is for
bring-up (*Clocks and resets*, Checked-phase start-up).
