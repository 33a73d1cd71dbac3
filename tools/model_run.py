#!/usr/bin/env python3
"""Full-length model run at the reference band plans and the corners of the operating range."""

import argparse
import concurrent.futures
import dataclasses
import fnmatch
import json
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "design"))

import numpy as np  # noqa: E402

import defaults  # noqa: E402
import excess_unit  # noqa: E402
import filters  # noqa: E402
import long_pulse  # noqa: E402
from fawnmodel import cfr, host, metrics, path, stimulus, tables  # noqa: E402

RELEASE_PLANS = ("30", "20")
FOUR_CARRIER_PLANS = ("4c30", "4c20")
RELEASE2_PLANS = ("release2:4c30", "release2:4c20")
PLAN_GROUPS = {"both": RELEASE_PLANS, "four": FOUR_CARRIER_PLANS, "all": RELEASE_PLANS + FOUR_CARRIER_PLANS,
               "release2": RELEASE2_PLANS, "examples": tuple(host.EXAMPLE_PLANS)}
PLANS = {name: host.plan_by_name(name) for name in RELEASE_PLANS + FOUR_CARRIER_PLANS + RELEASE2_PLANS}
PLANS.update(host.EXAMPLE_PLANS)
TARGETS = {
    "papr_out": 7.0,
    "evm_a": 3.5,
    "evm_b": 3.5,
    "gap_change": 0.5,
    "gap_change_dac": 0.5,
    "gap_floor": -70.0,
    "outer_change": 0.5,
    "outer_change_dac": 0.5,
}
PATH_TARGETS = ("papr_out", "gap_change", "gap_change_dac", "gap_floor", "outer_change", "outer_change_dac")

# A carrier's correction energy may differ from its share of the targets a_c^2 P_c
# by this much (percent of that share). Without the division by the class cost the
# 5 MHz carriers of plan 4c20 take about 1.7 times their share.
SHARE_TOLERANCE = 10.0


def four_carrier(plan):
    return plan in FOUR_CARRIER_PLANS + RELEASE2_PLANS


def plan_targets(plan):
    if not four_carrier(plan):
        return TARGETS
    targets = {key: TARGETS[key] for key in PATH_TARGETS}
    for carrier in PLANS[plan].carriers:
        targets[f"evm_{carrier.name}"] = round(100 * carrier.allowance, 6)
        targets[f"share_error_{carrier.name}"] = SHARE_TOLERANCE
    return targets

# operating range: band levels of every plan, a band alone, and at the four-carrier
# plans one carrier off and carrier 1 of a band away from the plan's ratio
RANGE_LEVELS = ((-11.0, -11.0), (-21.0, -21.0), (-11.0, -21.0), (-21.0, -11.0))
ALONE_LEVELS = (-11.0, -21.0)
RATIO_LEVELS = (-11.0, -21.0)
RATIO_STEPS = (3.0, -3.0)


def band_ratio(band, step):
    """ratio_db of host.operating_point with carrier 1 of band 0 (A) or 1 (B) step dB off the plan's ratio."""
    return (step, 0.0) if band == 0 else (0.0, step)


def corner_points(plan):
    """Arguments of host.operating_point at each corner of a plan. The empty
    band of a band-alone corner is named at the level of the other."""
    names = [c.name for c in PLANS[plan].carriers]
    points = [{"level_a_dbfs": a, "level_b_dbfs": b} for a, b in RANGE_LEVELS]
    for band in "AB":
        others = tuple(name for name in names if name[0] != band)
        points += [{"level_a_dbfs": level, "level_b_dbfs": level, "off": others} for level in ALONE_LEVELS]
    if plan in FOUR_CARRIER_PLANS:
        points += [{"off": (name,)} for name in names]
        for level in RATIO_LEVELS:
            for band in (0, 1):
                for step in RATIO_STEPS:
                    points.append({"level_a_dbfs": level, "level_b_dbfs": level, "ratio_db": band_ratio(band, step)})
    return points


def named_points(plans, points):
    """Name to (plan, operating point), in the order of the plans."""
    named = {}
    for plan in plans:
        for arguments in points(plan):
            point = host.operating_point(plan, **arguments)
            named[point.name] = (plan, point)
    return named


def range_corners(plans):
    """Corner name to (plan, operating point), in the order of the plans."""
    return named_points(plans, corner_points)


# inside the range: levels between the corners at every plan, and at the four-carrier
# plans a carrier off or a ratio step together with unequal or lowered levels
INSIDE_LEVELS = ((-13.0, -13.0), (-15.0, -15.0), (-19.0, -19.0), (-11.0, -16.0), (-16.0, -11.0))
INSIDE_ALONE_LEVEL = -16.0
INSIDE_OFF_LEVELS = ((-21.0, -21.0), (-11.0, -21.0), (-21.0, -11.0))
INSIDE_RATIO_LEVELS = (-11.0, -21.0)
INSIDE_OFF_RATIO_LEVEL = -11.0


