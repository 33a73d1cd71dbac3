# Synthesis: ABC aborts in &mfs

The whole-design `abc9` call of `make synth` aborted inside ABC on the release 2.0 sources, after ABC had
written its mapping and while it ran `&mfs`:

```
ABC: + &write -n <abc-temp-dir>/output.aig
ABC: + &mfs
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
ABC: Aborted
Warning: ABC: execution of command ""/usr/local/bin/yosys-abc" -s -f /tmp/yosys-abc-NyymBR/abc.script 2>&1" failed: return code 134.
```

Yosys writes ABC's mapping to a file before each `&mfs`, reads that file when ABC fails and prints only a
warning, so the release 2.0 netlist was mapped without `&mfs`, and CI and `make release` passed over it.

## Which change brought it

We synthesized every commit from release 1.0 to release 2.0 that touches `rtl/`, each from its own tree
with the same Yosys (0.69) and flow, side by side:

| Commit | Change | ABC | LUT4 | CCU2C |
|---|---|---|---|---|
| `23e3a06` | release 1.0 | completes | 15,744 | 11,038 |
| `10b61a0` | four-carrier upgrade | completes | 16,690 | 12,372 |
| `5921e71`, `6f50e29`, `17fa37a` | cases, multiplier rows, fixed sites | completes | 16,690 | 12,372 |
| `fff2ddd` | mute decided ahead, three registers | **aborts** | 16,798 | 12,554 |
| `bbf606f` | class input registers | completes | 16,686 | 12,367 |
| `570087c` | mute in one register (release 2.0) | **aborts** | 16,825 | 12,556 |

The abort comes and goes with changes far from each other (the output stage in `fff2ddd`, the class input
of the passes in `bbf606f`), so no one structure of ours brings it. The run with the temporary files kept
(`abc9 -nocleanup`) reproduces it with `yosys-abc` alone in about 10 s, and it depends on the mapping that
`&mfs` is given: the same input completes with `&dch -r` in place of `&dch -f -r`, or with `&mfs -a` or
`&mfs -d`. The assertion is in ABC, not in our netlist, and the ABC shipped with this Yosys has it.

## Workaround

`make synth` now gives abc9 its own default script with a redundancy-removal pass of `&mfs` (`-d`) ahead of
the full one:

```
&scorr; &sweep; &dc2; &dch -f -r; &ps; &if -W 300 -v; &mfs -d; &mfs
```

Both passes complete on release 2.0's sources. Where the default script completes, the two passes give its
result to within three LUTs (commit `17fa37a`: 16,690 LUT4 and 12,372 CCU2C with the default script, 16,687
and 12,372 with this one), so nothing is lost to the workaround. `tools/synth_log_check.py` now runs after
Yosys in `make synth` and after release 1.0's synthesis in `make fallback`. It fails the stage on a failed
or aborted ABC call, an `ERROR` line or a log without Yosys's closing line, and its tests
(`tests/tools/test_synth_log_check.py`) fail it on an excerpt of the aborted log.

## Resources

| Netlist of `570087c` | LUT4 cells | CCU2C | LUT4 after packing | Over release 1.0 (41,779) |
|---|---|---|---|---|
| release 2.0, without `&mfs` | 16,825 | 12,556 | 46,432 | +4,653 (11.1%) |
| `&mfs -d` only | 16,734 | 12,478 | 46,139 | +4,360 (10.4%) |
| `&mfs -d; &mfs` (now) | 16,721 | 12,366 | 45,852 | +4,073 (9.7%) |

The LUT4 after packing come from `make device-pack`. Against the device pack of commit `97a4830` (45,831),
the mute decided ahead and the class input registers now add 21 LUT4, so almost all of the 601 that release
2.0 showed came from the mapping without `&mfs`. The upgrade is within the estimate of 4,400 LUT4.

## Not run

A netlist mapped without `&mfs` is logically the same design (ABC checks its mapping with `&verify` only
after `&mfs`, so that was not shown for release 2.0's netlist, which the netlist smoke test ran bit-exact).
The new netlist needs its own place and route, which is in the record of the next place and route.
