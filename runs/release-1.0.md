# Release 1.0: make release on commit 23e3a06

`make release` ran on commit `23e3a06` from a clean checkout with an empty build folder: synthesis, then the four
seeds of `make pnr` in the background while lint, the model tests, the allocator proof, the full testbench suite,
line coverage, the netlist smoke test, the four-state run and the model over twenty seeds ran in turn. The run
started at 03:18 and synthesis took 4 minutes.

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
| 2 | still routing at this commit | | | | | 447 s | |
| 3 | still routing at this commit | | | | | 400 s | |
| 4 | 123.23 MHz | 156.15 MHz | 118.09 MHz | +50 ps | 1,546 within bounds | 435 s | 2,259 s |

No seed logged an `ERROR` line, and `tools/tile_config.py` finds no tile setting given two values on seeds 1 and 4.
The worst comp_clk paths:

```
seed 1:      661 ps    7190 ps  output_end.loss_TRELLIS_FF_Q/Q -> output_end.dac_i_TRELLIS_FF_Q_10/LSR
seed 1:      723 ps    7415 ps  g_pass[2].pass.preempt_for_grant_..._CCU2C_COUT_B0 -> g_pass[2].pass.u_allocator.take_..._Q/DI
seed 4:       23 ps    8115 ps  link.u_reader.anchored_..._TRELLIS_FF_Q -> link.u_reader.release_seq_TRELLIS_FF_Q_6/CE
setup_paths: 53178 endpoints on $gbuf$comp_clk/CLKO, 0 failing at 8.138 ns
```

Resources on seed 1: 41,779 LUT4, 34,116 flip-flops, 134 EBRs, 124 multipliers. `runs/placement.png` shows seed 1.

## Not checked at this commit

Seeds 2 and 3 had not finished routing, and `make pack` runs only after all four seeds.
