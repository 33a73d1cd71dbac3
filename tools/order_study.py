#!/usr/bin/env python3
"""Figures of a level change or a carrier switched on or off at the baseband against the commit of its configuration."""

import argparse
import concurrent.futures
import json
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "design"))

import numpy as np  # noqa: E402

import defaults  # noqa: E402
from fawnmodel import host, metrics, path, stimulus  # noqa: E402
from model_run import TARGETS  # noqa: E402

PLAN = "4c20"
FULL_SCALE_18 = 1 << 17
DIRECTIONS = ("rise", "fall", "both")
EMISSION_KEYS = ("gap_change", "gap_change_dac", "outer_change", "outer_change_dac")
MISS_LABELS = {"papr_dac": "PAPR", "gap_change": "gap p3", "gap_change_dac": "gap DAC", "outer_change": "out p3",
               "outer_change_dac": "out DAC"}

# The signal figures leave out this many composite samples at each end of the interval, more than
# the reach of a pulse (100) and of the upsamplers' response (46), so that no sample there still
# holds the other level's signal or a pulse decided under the other configuration.
EDGE = 160

# the host's rule: commit first when power rises, baseband first when it falls
RULE_COMMIT_FIRST = {"rise": True, "fall": False}


def configuration(plan):
    values = host.registers(plan)
    thresholds = [values[f"PASS{n}_THRESHOLD"] for n in (1, 2, 3)]
    return host.path_config(plan, thresholds, defaults.PASS_WINDOW, defaults.PASS_ENABLE, defaults.PASS_PREEMPT)


def study_cases(direction):
    """(name, operating point before, after, direction) of every case, the steady one first."""
    reference = host.operating_point(PLAN)
    low = host.operating_point(PLAN, -21.0, -21.0)
    b1_off = host.operating_point(PLAN, off=("B1",))
    cases = [("steady at -11 dBFS", reference, reference, None)]
    if direction in ("rise", "both"):
        cases += [("level step -21 to -11 dBFS", low, reference, "rise"),
                  ("B1 switched on", b1_off, reference, "rise")]
    if direction in ("fall", "both"):
        cases += [("level step -11 to -21 dBFS", reference, low, "fall"),
                  ("B1 switched off", reference, b1_off, "fall")]
    return cases


def stepped_bands(before, after, step, samples, seed):
    """Band streams of the operating point before up to band sample step and of the one after from there."""
    old = stimulus.carrier_pair(samples, seed, host.stimulus_carriers(before))
    new = stimulus.carrier_pair(samples, seed, host.stimulus_carriers(after))
    return [(np.concatenate([o.i[:step], n.i[step:]]), np.concatenate([o.q[:step], n.q[step:]]))
            for o, n in zip(old, new)]


def ideal_composite(result, config):
    """Placed sum of both bands without the gain and the 18-bit saturation, in composite LSB."""
    n = len(result.x1[0])
    pa = path.place(*result.up_a, path.nco_phase(np.full(n, config.freq_a, dtype=np.int64), [0]))
    pb = path.place(*result.up_b, path.nco_phase(np.full(n, config.freq_b, dtype=np.int64), [0]))
    return (pa[0] + pb[0]) + 1j * (pa[1] + pb[1])


def symbols_inside(samples, first, last):
    """Rows of the OFDM symbols whose whole record lies in band samples first..last - 1."""
    return np.array([start >= first and start + cp + stimulus.FFT_SIZE <= last
                     for start, cp in stimulus.symbol_layout(samples)])


def carrier_evm(output, reference, config, carrier, samples, rows):
    out = metrics.carrier_demodulate(output, config, carrier, samples)
    ref = metrics.carrier_demodulate(reference, config, carrier, samples)
    rows = rows[:len(out)]
    return 100 * np.sqrt(np.sum(np.abs(out[rows] - ref[rows]) ** 2) / np.sum(np.abs(ref[rows]) ** 2))


def target_misses(figures, carriers):
    """Targets that the figures over the interval miss."""
    limits = {"papr_dac": TARGETS["papr_out"]}
    limits.update({key: TARGETS[key] for key in EMISSION_KEYS})
    limits.update({f"evm_{c.name}": 100 * c.allowance for c in carriers})
    return [key for key, limit in limits.items() if figures[key] > limit]


