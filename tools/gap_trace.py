#!/usr/bin/env python3
"""Where the gap rise of a corner and seed comes from: its spectrum segments, pulses and saturated DAC words."""

import argparse
import concurrent.futures
import fnmatch
import json
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "design"))

import numpy as np  # noqa: E402

import defaults  # noqa: E402
import model_run  # noqa: E402
import range_trace  # noqa: E402
from fawnmodel import cfr, host, metrics, path, stimulus  # noqa: E402

SEGMENT = metrics.PSD_SIZE
STEP = SEGMENT // 2
NEAR = cfr.WINDOW_MAX


def configuration(corner, changes):
    """path.Config of the host's registers at the corner with KEY=VALUE changes (PASSn_PREEMPT is the CTRL bit)."""
    values = host.registers(corner)
    for n in (1, 2, 3):
        values[f"PASS{n}_PREEMPT"] = defaults.PASS_PREEMPT[n - 1]
        values[f"PASS{n}_WINDOW"] = defaults.PASS_WINDOW[n - 1]
    for change in changes:
        key, _, value = change.partition("=")
        if key not in values:
            raise SystemExit(f"no register {key} at {corner.name}")
        values[key] = int(value)
    passes = tuple(cfr.PassConfig(bool(defaults.PASS_ENABLE[p]), values[f"PASS{p + 1}_THRESHOLD"],
                                  values[f"PASS{p + 1}_WINDOW"], values[f"PASS{p + 1}_WEIGHT_A"],
                                  bool(values[f"PASS{p + 1}_PREEMPT"]), share1=values[f"PASS{p + 1}_SHARE1"],
                                  weight_a1=values[f"PASS{p + 1}_WEIGHT_A1"])
                   for p in range(3))
    offsets = tuple(values[f"OFFSET_{name}"] for name in host.CARRIER_NAMES)
    return path.Config(values["FREQ_A"], values["FREQ_B"], 0, passes, offsets=offsets, gain=values["COMPOSITE_GAIN"])


def segment_energy(samples, gap):
    """Gap energy of every Welch segment of metrics.psd, whose sum over the segments gives its gap figures."""
    window = np.hanning(SEGMENT)
    count = (len(samples) - SEGMENT) // STEP + 1
    energy = np.empty(count)
    for first in range(0, count, 64):
        starts = STEP * np.arange(first, min(first + 64, count))
        frames = samples[starts[:, None] + np.arange(SEGMENT)[None, :]] * window
        energy[first:first + len(starts)] = (np.abs(np.fft.fft(frames, axis=1)[:, gap]) ** 2).sum(axis=1)
    return energy


def pulse_waves(config, info, tabs, rows):
    """Complex pulses in LSB of the pass's grants at rows, as the generators made them, a cut pulse shortened."""
    peak, pick, classes, kept, c_i, c_q = range_trace.grant_pulses(config, info, tabs, rows)
    waves = (c_i + 1j * c_q) / 4
    waves[np.arange(cfr.PULSE_LEN)[None, :] >= kept[:, None]] = 0
    return peak, classes, kept, np.abs(info["alpha"][pick] @ np.array([1, 1j])), waves


def gap_energy(waves, gap):
    """Gap energy of each isolated pulse, in the units of a sample's squared magnitude."""
    return (np.abs(np.fft.fft(waves, SEGMENT, axis=1)[:, gap]) ** 2).sum(axis=1) / SEGMENT


def busy(info, n):
    """Generators of the pass that the allocator holds busy for a candidate at n."""
    cut = {n0: taps for n0, _, taps in info["preempted"]}
    return sum(1 for n0, _ in info["allocations"] if n0 < n < n0 + cut.get(n0, cfr.PULSE_LEN))


def fates(info, n):
    """Candidates of the pass within NEAR samples of n and what the allocator did with each."""
    granted = {n0: (gen, cls) for (n0, gen), cls in zip(info["allocations"], info["classes"])}
    cut = {n0: taps for n0, _, taps in info["preempted"]}
    dropped = set(int(d) for d in info["dropped"])
    found = []
    for c in info["candidates"][np.abs(info["candidates"] - n) <= NEAR]:
        c = int(c)
        if c in granted:
            gen, cls = granted[c]
            state = f"class {cls} on generator {gen}" + (f", cut after {cut[c]} taps" if c in cut else "")
        else:
            state = "dropped" if c in dropped else "not granted"
        found.append(f"{c - n:+d}: {state}")
    return found


ALLOCATE = cfr.allocate_by_power
RUN_PASS = cfr.run_pass


