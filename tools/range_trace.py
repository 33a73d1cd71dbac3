#!/usr/bin/env python3
"""Model runs at points of the operating range with the thresholds and class shares chosen on the command line."""

import argparse
import concurrent.futures
import json
import math
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "design"))

import numpy as np  # noqa: E402

import defaults  # noqa: E402
from fawnmodel import cfr, host, metrics, path, stimulus  # noqa: E402

FULL_SCALE = 65536.0
DEFAULT_BAND_SAMPLES = 20 * stimulus.SLOT_SAMPLES * 2


def point(text):
    """PLAN[@A/B][-OFF...][,A+3dB...] with the band levels in dB below full scale, for example
    4c20@11/11-B1 for host.operating_point("4c20", -11, -11, off=("B1",))."""
    body, *ratios = text.split(",")
    plan, _, rest = body.partition("@")
    levels, *off = rest.split("-") if rest else ("11/11",)
    level_a, level_b = (-float(v) for v in levels.split("/"))
    ratio = [0.0, 0.0]
    for item in ratios:
        ratio["AB".index(item[0])] = float(item[1:].removesuffix("dB"))
    return host.operating_point(plan, level_a, level_b, off=tuple(off), ratio_db=tuple(ratio))


def release21_setting(plan, share):
    """The release 2.1 minimax of the plan, or with share "zero" the same with no class 1 pass."""
    allowance = {c.name: c.allowance for c in plan.carriers}
    passes = () if share == "zero" else plan.class1_passes
    return host.minimax_setting(allowance, host.carrier_powers(plan), host.class_carrier_energy(plan), passes,
                                plan.pass_fractions)


def configuration(plan, thresholds, share, gain=None, step_db=0.0):
    """path.Config of the point. thresholds: "held" (the plan's own), "derived" or three values;
    share: "host" (host.registers), "formula" (release 2.1's minimax), "zero", "uncharged" (the
    host's minimax without the charged slot) or set:W0/W1/S1. gain replaces the host's composite
    gain, with the thresholds derived at it, and step_db moves every threshold."""
    if gain is None:
        gain = host.composite_gain(plan) if plan.operating else 0
    if thresholds == "held":
        values = host.reference_thresholds(plan)
    elif thresholds == "derived":
        values = host.derived_thresholds(plan, gain)
    else:
        values = tuple(thresholds)
    values = tuple(int(math.floor(v * 10 ** (step_db / 20) + 0.5)) for v in values)
    registers = host.registers(plan)
    if share == "host":
        weights = (registers["PASS1_WEIGHT_A"], registers["PASS1_WEIGHT_A1"])
        shares = tuple(registers[f"PASS{n}_SHARE1"] for n in (1, 2, 3))
    elif share.startswith("set:"):
        # set:W0/W1/S1, written as the host writes its own setting
        w0, w1, share1 = (float(v) for v in share[4:].split("/"))
        allowance = {c.name: c.allowance for c in plan.carriers}
        limit, fractions = host.pass_share_limit(plan.class1_passes, plan.pass_fractions)
        setting = host.finish_setting(host.carrier_targets(allowance, host.carrier_powers(plan)),
                                      host.class_carrier_energy(plan), (w0, w1), share1, limit, plan.class1_passes,
                                      fractions, coherence=host.band_coherence(plan))
        weights, shares = setting.weight_registers, setting.share1_registers
    elif share == "uncharged":
        allowance = {c.name: c.allowance for c in plan.carriers}
        setting = host.minimax_setting(allowance, host.carrier_powers(plan), host.class_carrier_energy(plan),
                                       plan.class1_passes, plan.pass_fractions, host.emission_prediction(plan),
                                       host.band_coherence(plan))
        weights, shares = setting.weight_registers, setting.share1_registers
    else:
        setting = release21_setting(plan, share)
        weights, shares = setting.weight_registers, setting.share1_registers
    passes = tuple(cfr.PassConfig(bool(defaults.PASS_ENABLE[p]), int(values[p]), int(defaults.PASS_WINDOW[p]),
                                  weights[0], bool(defaults.PASS_PREEMPT[p]), share1=shares[p], weight_a1=weights[1])
                   for p in range(3))
    offsets = tuple(registers[f"OFFSET_{name}"] for name in host.CARRIER_NAMES)
    return path.Config(registers["FREQ_A"], registers["FREQ_B"], 0, passes, offsets=offsets, gain=gain)