def one_case(job):
    name, before, after, direction, commit_first, seed, between, args = job
    first, last = args.event, args.event + between
    step, commit = (last, first) if commit_first else (first, last)
    low, high = configuration(before), configuration(after)
    band_a, band_b = stepped_bands(before, after, step, args.samples, seed)
    epochs = [(0, low), (4 * commit, high)]
    table0, table1 = host.plan_tables(after)
    result = path.run_path(band_a, band_b, epochs, (table0, table0), tables1=(table1, table1))

    # the samples between the two events
    span = slice(4 * first + EDGE, 4 * last - EDGE)
    rows = symbols_inside(args.samples, first, last)
    reference = metrics.as_complex(result.x1)
    corrected = metrics.as_complex(result.passes[2])
    ideal = ideal_composite(result, high)
    words = 2.0 * metrics.as_complex((result.dac_i, result.dac_q))
    rule = None if direction is None else commit_first == RULE_COMMIT_FIRST[direction]
    figures = {"case": name, "direction": direction, "order": "commit first" if commit_first else "baseband first",
               "rule": rule, "seed": seed, "between": between,
               "step_band_sample": step, "commit_index": 4 * commit, "symbols": int(rows.sum()),
               "papr_dac": metrics.papr_db(words[span]), "papr_in": metrics.papr_db(reference[span]),
               "rms_dac_dbfs": 10 * np.log10(np.mean(np.abs(words[span] / 2) ** 2) / 32768.0 ** 2)}
    x1 = np.concatenate([result.x1[0][span], result.x1[1][span]])
    figures["x1_saturated"] = int(np.count_nonzero((x1 == FULL_SCALE_18 - 1) | (x1 == -FULL_SCALE_18)))
    dac = np.concatenate([result.dac_i[span], result.dac_q[span]]).astype(np.int64)
    figures["dac_saturated"] = int(np.count_nonzero((dac == 32767) | (dac == -32768)))

    # gap and outer region against the pass 1 input of the same samples
    centres = (metrics.frequency(high.freq_a), metrics.frequency(high.freq_b))
    scaled = metrics.dac_stream(result)[span]
    rounded = metrics.rounded_reference(result)[span]
    figures["gap_change"] = metrics.gap_change_db(corrected[span], reference[span], centres)
    figures["gap_change_dac"] = metrics.gap_change_db(scaled, rounded, centres)
    figures["outer_change"] = metrics.outer_change_db(corrected[span], reference[span], centres)
    figures["outer_change_dac"] = metrics.outer_change_db(scaled, rounded, centres)

    # committed threshold against the one the host derives for the stimulus between the events
    sent, held = (before, high) if commit_first else (after, low)
    matching = host.derived_thresholds(sent, held.gain)[0]
    figures["gain"] = held.gain
    figures["gain_sent"] = host.composite_gain(sent)
    figures["threshold"] = held.passes[0].threshold
    figures["threshold_offset_db"] = 20 * math.log10(held.passes[0].threshold / matching)

    # the carriers that the baseband sends between the events
    carriers = host.stimulus_carriers(sent)
    for carrier in carriers:
        figures[f"evm_{carrier.name}"] = carrier_evm(corrected, reference, high, carrier, args.samples, rows)
        figures[f"evm_dac_{carrier.name}"] = carrier_evm(words, ideal, high, carrier, args.samples, rows)
    for p, info in enumerate(result.info, start=1):
        peaks = np.array([n0 for n0, _ in info["allocations"]], dtype=np.int64)
        inside = (peaks >= span.start) & (peaks < span.stop)
        classes = np.asarray(info["classes"])
        candidates = np.asarray(info["candidates"])
        figures[f"candidates_{p}"] = int(np.count_nonzero((candidates >= span.start) & (candidates < span.stop)))
        figures[f"granted_{p}"] = int(np.count_nonzero(inside))
        figures[f"class1_{p}"] = int(np.count_nonzero(inside & (classes == 1)))
    plan = host.plan_by_name(PLAN)
    figures["misses"] = target_misses(figures, [plan.carrier(c.name) for c in carriers])
    return figures


def seed_text(seeds):
    if len(seeds) == 1:
        return f"seed {seeds[0]}"
    if seeds == list(range(seeds[0], seeds[-1] + 1)):
        return f"seeds {seeds[0]} to {seeds[-1]}"
    return "seeds " + ", ".join(str(s) for s in seeds)


def print_runs(rows, carriers):
    head = (f"{'case':28s}{'order':>16s}{'PAPR':>7s}{'RMS':>8s}"
            + "".join(f"{'EVM ' + c:>9s}" for c in carriers) + "".join(f"{'DAC ' + c:>9s}" for c in carriers)
            + "".join(f"{'grants ' + str(p):>10s}" for p in (1, 2, 3))
            + f"{'class 1':>9s}{'x1 sat':>8s}{'DAC sat':>8s}")
    print(head)
    print("-" * len(head))
    for row in rows:
        print(f"{row['case']:28s}{row['order']:>16s}{row['papr_dac']:>7.2f}{row['rms_dac_dbfs']:>8.2f}"
              + "".join(f"{row['evm_' + c]:>9.2f}" if 'evm_' + c in row else f"{'off':>9s}" for c in carriers)
              + "".join(f"{row['evm_dac_' + c]:>9.2f}" if 'evm_dac_' + c in row else f"{'off':>9s}"
                        for c in carriers)
              + "".join(f"{row[f'granted_{p}']:>10d}" for p in (1, 2, 3))
              + f"{sum(row[f'class1_{p}'] for p in (1, 2, 3)):>9d}{row['x1_saturated']:>8d}{row['dac_saturated']:>8d}")
    print("EVM: pass 3 output against the pass 1 input in %, DAC: DAC words against the placed sum without gain "
          "or saturation in %, PAPR at 0.01% of the DAC words in dB, RMS of the DAC words in dBFS")


def spread_text(values, form):
    low, high = min(values), max(values)
    return form.format(low) if form.format(low) == form.format(high) else f"{form.format(low)}..{form.format(high)}"