def study_allocator(config, level, margin, generators):
    """Allocator rules that no register sets: generators per pass, and in every pass whose PREEMPT
    bit is set, only a candidate with |x| above level preempts and only a pulse whose peak was at
    most margin over the pass's threshold is a victim (None for the specified rule)."""
    def run_pass(xi, xq, cfg, *args, **kwargs):
        settings = cfg[0][1]
        count = generators[[id(c) for c in config.passes].index(id(settings))]

        # A protected peak gets the largest key, so no candidate's key is strictly larger than its own.
        def allocate(cands, power, *rest):
            power = np.asarray(power, dtype=np.int64)
            *head, enabled = rest
            if level is not None:
                enabled = np.asarray(enabled, dtype=bool) & (power > level * level)
            if margin is not None:
                power = np.where(power > (settings.threshold + margin) ** 2, (1 << 36) - 1, power)
            return ALLOCATE(cands, power, *head, enabled)

        cfr.allocate_by_power = allocate
        try:
            return RUN_PASS(xi, xq, cfg, *args, generators=count, **kwargs)
        finally:
            cfr.allocate_by_power = ALLOCATE

    cfr.run_pass = run_pass


def worst_segments(result, config, tabs, gap, top):
    """The segments of the pass 3 gap figure with the most excess over the uncorrected composite, with
    each pass's counts there and the pulses that would put the most into the gap alone."""
    streams = [metrics.as_complex(result.x1)] + [metrics.as_complex(out) for out in result.passes]
    ref, out = segment_energy(streams[0], gap), segment_energy(streams[3], gap)
    steps = [segment_energy(streams[p + 1] - streams[p], gap) for p in range(3)]
    excess = out - ref
    record = ref.sum() / (len(ref) * np.sum(np.hanning(SEGMENT) ** 2) * SEGMENT) * len(streams[0])
    segments = []
    for s in np.argsort(excess)[::-1][:top]:
        first, last = STEP * int(s), STEP * int(s) + SEGMENT
        counts, pulses = [], []
        for p, info in enumerate(result.info):
            near = [r for r, (n0, _) in enumerate(info["allocations"])
                    if first - cfr.H_MAX <= n0 < last + cfr.H_MAX]
            granted = [r for r in near if first <= info["allocations"][r][0] < last]
            counts.append({"candidates": int(np.count_nonzero((info["candidates"] >= first)
                                                              & (info["candidates"] < last))),
                           "granted": len(granted),
                           "class1": sum(info["classes"][r] for r in granted),
                           "dropped": sum(1 for d in info["dropped"] if first <= d < last),
                           "cut": sum(1 for n0, _, _ in info["preempted"] if first <= n0 < last)})
            if near:
                peak, classes, kept, alpha, waves = pulse_waves(config, info, tabs, near)
                for n0, cls, taps, size, energy in zip(peak, classes, kept, alpha, gap_energy(waves, gap)):
                    pulses.append({"pass": p + 1, "peak": int(n0), "class": int(cls), "taps": int(taps),
                                   "alpha": float(size), "gap_share": float(energy / record)})
        pulses.sort(key=lambda item: -item["gap_share"])
        segments.append({"first": first, "excess_share": float(excess[s] / excess.sum()),
                         "rise_without": 10 * math.log10((out.sum() - out[s]) / (ref.sum() - ref[s])),
                         "pass_steps": [float(step[s] / ref[s]) for step in steps],
                         "peak_in": float(np.abs(streams[0][first:last]).max()),
                         "peak_out": float(np.abs(streams[3][first:last]).max()),
                         "passes": counts, "pulses": pulses[:top]})
    return segments


