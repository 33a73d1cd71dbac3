# Model run: preemption in pass 3 as the default

Commit `e261864` builds the allocator rule of the run record *Model study: peaks that every pass drops* into the
RTL and makes it the default: PASS3_CTRL bit 1 set, passes 1 and 2 first come. `make model-run` ran the model over
seeds 1 to 20 at both band plans with that default (2,457,600 composite samples per run, -11.0 dBFS per band).

| Figure, worst of 20 seeds | -30/+30 MHz | -20/+20 MHz | Before (commit `e07752b`) |
|---|---|---|---|
| PAPR at 0.01%, output samples | 6.97 dB | 6.99 dB | 6.97 / 6.99 dB |
| PAPR, four-times interpolated | 8.74 dB | 7.95 dB | 8.74 / 7.95 dB |
| EVM, worst band | 3.91% | 4.40% | 3.91 / 4.40% |
| Gap change at the pass 3 output | +0.066 dB | +0.123 dB | +0.066 / +0.123 dB |
| Gap change at the DAC words | -0.056 dB | -0.063 dB | **+4.21 / +1.13 dB** |
| Saturated DAC words, all seeds | 0 | 0 | 2 / 3 |
| Pass 3 drops, all seeds | 1 | 4 | 9 / 44 |
| Pass 3 preemptions, all seeds | 8 | 40 | none |

```
targets missed at +-30 MHz: evm_a, evm_b
targets missed at +-20 MHz: evm_a, evm_b
every missed target is a listed miss
```

The figures are those of the study's row *Preemption, pass 3 only*, so the model option and the built default
agree. The gap at the DAC words is now met on all 40 runs, and the Makefile no longer lists it as a miss. PAPR, EVM
and the pass 3 gap did not move. Passes 1 and 2 preempt nothing, since their enable bits are clear.

The RTL follows the same rule bit for bit in the unit cases `pass_preempt`, `pass_preempt_tie`,
`pass_preempt_equal_victims`, `pass_preempt_cut`, `pass_preempt_random` and `pass_preempt_off`, and at the top
level in `preempt_pass3` (pass 3's threshold lowered by register writes, PASS3_DROPS read as 41 drops and 44
preemptions, equal to the model) and `preempt_off`. The new cases failed on the allocator without preemption
(for example 5,460 of 11,200 DAC words of `preempt_pass3` differed). `formal/run.py` proves the restructured
allocator equal to the rule in its `spaced` and `unconstrained` tasks, runs `short` from reset and reaches a drop,
a preemption and a preemption on the victim's last sample in `reach`.

## Timing of the pass alone

`cfr_pass` synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed with `nextpnr-ecp5 --out-of-context
--placer static --freq 163` on three seeds:

| Seed | Without preemption | With preemption |
|---|---|---|
| 1 | 185.53 MHz | 192.01 MHz |
| 2 | 174.67 MHz | 175.53 MHz |
| 3 | 186.29 MHz | 185.91 MHz |

The worst paths with preemption all end at a generator's sine table EBR output. The allocator is on none of them.
One pass grew from 8,683 to 8,846 LUT4s and from 6,328 to 6,460 flip-flops, with the same 10 EBRs and 37
multipliers.

## Not run

Preemption at band levels other than -11.0 dBFS with the built default (the study ran -10.5 and -11.5 dBFS with
the model option), and more than 20 seeds.