def inside_points(plan):
    """Arguments of host.operating_point at each point inside the range, named
    like the corners."""
    names = [c.name for c in PLANS[plan].carriers]
    points = [{"level_a_dbfs": a, "level_b_dbfs": b} for a, b in INSIDE_LEVELS]
    for band in "AB":
        others = tuple(name for name in names if name[0] != band)
        points.append({"level_a_dbfs": INSIDE_ALONE_LEVEL, "level_b_dbfs": INSIDE_ALONE_LEVEL, "off": others})
    if plan in FOUR_CARRIER_PLANS:
        for a, b in INSIDE_OFF_LEVELS:
            points += [{"level_a_dbfs": a, "level_b_dbfs": b, "off": (name,)} for name in names]
        a, b = INSIDE_RATIO_LEVELS
        for band in (0, 1):
            for step in RATIO_STEPS:
                points.append({"level_a_dbfs": a, "level_b_dbfs": b, "ratio_db": band_ratio(band, step)})
        level = INSIDE_OFF_RATIO_LEVEL
        for off, band in (("A0", 1), ("B0", 0)):
            for step in RATIO_STEPS:
                points.append({"level_a_dbfs": level, "level_b_dbfs": level, "off": (off,),
                               "ratio_db": band_ratio(band, step)})
    return points


def inside_corners(plans):
    """Point name to (plan, operating point) for the points inside the range."""
    return named_points(plans, inside_points)


def corner_base(name):
    return name.partition("@")[0]


def reference_corner(name):
    return name == host.operating_point(corner_base(name)).name


def corner_targets(name, corner):
    """Targets of a corner: those of the path, and of each carrier that is on."""
    targets = {key: TARGETS[key] for key in PATH_TARGETS}
    live = [c for c in corner.carriers if c.name not in corner.muted]
    if corner_base(name) in FOUR_CARRIER_PLANS:
        for carrier in live:
            targets[f"evm_{carrier.name}"] = round(100 * carrier.allowance, 6)
            targets[f"share_error_{carrier.name}"] = SHARE_TOLERANCE
    else:
        for carrier in live:
            key = f"evm_{'ab'[carrier.band]}"
            targets[key] = TARGETS[key]
    return targets


def outside_prediction(corner):
    """Whether the host reports the corner outside its prediction (False while its setting has no such field)."""
    return bool(getattr(host.plan_setting(corner), "outside_prediction", False))


def level_text(power):
    return f"{10 * np.log10(power):.1f} dBFS" if power > 0 else "empty"


def corner_title(name, corner, kind="corner"):
    plan = corner_base(name)
    values = host.registers(corner)
    power_a, power_b = host.band_powers(corner)
    title = f"{kind} {name}: {plan_title(plan)}; band A {level_text(power_a)}, band B {level_text(power_b)}"
    off = [c for c in corner.muted if c not in PLANS[plan].muted]
    if off:
        title += ", " + " and ".join(off) + " off"
    for band, ratio in zip("AB", corner.ratio_db):
        if ratio:
            title += f", {band}1 {ratio:+g} dB against {band}0 over the plan's ratio"
    title += (f"; COMPOSITE_GAIN {values['COMPOSITE_GAIN']}"
              + "".join(f", PASSn_{key} " + " ".join(str(values[f'PASS{n}_{key}']) for n in (1, 2, 3))
                        for key in ("THRESHOLD", "WEIGHT_A", "WEIGHT_A1", "SHARE1")))
    if outside_prediction(corner):
        title += "; outside the host's prediction"
    return title


# one LTE radio frame per band at 30.72 Msps, four times that on the composite
DEFAULT_BAND_SAMPLES = 20 * stimulus.SLOT_SAMPLES * 2


def preempt_bits(args):
    """PASSn_CTRL.PREEMPT of the three passes. With --preempt the study's rule
    replaces the bits, which are then clear in every pass."""
    return args.preempt_enable if args.preempt == "none" else [0, 0, 0]


def plan_setup(plan, args):
    """The plan, with --class1-passes in place of its own passes for class 1."""
    if args.class1_passes is None or not four_carrier(plan):
        return PLANS[plan]
    return dataclasses.replace(PLANS[plan], class1_passes=tuple(args.class1_passes))


def plan_thresholds(plan, args):
    """--threshold when given, else the plan's own thresholds or the reset defaults."""
    if args.threshold:
        return tuple(args.threshold)
    return host.pass_thresholds(PLANS[plan], defaults.PASS_THRESHOLD)


def build_config(plan, args):
    """The pass configuration of the registers. A four-carrier plan takes
    its offsets, weights and shares from the host formula."""
    bits = preempt_bits(args)
    if four_carrier(plan):
        return host.path_config(plan_setup(plan, args), plan_thresholds(plan, args), args.window, args.enable, bits)
    low, high = PLANS[plan].band_hz
    threshold = plan_thresholds(plan, args)
    passes = tuple(
        cfr.PassConfig(bool(args.enable[p]), int(threshold[p]), int(args.window[p]), int(args.weight[p]),
                       bool(bits[p]))
        for p in range(3)
    )
    return path.Config(filters.frequency_word(low), filters.frequency_word(high), 0, passes)