def region_masks(freq, plan):
    """Gap between the inner channel edges, and the spectrum beyond both outer channel edges."""
    _, gap = metrics.regions(freq, plan.band_hz)
    return {"gap": gap, "outer": metrics.outer_region(freq, plan.band_hz)}


def region_power(samples, plan):
    """Power in each region per composite sample, in full-scale units."""
    freq, density = metrics.psd(samples)
    return {name: float(density[mask].sum() / len(freq)) / FULL_SCALE ** 2
            for name, mask in region_masks(freq, plan).items()}


def grant_pulses(config, info, tabs, rows=None):
    """Peaks, classes, kept taps and pulses in quarter LSB of the pass's grants (every grant, or
    those at rows), as the generators made them; a preempted pulse keeps its first taps only."""
    allocations = info["allocations"] if rows is None else [info["allocations"][r] for r in rows]
    peak = np.array([a[0] for a in allocations], dtype=np.int64)
    pick = np.searchsorted(info["candidates"], peak)
    classes = np.asarray(info["classes"]) if rows is None else np.asarray(info["classes"])[rows]
    parts = [np.asarray(info["split"][:, k])[pick] for k in range(4)]
    words = [config.generator_words(cls) for cls in (0, 1)]
    freq_a = np.where(classes == 1, words[1][0], words[0][0])
    freq_b = np.where(classes == 1, words[1][1], words[0][1])
    table = np.where((classes == 1)[:, None], tabs[1][None, :], tabs[0][None, :])
    c_i, c_q = cfr.pulses(*parts, freq_a, freq_b, table)
    cut = {n0: taps for n0, _, taps in info["preempted"]}
    kept = np.array([cut.get(int(n0), cfr.PULSE_LEN) for n0 in peak], dtype=np.int64)
    return peak, pick, classes, kept, c_i, c_q


def pass_totals(n, config, info, tabs):
    """Unrounded sum of the pass's pulses over n samples in quarter LSB, as run_pass builds it."""
    if not info["allocations"]:
        return np.zeros(n), np.zeros(n)
    peak, _, _, kept, c_i, c_q = grant_pulses(config, info, tabs)
    where = peak[:, None] - cfr.H_MAX + np.arange(cfr.PULSE_LEN)[None, :]
    inside = (where >= 0) & (where < n) & (np.arange(cfr.PULSE_LEN)[None, :] < kept[:, None])
    return (np.bincount(where[inside], weights=c_i[inside].astype(float), minlength=n),
            np.bincount(where[inside], weights=c_q[inside].astype(float), minlength=n))


