# fawn-cfr

fawn-cfr is the crest-factor reduction image of a dual-band radio unit, written
in SystemVerilog for an LFE5U-85F-8 in CABGA756. It receives two 20 MHz bands
at 30.72 Msps over a five-lane source-synchronous LVDS link, places them on a
122.88 Msps composite, cancels peaks above a threshold in three passes with
band-limited pulses from nine dual-band generators, and drives a DAC over
eight LVDS pairs plus clock and frame. A control processor reaches the
registers, pulse tables and capture buffer over quad SPI.

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan and its tests in
`doc/design_review.rst`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one module per file |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints/` | pin, bank and clock constraints (LPF), list of clock crossings |
| `model/` | bit-exact Python model (`fawnmodel`), filter and pulse design scripts and their generated tables |
| `tb/` | top-level and unit testbenches |
| `formal/` | SymbiYosys proofs |
| `tests/` | model tests, test cases written by the project (`tests/cases/`) |
| `tools/` | flow checks: crossings, hold, pins, seed summary, planted faults, CI driver |
| `runs/` | records of runs that decided something |

## Build and test

The tools are Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog 13, SymbiYosys with Yices, and Python 3 with NumPy and pytest.
`.ci/run` installs what is missing.

The test command is

    make ci

It lints the RTL, runs the model tests, the allocator proof, the unit and
top-level testbenches (short cases), synthesizes the whole design, checks the
pins, places, routes and packs the image on the committed seed, bounds the
clock crossings, checks hold, and runs the planted faults. It closes with a
line `ci: N passed, N failed`.

Full-size runs are one target, run outside CI from a clean checkout:

    make release

which adds the full-length testbench cases, the full-length model runs and
place and route on four seeds.

## Status