def pass_spans(args):
    """(pre, post) per pass from --span, or None."""
    if not args.span:
        return None
    if len(args.span) not in (2, 6):
        raise SystemExit("--span takes PRE POST, or one pair per pass")
    spans = [tuple(args.span[2 * p:2 * p + 2]) for p in range(len(args.span) // 2)]
    return spans * 3 if len(spans) == 1 else spans


def load_table(name, kaiser=None, least_squares=None, spans=None):
    if spans:
        if not least_squares or len(least_squares) not in (2, 6):
            raise SystemExit("--span needs the weights of --least-squares, one pair or one per pass")
        weights = [least_squares[2 * p:2 * p + 2] for p in range(len(least_squares) // 2)] * 3
        return [long_pulse.least_squares_span(*span, *weights[p]) for p, span in enumerate(spans)]
    if least_squares and len(least_squares) != 2:
        raise SystemExit("--least-squares without --span takes one pair of weights")
    if kaiser:
        cutoff, beta = kaiser
        return filters.kaiser_pulse(defaults.PULSE_HALF_LENGTH, cutoff * 1e6, beta)
    if least_squares:
        edge, gap = least_squares
        return filters.least_squares_pulse(edge, gap, defaults.PULSE_HALF_LENGTH)
    candidate = Path(name)
    if candidate.is_file():
        return tables.read_decimal(candidate)
    return tables.load_pulse(name)


def allocation_options(args):
    """Generators, preemption and reserve per pass, or None when the
    allocator is that of the specification (with the PREEMPT bits of
    --preempt-enable)."""
    preempt = None
    if args.preempt != "none":
        preempt = cfr.Preemption(args.preempt, args.preempt_level, not args.preempt_keep)
    elif args.preempt_level or args.preempt_keep:
        raise SystemExit("--preempt-level and --preempt-keep need --preempt")
    if preempt is None and not args.reserve and list(args.generators) == [cfr.NUM_GENS] * 3:
        return None
    reserve = [args.reserve[p] if args.reserve else None for p in range(3)]
    return list(args.generators), [preempt if p + 1 in args.preempt_passes else None for p in range(3)], reserve


def study_options(args):
    """Names of the options that replace parts of the specified path."""
    used = [name for name in ("kaiser", "least_squares", "span", "busy", "reserve") if getattr(args, name)]
    used += ["excess"] if args.excess != "cordic" else []
    used += ["preempt"] if args.preempt != "none" else []
    used += ["generators"] if list(args.generators) != [cfr.NUM_GENS] * 3 else []
    used += ["pulse"] if args.pulse != "default" else []
    return used


def four_carrier_run(plan, seed, args):
    config = build_config(plan, args)
    carriers = host.stimulus_carriers(PLANS[plan])
    table0, table1 = host.plan_tables(PLANS[plan])
    band_a, band_b = stimulus.carrier_pair(args.samples, seed, carriers)
    start = time.time()
    result = path.run_path((band_a.i, band_a.q), (band_b.i, band_b.q), [(0, config)], (table0, table0),
                           tables1=(table1, table1))
    figures = metrics.evaluate(result, config, args.samples, carriers)
    figures.update(share_figures(PLANS[plan], result, config, carriers, figures))
    figures["clipped_stimulus"] = band_a.clipped + band_b.clipped
    return result, figures, start


def share_figures(plan, result, config, carriers, figures):
    """Each carrier's correction energy against the formula's prediction at the realised class 1 share."""
    realised, fractions = host.realised_share1(result.info)
    weights = (config.passes[0].weight_a, config.passes[0].weight_a1)
    predicted = host.predicted_shares(plan, realised, weights)
    shares = {"share1_realised": realised}
    for p, fraction in enumerate(fractions, start=1):
        shares[f"measure_fraction_{p}"] = fraction
    for carrier in carriers:
        target = predicted[carrier.name]
        shares[f"share_target_{carrier.name}"] = target
        shares[f"share_error_{carrier.name}"] = 100 * abs(figures[f"correction_share_{carrier.name}"] / target - 1)
    return shares


def pulse_counts(result):
    """Saturated DAC words, and per pass the preempted, class 1 and granted pulses."""
    dac = np.concatenate([result.dac_i, result.dac_q]).astype(np.int64)
    counts = {"dac_saturated": int(np.count_nonzero((dac == 32767) | (dac == -32768)))}
    for p, info in enumerate(result.info, start=1):
        counts[f"preempted_{p}"] = len(info["preempted"])
        counts[f"class1_{p}"] = info["pulses"][1]
        counts[f"granted_{p}"] = sum(info["pulses"])
    return counts


def corner_run(name, corner, seed, args):
    """One seed at a corner of the operating range, with every register as the host writes it."""
    four = corner_base(name) in FOUR_CARRIER_PLANS
    values = host.registers(corner)
    thresholds = [values[f"PASS{n}_THRESHOLD"] for n in (1, 2, 3)]
    config = host.path_config(corner, thresholds, args.window, args.enable, preempt_bits(args))
    carriers = host.stimulus_carriers(corner)
    table0, table1 = host.plan_tables(corner)
    band_a, band_b = host.stimulus_bands(corner, args.samples, seed)
    start = time.time()
    result = path.run_path((band_a.i, band_a.q), (band_b.i, band_b.q), [(0, config)], (table0, table0),
                           tables1=(table1, table1))
    figures = metrics.evaluate(result, config, args.samples, carriers if four else None)
    if four:
        figures.update(share_figures(corner, result, config, carriers, figures))
    figures["clipped_stimulus"] = band_a.clipped + band_b.clipped
    figures.update(pulse_counts(result))
    figures["gain"] = config.gain
    figures["seconds"] = time.time() - start
    return figures


def one_run(job):
    plan, corner, seed, args = job
    if corner is not None:
        return plan, seed, corner_run(plan, corner, seed, args)
    if four_carrier(plan):
        result, figures, start = four_carrier_run(plan, seed, args)
        figures.update(pulse_counts(result))
        figures["seconds"] = time.time() - start
        return plan, seed, figures
    config = build_config(plan, args)
    spans = pass_spans(args)
    table = load_table(args.pulse, args.kaiser, args.least_squares, spans)
    band_a, band_b = stimulus.band_pair(args.samples, seed, args.level)
    start = time.time()
    allocation = allocation_options(args)
    if allocation or spans or args.busy or args.excess != "cordic":
        excess = excess_unit.excess if args.excess == "rsqrt" else None
        generators, preempt, reserve = allocation or (cfr.NUM_GENS, None, None)
        result = long_pulse.run_plain_span((band_a.i, band_a.q), (band_b.i, band_b.q), config, table,
                                           span=spans, excess=excess, busy=args.busy, generators=generators,
                                           preempt=preempt, reserve=reserve)
    else:
        result = path.run_plain((band_a.i, band_a.q), (band_b.i, band_b.q), config, table)
    figures = metrics.evaluate(result, config, args.samples)
    figures["clipped_stimulus"] = band_a.clipped + band_b.clipped
    dac = np.concatenate([result.dac_i, result.dac_q]).astype(np.int64)
    figures["dac_saturated"] = int(np.count_nonzero((dac == 32767) | (dac == -32768)))
    for p, info in enumerate(result.info, start=1):
        figures[f"preempted_{p}"] = len(info["preempted"])
    figures["seconds"] = time.time() - start
    return plan, seed, figures


ROWS = [
    ("rms_dbfs", "composite RMS (dBFS)", "{:.2f}"),
    ("rms_dac_dbfs", "DAC word RMS (dBFS)", "{:.2f}"),
    ("papr_in", "PAPR in, 0.01% (dB)", "{:.2f}"),
    ("papr_out", "PAPR out, 0.01% (dB)", "{:.2f}"),
    ("papr_in_x4", "PAPR in, x4 interpolated (dB)", "{:.2f}"),
    ("papr_out_x4", "PAPR out, x4 interpolated (dB)", "{:.2f}"),
    ("evm_a", "EVM band A (%)", "{:.2f}"),
    ("evm_b", "EVM band B (%)", "{:.2f}"),
    ("gap_change", "gap change, pass 3 output (dB)", "{:+.3f}"),
    ("gap_change_dac", "gap change, DAC words (dB)", "{:+.3f}"),
    ("gap_change_dac_ac", "  the same without DC (dB)", "{:+.3f}"),
    ("gap_floor", "gap floor, uncorrected (dB)", "{:.1f}"),
    ("outer_change", "outer change, pass 3 output (dB)", "{:+.3f}"),
    ("outer_change_dac", "outer change, DAC words (dB)", "{:+.3f}"),
    ("outer_floor", "outer floor, uncorrected (dB)", "{:.1f}"),
    ("candidates_1", "pass 1 candidates", "{:.0f}"),
    ("dropped_1", "pass 1 dropped", "{:.0f}"),
    ("candidates_2", "pass 2 candidates", "{:.0f}"),
    ("dropped_2", "pass 2 dropped", "{:.0f}"),
    ("candidates_3", "pass 3 candidates", "{:.0f}"),
    ("dropped_3", "pass 3 dropped", "{:.0f}"),
    ("preempted_1", "pass 1 preempted", "{:.0f}"),
    ("preempted_2", "pass 2 preempted", "{:.0f}"),
    ("preempted_3", "pass 3 preempted", "{:.0f}"),
    ("dac_saturated", "saturated DAC words", "{:.0f}"),
    ("clipped_stimulus", "clipped stimulus samples", "{:.0f}"),
]


def four_carrier_rows(plan):
    carriers = [c.name for c in PLANS[plan].carriers]
    by_key = {row[0]: row for row in ROWS}
    rows = [by_key[key] for key in ("rms_dbfs", "rms_dac_dbfs", "papr_in", "papr_out", "papr_in_x4", "papr_out_x4")]
    rows += [(f"evm_{name}", f"EVM {name} (%)", "{:.2f}") for name in carriers]
    rows += [by_key[key] for key in ("gap_change", "gap_change_dac", "gap_change_dac_ac", "gap_floor", "outer_change",
                                     "outer_change_dac", "outer_floor")]
    rows += [("share1_realised", "class 1 share of e, realised", "{:.4f}")]
    rows += [(f"measure_fraction_{p}", f"pass {p} fraction of e", "{:.4f}") for p in (1, 2, 3)]
    for name in carriers:
        rows += [(f"correction_share_{name}", f"correction share {name}", "{:.4f}"),
                 (f"share_target_{name}", f"  predicted share {name}", "{:.4f}"),
                 (f"share_error_{name}", f"  {name} off its prediction (%)", "{:.1f}")]
    for p in (1, 2, 3):
        rows += [(f"candidates_{p}", f"pass {p} candidates", "{:.0f}"),
                 (f"dropped_{p}", f"pass {p} dropped", "{:.0f}"),
                 (f"preempted_{p}", f"pass {p} preempted", "{:.0f}"),
                 (f"class1_{p}", f"pass {p} class 1 pulses", "{:.0f}"),
                 (f"granted_{p}", f"pass {p} pulses", "{:.0f}")]
    return rows + [by_key["dac_saturated"], by_key["clipped_stimulus"]]


def verdict(key, worst, targets=TARGETS):
    if key not in targets:
        return ""
    limit = targets[key]
    return "met" if worst <= limit else "MISSED"


def plan_title(plan):
    low, high = PLANS[plan].band_hz
    title = f"band plan {low / 1e6:+.0f} / {high / 1e6:+.0f} MHz"
    if four_carrier(plan):
        title += f" ({plan}, " + ", ".join(f"{c.name} {c.width_hz / 1e6:.0f} MHz at {c.centre_hz / 1e6:+.1f}"
                                          for c in PLANS[plan].carriers) + ")"
    return title


def report(title, key, seeds, results, rows, targets):
    """Print one plan's or corner's figures per seed and return the targets it missed.
    A target without its figure in every seed is missed."""
    print(f"\n{title}, seeds {', '.join(map(str, seeds))}")
    head = f"{'figure':34s}" + "".join(f"{'seed ' + str(s):>10s}" for s in seeds) + f"{'mean':>10s}{'spread':>10s}  target"
    print(head)
    print("-" * len(head))
    misses = []
    for figure, label, form in rows + [(name, name, "{}") for name in targets if name not in {r[0] for r in rows}]:
        present = [figure in results[(key, s)] for s in seeds]
        if not all(present):
            if figure in targets:
                misses.append(figure)
                print(f"{label:34s}  no figure in {present.count(False)} seeds  <= {targets[figure]} MISSED")
            continue
        values = [results[(key, s)][figure] for s in seeds]
        mean, low_v, high_v = metrics.spread(values)
        cells = "".join(f"{form.format(v):>10s}" for v in values)
        state = verdict(figure, high_v, targets)
        if state == "MISSED":
            misses.append(figure)
        target = f"<= {targets[figure]}" if figure in targets else ""
        print(f"{label:34s}{cells}{form.format(mean):>10s}{form.format(high_v - low_v):>10s}  {target} {state}".rstrip())
    return misses


def plan_report(plan, seeds, results):
    rows = four_carrier_rows(plan) if four_carrier(plan) else ROWS
    return report(plan_title(plan), plan, seeds, results, rows, plan_targets(plan))


def corner_rows(name):
    plan = corner_base(name)
    rows = four_carrier_rows(plan) if plan in FOUR_CARRIER_PLANS else list(ROWS)
    for p in (1, 2, 3):
        if (f"granted_{p}", f"pass {p} pulses", "{:.0f}") not in rows:
            rows.append((f"granted_{p}", f"pass {p} pulses", "{:.0f}"))
    return rows


def worst_figures(name, seeds, results, targets):
    """Worst seed of each target, and the keys missed."""
    worst = {key: max(results[(name, s)].get(key, float("inf")) for s in seeds) for key in targets}
    return worst, [key for key in targets if worst[key] > targets[key]]


def corner_table(corners, seeds, results, listed, title="operating range", kind="corner"):
    """One line per corner: its gain and the worst seed of each target, a miss marked with *."""
    columns = [("papr_out", "PAPR", "{:.3f}"), ("gap_change", "gap p3", "{:+.3f}"),
               ("gap_change_dac", "gap DAC", "{:+.3f}"), ("gap_change_dac_ac", "no DC", "{:+.3f}"),
               ("outer_change", "outer p3", "{:+.3f}"), ("outer_change_dac", "outer DAC", "{:+.3f}")]
    head = (f"{kind:30s}{'g':>2s}{'PAPR':>9s}{'EVM, worst of allowance':>25s}"
            + "".join(f"{label:>11s}" for _, label, _ in columns[1:]) + f"{'share err':>11s}  verdict")
    print(f"\n{title}, worst of seeds {', '.join(map(str, seeds))} (* missed)")
    print(head)
    print("-" * len(head))
    for name, (_, corner) in corners.items():
        targets = corner_targets(name, corner)
        worst, missed = worst_figures(name, seeds, results, targets)
        worst["gap_change_dac_ac"] = max(results[(name, s)].get("gap_change_dac_ac", float("nan")) for s in seeds)

        def cell(key, form, width):
            text = form.format(worst[key]) + ("*" if key in missed else " ")
            return f"{text:>{width}s}"

        evm = [key for key in targets if key.startswith("evm_")]
        top = max(evm, key=lambda key: worst[key] / targets[key])
        evm_text = f"{top[4:]} {worst[top]:.2f}/{targets[top]:g}%" + ("*" if top in missed else " ")
        shares = [key for key in targets if key.startswith("share_error_")]
        share_text = ""
        if shares:
            top_share = max(shares, key=lambda key: worst[key])
            share_text = f"{top_share[12:]} {worst[top_share]:.1f}%" + ("*" if top_share in missed else " ")
        unlisted = [key for key in missed if key not in listed and f"{name}:{key}" not in listed]
        state = "met" if not missed else ("listed misses only" if not unlisted else "MISSED")
        if outside_prediction(corner):
            state += ", outside prediction"
        gain = results[(name, seeds[0])].get("gain", 0)
        print(f"{name:30s}{gain:>2d}{cell('papr_out', '{:.3f}', 9)}{evm_text:>25s}"
              + "".join(cell(key, form, 11) for key, _, form in columns[1:]) + f"{share_text:>11s}  {state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", choices=["30", "20", "both", "4c30", "4c20", "four", "all"] + list(RELEASE2_PLANS)
                        + ["release2", "examples"],
                        help="band centres at +-30 MHz, +-20 MHz or both (one 20 MHz carrier per band), the "
                             "four-carrier plans 4c30, 4c20 or four (both), or all four plans; release2:4c30, "
                             "release2:4c20 or release2 (both) for release 2.0's class configuration, or examples "
                             "(with --registers only) for the worked examples at the formula's limits; both when "
                             "no plan and no range is given")
    parser.add_argument("--range", action="store_true",
                        help="also run every corner of the operating range at the four plans")
    parser.add_argument("--range-plan", nargs="+", choices=RELEASE_PLANS + FOUR_CARRIER_PLANS, default=[],
                        metavar="PLAN", help="also run the corners of the operating range at these plans")
    parser.add_argument("--inside", action="store_true",
                        help="also run the points inside the operating range at the four plans (levels between "
                             "the corners, and a carrier off or a ratio step at unequal or lowered levels)")
    parser.add_argument("--inside-plan", nargs="+", choices=RELEASE_PLANS + FOUR_CARRIER_PLANS, default=[],
                        metavar="PLAN", help="also run the points inside the operating range at these plans")
    parser.add_argument("--corner", nargs="+", default=[], metavar="PATTERN",
                        help="only the corners whose names match one of these patterns (as in 4c20@-21/-21*), "
                             "at every plan unless --range-plan is given; with --inside or --inside-plan and "
                             "without --range or --range-plan, only the points inside the range that match")
    parser.add_argument("--release2", action="store_true",
                        help="also run release 2.0's class configuration of each four-carrier plan on the same seeds")
    parser.add_argument("--registers", action="store_true",
                        help="print the host formula's worked example and registers of each plan, run nothing")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--full", action="store_true", help="seeds 1 to 5, as in the run records")
    parser.add_argument("--listed-misses", nargs="*", default=[], metavar="TARGET",
                        help="targets listed as missed in the README: reported, but not a failure")
    parser.add_argument("--samples", type=int, default=DEFAULT_BAND_SAMPLES,
                        help="band samples per run at 30.72 Msps, a multiple of 15360")
    parser.add_argument("--level", type=float, default=stimulus.DEFAULT_LEVEL_DBFS, help="band RMS in dBFS")
    parser.add_argument("--threshold", type=int, nargs=3,
                        help="PASSn_THRESHOLD of passes 1 to 3 at every plan, instead of the reset defaults "
                             "and the four-carrier plans' own")
    parser.add_argument("--window", type=int, nargs=3, default=list(defaults.PASS_WINDOW))
    parser.add_argument("--class1-passes", type=int, nargs="*", choices=[1, 2, 3], metavar="PASS",
                        help="passes that may grant class 1 at the four-carrier plans, instead of the plans' own "
                             "(the others write PASSn_SHARE1 = 0)")
    parser.add_argument("--weight", type=int, nargs=3, default=list(defaults.PASS_WEIGHT_A),
                        help="PASSn_WEIGHT_A at the one-carrier plans; the four-carrier plans take the host formula's")
    parser.add_argument("--enable", type=int, nargs=3, default=list(defaults.PASS_ENABLE))
    parser.add_argument("--preempt-enable", type=int, nargs=3, default=list(defaults.PASS_PREEMPT), metavar="BIT",
                        help="PASSn_CTRL.PREEMPT of passes 1 to 3 (the specified rule, the victim's pulse cut)")
    parser.add_argument("--pulse", default="default", help="pulse table name in model/coef or a file")
    parser.add_argument("--kaiser", type=float, nargs=2, metavar=("CUTOFF_MHZ", "BETA"),
                        help="use a 201-tap Kaiser pulse of this cutoff and window instead of a table")
    parser.add_argument("--least-squares", type=float, nargs="+", metavar="WEIGHT",
                        help="use the least-squares pulse with weights EDGE GAP on 9 to 10 MHz and beyond 10 MHz, "
                             "with --span one pair or one per pass")
    parser.add_argument("--span", type=int, nargs="+", metavar="LENGTH",
                        help="least-squares pulse on p(-PRE..POST) with the weights of --least-squares, "
                             "generators busy PRE + POST + 1 samples, one pair PRE POST or one per pass")
    parser.add_argument("--busy", type=int, help="allocator busy length, if not that of the pulse")
    parser.add_argument("--excess", choices=["cordic", "rsqrt"], default="cordic",
                        help="CORDIC of the specification or the reciprocal square root unit")
    parser.add_argument("--generators", type=int, nargs=3, default=[cfr.NUM_GENS] * 3, metavar="COUNT",
                        help="pulse generators in passes 1 to 3")
    parser.add_argument("--preempt", choices=["none", "peak", "oldest"], default="none",
                        help="study rule in place of the PREEMPT bits: when every generator is busy, a larger peak "
                             "takes the generator of the smallest peak or of the oldest pulse")
    parser.add_argument("--preempt-level", type=int, default=0, metavar="LSB",
                        help="only a candidate with |x| above this may preempt")
    parser.add_argument("--preempt-passes", type=int, nargs="+", choices=[1, 2, 3], default=[1, 2, 3],
                        metavar="PASS", help="passes whose allocator preempts")
    parser.add_argument("--reserve", type=int, nargs=3, metavar="LSB",
                        help="per pass, a candidate with |x| at or below this does not take the last free generator "
                             "(0 for none)")
    parser.add_argument("--preempt-keep", action="store_true",
                        help="let the preempted pulse run to its end (a reference, not buildable) "
                             "instead of cutting it")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--json", help="also write every figure to this file")
    args = parser.parse_args()
    if args.full:
        args.seeds = [1, 2, 3, 4, 5]

    range_plans = list(dict.fromkeys(args.range_plan))
    inside_plans = list(dict.fromkeys(args.inside_plan))
    if args.inside:
        inside_plans = list(RELEASE_PLANS + FOUR_CARRIER_PLANS)
    if args.range or (args.corner and not range_plans and not inside_plans):
        range_plans = list(RELEASE_PLANS + FOUR_CARRIER_PLANS)
    plan = args.plan or ("both" if not range_plans and not inside_plans else None)
    plans = list(PLAN_GROUPS.get(plan, [plan])) if plan else []
    if args.release2:
        plans += [f"release2:{plan}" for plan in plans if plan in FOUR_CARRIER_PLANS]
    if args.registers:
        for plan in plans:
            print("\n".join(host.worked_example(PLANS[plan])) + "\n")
        return 0
    if any(plan in host.EXAMPLE_PLANS for plan in plans):
        raise SystemExit("the example plans only print their registers (--registers)")
    studies = study_options(args)
    if studies and any(four_carrier(plan) for plan in plans):
        raise SystemExit(f"the four-carrier plans take no study option ({', '.join(studies)})")
    corners = range_corners(range_plans)
    inside = inside_corners(inside_plans)
    if args.corner:
        corners, inside = ({name: value for name, value in points.items()
                            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.corner)}
                           for points in (corners, inside))
        if not corners and not inside:
            searched = [kind for kind, chosen in (("corner", range_plans), ("point inside the range", inside_plans))
                        if chosen]
            raise SystemExit(f"no {' or '.join(searched)} matches {' '.join(args.corner)}")
    points = {**corners, **inside}
    if points:
        # the corners take the host's registers, and a reference corner stands for its plan's own run
        fixed = studies + [option for option, given in (
            ("threshold", args.threshold), ("class1-passes", args.class1_passes is not None),
            ("weight", list(args.weight) != list(defaults.PASS_WEIGHT_A)),
            ("level", args.level != stimulus.DEFAULT_LEVEL_DBFS)) if given]
        if fixed:
            raise SystemExit(f"the operating range takes no --{', --'.join(fixed)}")
    print("configuration")
    print(f"  band samples per run {args.samples} ({4 * args.samples} composite samples, "
          f"{args.samples / stimulus.BAND_RATE * 1e3:.1f} ms), band level {args.level:.1f} dBFS")
    if args.span:
        pulse = (f"least squares on spans {' '.join(map(str, args.span))}, weights "
                 f"{' '.join(f'{w:g}' for w in args.least_squares)} (9 to 10 MHz, gap)")
    elif args.kaiser:
        pulse = f"Kaiser, cutoff {args.kaiser[0]} MHz, beta {args.kaiser[1]}"
    elif args.least_squares:
        pulse = f"least squares, weights {args.least_squares[0]:g} (9 to 10 MHz), {args.least_squares[1]:g} (gap)"
    else:
        pulse = f"table {args.pulse}"
    print(f"  pulse {pulse}, stimulus 64QAM OFDM, 1200 subcarriers, normal CP")
    if args.span or args.busy or args.excess != "cordic":
        busy = [args.busy or (pre + post + 1) for pre, post in (pass_spans(args) or [(cfr.H_MAX, cfr.H_MAX)] * 3)]
        print(f"  excess {args.excess}, generators busy {', '.join(map(str, busy))} samples in passes 1 to 3")
    if allocation_options(args):
        print(f"  generators {', '.join(map(str, args.generators))} in passes 1 to 3, preemption {args.preempt}"
              + (f" in passes {' '.join(map(str, args.preempt_passes))}" if args.preempt != "none" else "")
              + (f", level {args.preempt_level}" if args.preempt_level else "")
              + (", preempted pulse kept whole" if args.preempt_keep else
                 ", preempted pulse cut" if args.preempt != "none" else "")
              + (f", reserve {' '.join(map(str, args.reserve))}" if args.reserve else ""))
    bits = preempt_bits(args)
    release = [plan for plan in plans if not four_carrier(plan)]
    if corners:
        print(f"  operating range: {len(corners)} corners at plans {', '.join(range_plans)}, each with the "
              "host's thresholds, composite gain, weights and shares")
    if inside:
        print(f"  inside the range: {len(inside)} points at plans {', '.join(inside_plans)}, each with the "
              "host's thresholds, composite gain, weights and shares")
    for p in range(3):
        release_settings = (f", threshold {plan_thresholds(release[0], args)[p]}, weight_a {args.weight[p]}"
                            if release else "")
        print(f"  pass {p + 1}: enable {args.enable[p]}, preempt {bits[p]}, window {args.window[p]}"
              + release_settings)
    for plan in plans:
        if four_carrier(plan):
            values = host.registers(plan_setup(plan, args))
            print(f"  plan {plan}: each carrier 64QAM OFDM at its own width (allowances "
                  + ", ".join(f"{c.name} {100 * c.allowance:g}%" for c in PLANS[plan].carriers)
                  + f"), tables {host.table_name(PLANS[plan], 0)} and {host.table_name(PLANS[plan], 1)}, "
                  + "class centres " + ", ".join(f"{name} {host.class_centre_hz(PLANS[plan], name) / 1e6:+.2f} MHz"
                                                 for name in host.CARRIER_NAMES) + "; "
                  + "; ".join(f"{name} " + ", ".join(str(value) for value in values_by_pass)
                              for name, values_by_pass in (
                                  ("PASSn_THRESHOLD", plan_thresholds(plan, args)),
                                  ("PASSn_WEIGHT_A", [values[f"PASS{n}_WEIGHT_A"] for n in (1, 2, 3)]),
                                  ("PASSn_WEIGHT_A1", [values[f"PASS{n}_WEIGHT_A1"] for n in (1, 2, 3)]),
                                  ("PASSn_SHARE1", [values[f"PASS{n}_SHARE1"] for n in (1, 2, 3)]))))

    shared = {name: corner_base(name) for name in corners if reference_corner(name) and corner_base(name) in plans}
    jobs = [(plan, None, seed, args) for plan in plans for seed in args.seeds]
    jobs += [(name, corner, seed, args) for name, (_, corner) in points.items() if name not in shared
             for seed in args.seeds]
    results = {}
    started = time.time()
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for key, seed, figures in pool.map(one_run, jobs):
            results[(key, seed)] = figures
    for name, plan in shared.items():
        for seed in args.seeds:
            results[(name, seed)] = results[(plan, seed)]

    misses = {}
    for plan in plans:
        missed = plan_report(plan, args.seeds, results)
        if missed:
            misses[plan] = missed
    for name, (_, corner) in points.items():
        if name in shared:
            print(f"\ncorner {name}: the reference point of plan {shared[name]}, whose figures are above")
            missed = worst_figures(name, args.seeds, results, corner_targets(name, corner))[1]
        else:
            kind = "point" if name in inside else "corner"
            missed = report(corner_title(name, corner, kind), name, args.seeds, results, corner_rows(name),
                            corner_targets(name, corner))
        if missed:
            misses[name] = missed
    if corners:
        corner_table(corners, args.seeds, results, args.listed_misses)
    if inside:
        corner_table(inside, args.seeds, results, args.listed_misses, "inside the operating range", "point")
    print(f"\n{len(jobs)} runs in {time.time() - started:.0f} s with {args.jobs} jobs")

    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        setups = {}
        for name, (plan, corner) in points.items():
            targets = corner_targets(name, corner)
            worst, missed = worst_figures(name, args.seeds, results, targets)
            setups[name] = {"plan": plan, "level_a_dbfs": corner.level_dbfs, "level_b_dbfs": corner.level_b_dbfs,
                            "off": [c for c in corner.muted if c not in PLANS[plan].muted],
                            "ratio_db": list(corner.ratio_db), "band_powers": list(host.band_powers(corner)),
                            "registers": host.registers(corner), "outside_prediction": outside_prediction(corner),
                            "shared_with_plan": shared.get(name), "targets": targets, "worst": worst,
                            "missed": missed}
        saved = {"args": {k: v for k, v in vars(args).items() if k != "json"},
                 "results": {f"{key}/{seed}": fig for (key, seed), fig in results.items()},
                 "corners": {name: setups[name] for name in corners}}
        if inside:
            saved["inside"] = {name: setups[name] for name in inside}
        Path(args.json).write_text(json.dumps(saved, indent=1))

    print()
    # a listed miss is a target key, or plan:key for one plan only
    every_target = {plan: plan_targets(plan) for plan in plans}
    every_target.update({name: corner_targets(name, corner) for name, (_, corner) in points.items()})
    known = {key for targets in every_target.values() for key in targets}
    known |= {f"{key}:{target}" for key, targets in every_target.items() for target in targets}
    unknown = sorted(set(args.listed_misses) - known)
    if unknown:
        print(f"no such target: {', '.join(unknown)}")
        return 1
    failed = False
    for plan, keys in misses.items():
        where = (f"corner {plan}" if plan in corners else f"point {plan}" if plan in inside
                 else f"plan {plan}" if four_carrier(plan) else f"+-{plan} MHz")
        print(f"targets missed at {where}: {', '.join(keys)}")
        for key in keys:
            if key in args.listed_misses or f"{plan}:{key}" in args.listed_misses:
                print(f"listed miss: {key} at {where}")
            else:
                failed = True
    missed_anywhere = {key for keys in misses.values() for key in keys}
    missed_anywhere |= {f"{plan}:{key}" for plan, keys in misses.items() for key in keys}
    for key in args.listed_misses:
        if key not in missed_anywhere:
            print(f"listed miss now met: {key}, update the known issues")
    if failed:
        return 1
    print("all targets met" if not misses else "every missed target is a listed miss")
    return 0


if __name__ == "__main__":
    sys.exit(main())