def saturated_words(result, config):
    """Every saturated DAC word with the magnitudes before and after each pass and the candidates near it."""
    streams = [metrics.as_complex(result.x1)] + [metrics.as_complex(out) for out in result.passes]
    dac = np.concatenate([result.dac_i, result.dac_q]).astype(np.int64)
    words = []
    for index in np.flatnonzero((dac == 32767) | (dac == -32768)):
        n = int(index % len(result.dac_i))
        component = "IQ"[int(index // len(result.dac_i))]
        words.append({"sample": n, "component": component,
                      "magnitudes": [float(abs(stream[n])) for stream in streams],
                      "word_lsb": float(streams[3][n].real if component == "I" else streams[3][n].imag),
                      "thresholds": [c.threshold for c in config.passes],
                      "busy": [busy(info, n) for info in result.info],
                      "fates": [fates(info, n) for info in result.info]})
    return words


def one_trace(job):
    name, seed, changes, (level, margin, generators), top, samples = job
    corner = model_run.range_corners([model_run.corner_base(name)])[name][1]
    config = configuration(corner, changes)
    scale = config.passes[2].threshold / host.reference_thresholds(corner)[2]
    study_allocator(config, level and round(level * scale), margin and round(margin * scale), generators)
    tabs = host.plan_tables(corner)
    band_a, band_b = host.stimulus_bands(corner, samples, seed)
    result = path.run_path((band_a.i, band_a.q), (band_b.i, band_b.q), [(0, config)], (tabs[0], tabs[0]),
                           tables1=(tabs[1], tabs[1]))
    figures = metrics.evaluate(result, config, samples, host.stimulus_carriers(corner))
    for p, info in enumerate(result.info, start=1):
        figures[f"preempted_{p}"] = len(info["preempted"])

    # the DAC words rounded from the pass 3 output without saturation
    centres = (metrics.frequency(config.freq_a), metrics.frequency(config.freq_b))
    unsaturated = metrics.dac_scale(result) * metrics.as_complex([path.round_gain(v, result.gain)
                                                                  for v in result.passes[2]])
    freq, density = metrics.psd(unsaturated)
    _, rounded = metrics.psd(metrics.rounded_reference(result))
    _, gap = metrics.regions(freq, centres)

    study = (([f"preempt above {level}"] if level else []) + ([f"victims within {margin}"] if margin else [])
             + ([f"generators {' '.join(map(str, generators))}"] if list(generators) != [cfr.NUM_GENS] * 3 else []))
    return {"corner": name, "seed": seed, "changes": list(changes) + study,
            "figures": {key: float(value) for key, value in figures.items()},
            "gap_dac_unsaturated": metrics.power_ratio_db(density, rounded, gap),
            "segments": worst_segments(result, config, tabs, gap, top),
            "saturated": saturated_words(result, config)}


def show(trace):
    figures = trace["figures"]
    evm = max((key for key in figures if key.startswith("evm_") and len(key) == 6), key=lambda key: figures[key])
    print(f"\n{trace['corner']} seed {trace['seed']}" + (f", {', '.join(trace['changes'])}" if trace["changes"] else "")
          + f": PAPR {figures['papr_out']:.3f} dB, {evm[4:]} EVM {figures[evm]:.2f}%, gap {figures['gap_change']:+.3f}"
          f" dB at pass 3, {figures['gap_change_dac']:+.3f} dB at the DAC words "
          f"({trace['gap_dac_unsaturated']:+.3f} dB unsaturated), {len(trace['saturated'])} saturated words, drops "
          + "/".join(f"{figures[f'dropped_{p}']:.0f}" for p in (1, 2, 3)) + ", cuts "
          + "/".join(f"{figures[f'preempted_{p}']:.0f}" for p in (1, 2, 3)))
    for segment in trace["segments"]:
        print(f"  segment at {segment['first']}: {100 * segment['excess_share']:.1f}% of the excess, gap "
              f"{segment['rise_without']:+.3f} dB without it, pass steps "
              + " ".join(f"{v:.2f}" for v in segment["pass_steps"])
              + f" of its reference, peak {segment['peak_in']:.0f} in, {segment['peak_out']:.0f} out")
        for p, counts in enumerate(segment["passes"], start=1):
            print(f"    pass {p}: " + ", ".join(f"{key} {value}" for key, value in counts.items()))
        for pulse in segment["pulses"]:
            print(f"    pulse pass {pulse['pass']} at {pulse['peak']}, class {pulse['class']}, {pulse['taps']} taps, "
                  f"|alpha| {pulse['alpha']:.0f} LSB: {100 * pulse['gap_share']:.2f}% of the record's gap")
    for word in trace["saturated"]:
        print(f"  saturated {word['component']} at {word['sample']}: {word['word_lsb']:.0f} LSB, |x| "
              + " ".join(f"{v:.0f}" for v in word["magnitudes"]) + ", thresholds "
              + " ".join(map(str, word["thresholds"])) + ", busy " + " ".join(map(str, word["busy"])))
        for p, found in enumerate(word["fates"], start=1):
            print(f"    pass {p} candidates " + ("; ".join(found) if found else "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corners", nargs="+",
                        help="corners of tools/model_run.py by name or pattern, as in 4c20@-11/-11,A+3dB or '4c20@*dB'")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--set", nargs="*", default=[], metavar="KEY=VALUE",
                        help="register values in place of the host's (PASSn_PREEMPT for PASSn_CTRL.PREEMPT)")
    parser.add_argument("--preempt-level", type=int, metavar="LSB",
                        help="only a candidate with |x| above this may preempt, in LSB at the reference thresholds")
    parser.add_argument("--victim-margin", type=int, metavar="LSB",
                        help="only a pulse whose peak was at most this over its pass's threshold may be cut, in LSB "
                             "at the reference thresholds")
    parser.add_argument("--generators", type=int, nargs=3, default=[cfr.NUM_GENS] * 3, metavar="COUNT",
                        help="pulse generators in passes 1 to 3")
    parser.add_argument("--top", type=int, default=3, help="segments, and pulses in each, to list")
    parser.add_argument("--samples", type=int, default=model_run.DEFAULT_BAND_SAMPLES)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--json")
    args = parser.parse_args()
    stimulus.check_length(args.samples)

    names = []
    for pattern in args.corners:
        found = [name for name in model_run.range_corners(model_run.FOUR_CARRIER_PLANS + model_run.RELEASE_PLANS)
                 if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            raise SystemExit(f"no corner matches {pattern}")
        names += [name for name in found if name not in names]
    study = (args.preempt_level, args.victim_margin, tuple(args.generators))
    jobs = [(name, seed, args.set, study, args.top, args.samples) for name in names for seed in args.seeds]
    traces = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for trace in pool.map(one_trace, jobs):
            show(trace)
            traces.append(trace)
    if args.json:
        Path(args.json).write_text(json.dumps(traces, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
