#!/usr/bin/env python3
"""Figures of a level step or a carrier switched on at the baseband against the commit of its configuration."""

import argparse
import concurrent.futures
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "design"))

import numpy as np  # noqa: E402

import defaults  # noqa: E402
from fawnmodel import host, metrics, path, stimulus  # noqa: E402

PLAN = "4c20"
FULL_SCALE_18 = 1 << 17


def configuration(plan):
    values = host.registers(plan)
    thresholds = [values[f"PASS{n}_THRESHOLD"] for n in (1, 2, 3)]
    return host.path_config(plan, thresholds, defaults.PASS_WINDOW, defaults.PASS_ENABLE, defaults.PASS_PREEMPT)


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


def one_case(job):
    name, before, after, commit_first, args = job
    first, last = args.event, args.event + args.between
    step, commit = (last, first) if commit_first else (first, last)
    low, high = configuration(before), configuration(after)
    band_a, band_b = stepped_bands(before, after, step, args.samples, args.seed)
    epochs = [(0, low), (4 * commit, high)]
    table0, table1 = host.plan_tables(after)
    result = path.run_path(band_a, band_b, epochs, (table0, table0), tables1=(table1, table1))

    # the samples between the two events
    span = slice(4 * first, 4 * last)
    rows = symbols_inside(args.samples, first, last)
    reference = metrics.as_complex(result.x1)
    corrected = metrics.as_complex(result.passes[2])
    ideal = ideal_composite(result, high)
    words = 2.0 * metrics.as_complex((result.dac_i, result.dac_q))
    figures = {"case": name, "order": "commit first" if commit_first else "baseband first",
               "step_band_sample": step, "commit_index": 4 * commit, "symbols": int(rows.sum()),
               "papr_dac": metrics.papr_db(words[span]),
               "rms_dac_dbfs": 10 * np.log10(np.mean(np.abs(words[span] / 2) ** 2) / 32768.0 ** 2)}
    x1 = np.concatenate([result.x1[0][span], result.x1[1][span]])
    figures["x1_saturated"] = int(np.count_nonzero((x1 == FULL_SCALE_18 - 1) | (x1 == -FULL_SCALE_18)))
    dac = np.concatenate([result.dac_i[span], result.dac_q[span]]).astype(np.int64)
    figures["dac_saturated"] = int(np.count_nonzero((dac == 32767) | (dac == -32768)))
    # the carriers that the baseband sends between the events
    for carrier in host.stimulus_carriers(before if commit_first else after):
        figures[f"evm_{carrier.name}"] = carrier_evm(corrected, reference, high, carrier, args.samples, rows)
        figures[f"evm_dac_{carrier.name}"] = carrier_evm(words, ideal, high, carrier, args.samples, rows)
    for p, info in enumerate(result.info, start=1):
        peaks = np.array([n0 for n0, _ in info["allocations"]], dtype=np.int64)
        inside = (peaks >= 4 * first) & (peaks < 4 * last)
        classes = np.asarray(info["classes"])
        candidates = np.asarray(info["candidates"])
        figures[f"candidates_{p}"] = int(np.count_nonzero((candidates >= 4 * first) & (candidates < 4 * last)))
        figures[f"granted_{p}"] = int(np.count_nonzero(inside))
        figures[f"class1_{p}"] = int(np.count_nonzero(inside & (classes == 1)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=4 * stimulus.SLOT_SAMPLES,
                        help="band samples per run, a multiple of 15360")
    parser.add_argument("--event", type=int, default=2 * stimulus.SLOT_SAMPLES,
                        help="band sample of the first event, a multiple of 4")
    parser.add_argument("--between", type=int, default=stimulus.SLOT_SAMPLES,
                        help="band samples from the first event to the second, a multiple of 4")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()
    if args.event % 4 or args.between % 4 or args.event + args.between > args.samples:
        raise SystemExit("both events must lie on multiples of 4 band samples inside the record")

    reference = host.operating_point(PLAN)
    cases = [
        ("steady at -11 dBFS", reference, reference),
        ("level step -21 to -11 dBFS", host.operating_point(PLAN, -21.0, -21.0), reference),
        ("B1 switched on", host.operating_point(PLAN, off=("B1",)), reference),
    ]
    jobs = [(name, before, after, order, args) for name, before, after in cases for order in (False, True)
            if not (before is after and order)]
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(one_case, jobs))

    print(f"plan {PLAN}, seed {args.seed}, events at band samples {args.event} and {args.event + args.between} "
          f"({args.between / stimulus.BAND_RATE * 1e6:.0f} us apart), figures over the samples between them")
    carriers = [c.name for c in host.stimulus_carriers(reference)]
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
    if args.json:
        Path(args.json).write_text(json.dumps({"args": vars(args), "cases": rows}, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