def print_summary(rows, carriers, seeds):
    """One line per case and order with the spread over the seeds and the count of seeds missing each target."""
    groups = {}
    for row in rows:
        groups.setdefault((row["case"], row["order"]), []).append(row)
    head = (f"{'case':28s}{'order':>16s}{'rule':>6s}{'PAPR':>13s}{'worst EVM':>17s}{'gap p3':>8s}{'gap DAC':>8s}"
            f"{'out p3':>8s}{'out DAC':>8s}{'grants':>14s}{'class 1':>10s}{'DAC sat':>8s}{'T/T0':>7s}  misses of "
            f"{len(seeds)}")
    print(head)
    print("-" * len(head))
    for (case, order), group in groups.items():
        evm = [max((row[f"evm_{c}"], c) for c in carriers if f"evm_{c}" in row) for row in group]
        worst = max(evm)
        misses = {}
        for row in group:
            for key in row["misses"]:
                misses[key] = misses.get(key, 0) + 1
        rule = "" if group[0]["rule"] is None else ("yes" if group[0]["rule"] else "no")
        print(f"{case:28s}{order:>16s}{rule:>6s}"
              f"{spread_text([row['papr_dac'] for row in group], '{:.2f}'):>13s}"
              f"{spread_text([e for e, _ in evm], '{:.2f}') + ' ' + worst[1]:>17s}"
              + "".join(f"{max(row[key] for row in group):>+8.2f}" for key in EMISSION_KEYS)
              + f"{spread_text([sum(row[f'granted_{p}'] for p in (1, 2, 3)) for row in group], '{:d}'):>14s}"
              + f"{spread_text([sum(row[f'class1_{p}'] for p in (1, 2, 3)) for row in group], '{:d}'):>10s}"
              + f"{max(row['dac_saturated'] for row in group):>8d}{group[0]['threshold_offset_db']:>+7.2f}  "
              + (", ".join(f"{MISS_LABELS.get(key, key.replace('evm_', 'EVM '))} {count}"
                           for key, count in misses.items()) or "none"))
    print("PAPR at 0.01% of the DAC words in dB and EVM from CFR in %, lowest..highest seed; gap and outer (out) "
          "change in dB at the pass 3 output (p3) and the DAC words, highest seed; grants and class 1 pulses of "
          "passes 1 to 3; T/T0: committed pass 1 threshold over the one derived for the stimulus sent, in dB")


def parse_args(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--samples", type=int,
                        help="band samples per run, a multiple of 15360 (default: four slots, or one slot "
                             "past the latest second event)")
    parser.add_argument("--event", type=int, default=2 * stimulus.SLOT_SAMPLES,
                        help="band sample of the first event, a multiple of 4")
    parser.add_argument("--between", type=int, nargs="+", default=[stimulus.SLOT_SAMPLES],
                        help="band samples from the first event to the second, each a multiple of 4")
    parser.add_argument("--direction", choices=DIRECTIONS, default="rise",
                        help="rise: level up and B1 on, fall: level down and B1 off")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args(argv)

    if args.samples is None:
        latest = args.event + max(args.between) + stimulus.SLOT_SAMPLES
        args.samples = max(4, -(-latest // stimulus.SLOT_SAMPLES)) * stimulus.SLOT_SAMPLES
    if args.samples <= 0 or args.samples % stimulus.SLOT_SAMPLES:
        parser.error(f"--samples must be a positive multiple of {stimulus.SLOT_SAMPLES}")
    if (args.event <= 0 or args.event % 4 or any(b <= 0 or b % 4 for b in args.between)
            or args.event + max(args.between) > args.samples):
        parser.error("both events must lie on multiples of 4 band samples inside the record")
    shortest = (metrics.PSD_SIZE + 2 * EDGE) // 4
    for between in args.between:
        if between < shortest or not symbols_inside(args.samples, args.event, args.event + between).any():
            parser.error(f"{between} band samples between the events hold no whole OFDM symbol or are fewer than "
                         f"the {shortest} that a spectrum needs")
    if any(seed < 0 for seed in args.seeds):
        parser.error("seeds are non-negative")
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")
    return args


def main(argv=None):
    args = parse_args(argv)
    cases = study_cases(args.direction)
    jobs = [(name, before, after, direction, order, seed, between, args)
            for between in args.between for seed in args.seeds
            for name, before, after, direction in cases for order in (False, True)
            if not (before is after and order)]
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(one_case, jobs))

    carriers = [c.name for c in host.stimulus_carriers(host.operating_point(PLAN))]
    for between in args.between:
        print(f"plan {PLAN}, {seed_text(args.seeds)}, events at band samples {args.event} and {args.event + between} "
              f"({between / stimulus.BAND_RATE * 1e6:.0f} us apart), figures over the samples between them")
        selected = [row for row in rows if row["between"] == between]
        if len(args.seeds) == 1:
            print_runs(selected, carriers)
        else:
            print_summary(selected, carriers, args.seeds)
    if args.json:
        Path(args.json).write_text(json.dumps({"args": vars(args), "cases": rows}, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