def one_run(job):
    name, thresholds, share, seed, samples, exponent, gain, step_db = job
    if exponent is not None:
        host.COHERENCE = exponent
    plan = point(name)
    config = configuration(plan, thresholds, share, gain, step_db)
    tabs = host.plan_tables(plan)
    # every plan as carriers of its own width, the 20 MHz carriers of plans 30 and 20 included
    band_a, band_b = ((b.i, b.q) for b in stimulus.carrier_pair(samples, seed, host.stimulus_carriers(plan)))
    start = time.time()
    result = path.run_path(band_a, band_b, [(0, config)], (tabs[0], tabs[0]), tables1=(tabs[1], tabs[1]))
    carriers = host.stimulus_carriers(plan)
    figures = metrics.evaluate(result, config, samples, carriers)

    # outer emission, like the gap
    reference = metrics.as_complex(result.x1)
    corrected = metrics.as_complex(result.passes[2])
    dac = metrics.dac_stream(result)
    rounded = metrics.rounded_reference(result)
    powers = {key: region_power(stream, plan) for key, stream in
              (("ref", reference), ("out", corrected), ("dac", dac), ("dac_ref", rounded))}
    for region in ("gap", "outer"):
        figures[f"{region}_power_ref"] = powers["ref"][region]
        figures[f"{region}_rise"] = 10 * math.log10(powers["out"][region] / powers["ref"][region])
        figures[f"{region}_rise_dac"] = 10 * math.log10(powers["dac"][region] / powers["dac_ref"][region])

    # correction split into the pulses' sum and the passes' roundings
    stage = result.x1
    correction = np.zeros(len(reference), dtype=complex)
    rounding = np.zeros(len(reference), dtype=complex)
    busy = []
    measure = []
    for p, info in enumerate(result.info):
        total_i, total_q = pass_totals(len(reference), config, info, tabs)
        ideal = (stage[0] - total_i / 4) + 1j * (stage[1] - total_q / 4)
        output = metrics.as_complex(result.passes[p])
        correction += (total_i + 1j * total_q) / 4
        rounding += output - ideal
        active = np.zeros(len(reference) + 1, dtype=np.int64)
        for n0, _ in info["allocations"]:
            active[max(n0 - cfr.H_MAX, 0)] += 1
            active[min(n0 + cfr.H_MAX + 1, len(reference))] -= 1
        busy.append(float(np.count_nonzero(np.cumsum(active)[:-1])) / len(reference))
        alpha = np.asarray(info["alpha"], dtype=float)
        pick = np.searchsorted(info["candidates"], [a[0] for a in info["allocations"]])
        measure.append(float(np.sum(alpha[pick, 0] ** 2 + alpha[pick, 1] ** 2)) / len(reference) / FULL_SCALE ** 2)
        stage = result.passes[p]
    leak = region_power(correction, plan)
    noise = region_power(rounding, plan)
    for region in ("gap", "outer"):
        figures[f"{region}_leak"] = leak[region]
        figures[f"{region}_rounding"] = noise[region]
    figures["rounding_power"] = float(np.mean(np.abs(rounding) ** 2)) / FULL_SCALE ** 2
    for p in range(3):
        figures[f"busy_{p + 1}"] = busy[p]
        figures[f"measure_{p + 1}"] = measure[p]
    figures["measure"] = sum(measure)
    figures["composite_power"] = float(np.mean(np.abs(reference) ** 2)) / FULL_SCALE ** 2
    figures["gain"] = config.gain
    figures["thresholds"] = [c.threshold for c in config.passes]
    figures["weights"] = [config.passes[0].weight_a, config.passes[0].weight_a1]
    figures["shares"] = [c.share1 for c in config.passes]

    # each carrier against the prediction at the realised share
    realised, fractions = host.realised_share1(result.info)
    weights = (config.passes[0].weight_a, config.passes[0].weight_a1)
    predicted = host.predicted_shares(plan, realised, weights)
    figures["share1_realised"] = realised
    figures["coherence"] = list(host.band_coherence(plan))
    for p, fraction in enumerate(fractions, start=1):
        figures[f"measure_fraction_{p}"] = fraction
    for carrier in carriers:
        figures[f"share_error_{carrier.name}"] = 100 * (figures[f"correction_share_{carrier.name}"]
                                                        / predicted[carrier.name] - 1)
    dac_words = np.concatenate([result.dac_i, result.dac_q]).astype(np.int64)
    figures["dac_saturated"] = int(np.count_nonzero((dac_words == 32767) | (dac_words == -32768)))
    for p, info in enumerate(result.info, start=1):
        figures[f"pulses_{p}"] = len(info["allocations"])
        figures[f"class1_{p}"] = info["pulses"][1]
        figures[f"dropped_{p}"] = len(info["dropped"])
        figures[f"preempted_{p}"] = len(info["preempted"])
    figures["seconds"] = time.time() - start
    return name, thresholds, share, seed, figures


def corners(plan):
    """The operating range's corners of a plan, as point names."""
    names = [f"{plan}@11/11", f"{plan}@21/21", f"{plan}@11/21", f"{plan}@21/11"]
    band_a = "-B0-B1" if plan.startswith("4c") else "-B0"
    band_b = "-A0-A1" if plan.startswith("4c") else "-A0"
    names += [f"{plan}@{level}/{level}{off}" for off in (band_b, band_a) for level in (11, 21)]
    if plan.startswith("4c"):
        names += [f"{plan}@11/11-{carrier}" for carrier in host.CARRIER_NAMES]
        names += [f"{plan}@{level}/{level},{band}{ratio:+d}dB" for level in (11, 21) for band in "AB"
                  for ratio in (3, -3)]
    return names


def prediction_table(plans):
    """Host-only prediction at every corner: setting, predicted rises and feasibility."""
    print(f"{'point':26s}{'g':>2s}{'w_0':>7s}{'w_1':>7s}{'s_1':>8s}{'ratio':>9s}{'gap':>9s}{'outer':>9s}  state")
    rows = []
    for plan_name in plans:
        for name in corners(plan_name):
            plan = point(name)
            setting = host.plan_setting(plan)
            state = "outside prediction" if setting.outside_prediction else ""
            print(f"{plan.name:26s}{host.prediction_gain(plan):>2d}{setting.weight[0]:>7.3f}{setting.weight[1]:>7.3f}"
                  f"{setting.share1:>8.4f}{setting.worst:>9.1f}{setting.rise_db['gap']:>+8.3f} "
                  f"{setting.rise_db['outer']:>+8.3f}  {state}".rstrip())
            rows.append((name, setting))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points", nargs="*",
                        help="operating points as host.operating_point names with unsigned levels, for example "
                             "4c20@11/11-B1 or 4c30@21/21,A+3dB or 20@11/11-B0")
    parser.add_argument("--thresholds", nargs="+", default=["derived"], help="held, derived or both")
    parser.add_argument("--share", nargs="+", default=["host"],
                        help="host (the host's registers), formula (release 2.1's minimax), zero (its weights "
                             "with no class 1 pass), uncharged (the host's minimax with a switched-off carrier "
                             "absent) or set:W0/W1/S1")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--samples", type=int, default=DEFAULT_BAND_SAMPLES)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json")
    parser.add_argument("--coherence", type=float, metavar="EXPONENT",
                        help="band coherence exponent of the host formula in place of host.COHERENCE (0 leaves it "
                             "out)")
    parser.add_argument("--gain", type=int, choices=range(host.GAIN_MAX + 1),
                        help="composite gain in place of the host's, with the thresholds derived at it")
    parser.add_argument("--threshold-step", type=float, default=0.0, metavar="DB",
                        help="move every pass threshold by this many dB")
    parser.add_argument("--predict", nargs="*", metavar="PLAN",
                        help="print the host's setting and predicted rises at every corner of these plans "
                             "(all four without a name) and run nothing")
    args = parser.parse_args()
    if args.coherence is not None:
        host.COHERENCE = args.coherence
    if args.predict is not None:
        prediction_table(args.predict or ["30", "20", "4c30", "4c20"])
        return 0
    if not args.points or not args.json:
        parser.error("points and --json are needed for a run")

    jobs = [(name, thresholds, share, seed, args.samples, args.coherence, args.gain, args.threshold_step)
            for name in args.points for thresholds in args.thresholds for share in args.share for seed in args.seeds]
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, thresholds, share, seed, figures in pool.map(one_run, jobs):
            results[f"{name}|{thresholds}|{share}|{seed}"] = figures
            print(f"{name} {thresholds} {share} seed {seed}: PAPR {figures['papr_out']:.3f} dB, gap "
                  f"{figures['gap_rise']:+.3f}/{figures['gap_rise_dac']:+.3f} dB, outer {figures['outer_rise']:+.3f}/"
                  f"{figures['outer_rise_dac']:+.3f} dB, {figures['seconds']:.0f} s", flush=True)
    Path(args.json).write_text(json.dumps(results, indent=1, default=float))
    return 0


if __name__ == "__main__":
    sys.exit(main())
