#!/usr/bin/env python3
"""Compare the DAC words of one top-level testbench run with the bit-exact model."""

import argparse
import dataclasses
import json
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tb"))

import scenario  # noqa: E402

# Rough lead of each latched event over the aligned index it names, used only to
# unwrap the 12-bit sequence numbers and 16-bit indices (both wrap far beyond it).
ANCHOR_LAG_FRAMES = 4
OUTPUT_LAG_CYCLES = 600
COMMIT_LAG_CYCLES = 100


class CheckError(Exception):
    pass


def nearest(value, modulus, estimate):
    """The number congruent to value that lies nearest to estimate."""
    base = estimate - ((estimate - value) % modulus)
    return base if estimate - base <= modulus // 2 else base + modulus


def read_raw_dac(path):
    times, words_i, words_q = [], [], []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 3:
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
            times.append(int(parts[0]))
            words_i.append(int(parts[1], 16))
            words_q.append(int(parts[2], 16))
    to_signed = lambda words: (np.asarray(words, dtype=np.int64) ^ 0x8000) - 0x8000
    return np.asarray(times, dtype=np.int64), to_signed(words_i), to_signed(words_q)


def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if len(parts) < 2 or not parts[0].isdigit():
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
            events.append((int(parts[0]), parts[1], parts[2:]))
    return events


def read_qspi(path):
    accesses = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 5:
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
            accesses.append((int(parts[0]), parts[1], int(parts[2], 16), int(parts[3], 16), parts[4]))
    return accesses


def frame_of_time(case, t_fs):
    t0 = int(scenario.frame_start_fs(case, 0))
    return int((t_fs - t0) // scenario.FRAME_FS)


def index_of_time(case, t_fs):
    t0 = int(scenario.frame_start_fs(case, 0))
    return int((t_fs - t0) // scenario.COMP_FS)


def observed_events(case, events):
    """Turn the latched registers into the event lines of the observed file."""
    lines = []
    for t_fs, kind, args in events:
        if kind == "anchor":
            seq = int(args[0], 16)
            k = nearest(seq, 4096, frame_of_time(case, t_fs) - ANCHOR_LAG_FRAMES)
            lines.append(f"anchor {16 * k:08x} {seq:03x}")
        elif kind in ("loss", "reset_loss"):
            seq = int(args[0], 16)
            mute_index = nearest(int(args[1], 16), 65536, index_of_time(case, t_fs) - OUTPUT_LAG_CYCLES)
            name = "reset" if kind == "reset_loss" else "loss"
            lines.append(f"{name} {mute_index:08x} {seq:03x}")
        elif kind == "commit":
            index = nearest(int(args[0], 16), 65536, index_of_time(case, t_fs) - COMMIT_LAG_CYCLES)
            lines.append(f"commit {index:08x}")
    return lines


def find_offset(raw_index, dac_i, dac_q, exp_i, exp_q, search):
    """Whole-cycle latency that makes the observed words line up with the model."""
    best = (-1, None)
    count = len(exp_i)
    for offset in range(search[0], search[1] + 1):
        n = raw_index - offset
        inside = (n >= 0) & (n < count)
        if not inside.any():
            continue
        nn = n[inside]
        matches = int(np.count_nonzero((exp_i[nn] == dac_i[inside]) & (exp_q[nn] == dac_q[inside])))
        live = int(np.count_nonzero((exp_i[nn] != 0) | (exp_q[nn] != 0)))
        score = (matches, live)
        if best[1] is None or score > best[0]:
            best = (score, offset)
    return best[1]


def check(run_dir, latency=None, search=(0, 1200), verbose=True):
    from fawnmodel import path as model_path
    from fawnmodel import tbio

    run_dir = pathlib.Path(run_dir)
    meta = json.loads((run_dir / "run.json").read_text())
    case = meta["case"]
    checks = case.get("checks", {})
    failures = []
    notes = []

    for name in ("dac_raw.txt", "events.txt", "qspi.txt", "bands.npz"):
        if not (run_dir / name).is_file():
            raise CheckError(f"{name} missing")
    times, dac_i, dac_q = read_raw_dac(run_dir / "dac_raw.txt")
    events = read_events(run_dir / "events.txt")
    accesses = read_qspi(run_dir / "qspi.txt")
    ends = [e for e in events if e[1] == "end"]
    if not ends:
        raise CheckError("the run did not reach its end")
    end_args = ends[-1][2]
    if int(end_args[2]) != 0:
        failures.append(f"DAC receiver reported {end_args[2]} timing or framing errors")
    for t_fs, kind, args in events:
        if kind == "unsupported":
            failures.append(f"reset of the {args[1]} domain has no path in the testbench probes")
    if len(times) == 0:
        raise CheckError("no DAC words were seen")

    # Model run with the registers latched by the RTL
    bands = padded_bands(case, np.load(run_dir / "bands.npz"))
    event_lines = observed_events(case, events)
    ref_phase = int(round(case["reference"]["phase_ps"] * 1000))
    t_ref0 = int(scenario.frame_start_fs(case, 0))
    # The DAC words sit on the reference clock grid, so they are numbered from the first word;
    # only the constant part depends on the link phase, and the offset search absorbs it.
    steps = np.rint((times - times[0]) / scenario.COMP_FS).astype(np.int64)
    raw_index = steps + int(np.floor((times[0] - t_ref0) / scenario.COMP_FS + 0.5))
    gaps = np.flatnonzero(np.diff(raw_index) != 1)
    # the DAC clock stops with the radio reference and runs again once its PLL has relocked
    gaps = [g for g in gaps if not any(start - 1e9 <= times[g] <= start + 1e9
                                       and times[g + 1] <= stop + REFERENCE_RESTART_US * 1e9
                                       and raw_index[g + 1] > raw_index[g]
                                       for start, stop in scenario.reference_stops_fs(case))]
    if len(gaps):
        failures.append(f"DAC words are not one per composite cycle: {len(gaps)} gaps, the first at "
                        f"{times[gaps[0]] / 1e9:.3f} us")
    # words that no model sample can reach are left out of the comparison, which keeps long
    # readbacks with an idle link quick to check
    reach = raw_index < 4 * len(bands["band_a"]) + search[1] + 64
    times, dac_i, dac_q, raw_index = times[reach], dac_i[reach], dac_q[reach], raw_index[reach]

    observed_path = run_dir / "observed.txt"
    expected_path = run_dir / "expected.txt"
    setting = configuration(case, events, accesses)
    epochs = setting.epochs

    def write_observed(offset):
        n = raw_index - offset
        with open(observed_path, "w") as handle:
            handle.write("# written by tools/check_case.py from the top-level testbench\n")
            for line in event_lines:
                handle.write(line + "\n")
            for index, word_i, word_q in zip(n, dac_i, dac_q):
                if index >= 0:
                    handle.write(f"{index:08x} {word_i & 0xFFFF:04x} {word_q & 0xFFFF:04x}\n")

    write_observed(0)
    observed = tbio.read_observed(observed_path)
    links = observed.links()
    if not links:
        failures.append("the composite side never anchored")
        return failures, notes
    result = model_path.run_path((bands["band_a"].real.astype(np.int64), bands["band_a"].imag.astype(np.int64)),
                                 (bands["band_b"].real.astype(np.int64), bands["band_b"].imag.astype(np.int64)),
                                 epochs, setting.tables, links=links, invalid=tuple(meta["invalid"]),
                                 tables1=setting.tables1)
    exp_i = np.asarray(result.dac_i, dtype=np.int64)
    exp_q = np.asarray(result.dac_q, dtype=np.int64)
    tbio.write_expected(expected_path, np.arange(len(exp_i)), exp_i, exp_q)

    offset = find_offset(raw_index, dac_i, dac_q, exp_i, exp_q, search)
    if offset is None:
        raise CheckError("observed words do not overlap the model run")
    write_observed(offset)
    n = raw_index - offset
    inside = (n >= 0) & (n < len(exp_i))
    bad = inside & ((exp_i[np.clip(n, 0, len(exp_i) - 1)] != dac_i) | (exp_q[np.clip(n, 0, len(exp_i) - 1)] != dac_q))
    compared = int(np.count_nonzero(inside))
    live = int(np.count_nonzero(inside & ~np.asarray(result.mute)[np.clip(n, 0, len(exp_i) - 1)]))
    notes.append(f"{compared} DAC words compared ({live} unmuted), latency offset {offset} cycles")
    phases = [f"{args[1]}/{'falling' if args[2] == '1' else 'rising'}" for _, kind, args in events
              if kind == "anchor" and len(args) > 2]
    if phases:
        notes.append("phase quarter and capture edge at each anchor: " + ", ".join(phases))
    if checks.get("phase_quarter_from_pins"):
        found, remarks = check_phase_quarters(case, events)
        failures += found
        notes += remarks
    if live == 0:
        failures.append("no unmuted DAC word was compared")
    if np.any(bad):
        first = np.flatnonzero(bad)[:5]
        detail = ", ".join(f"n={n[r]} got ({dac_i[r]},{dac_q[r]}) expected ({exp_i[n[r]]},{exp_q[n[r]]})" for r in first)
        failures.append(f"{int(np.count_nonzero(bad))} of {compared} DAC words differ from the model: {detail}")
    # Latency of each link-up on its own, to show which event moved it
    if np.any(bad) and len(links) > 1:
        per_link = []
        mute = np.asarray(result.mute)
        for up in links:
            start = 16 * up.k_anchor
            stop = up.mute_index if up.mute_index is not None else len(exp_i)
            fits = []
            for delta in range(-3, 4):
                m = raw_index - (offset + delta)
                rows = np.flatnonzero((m >= start) & (m < stop) & (m < len(exp_i)))
                rows = rows[~mute[m[rows]]]
                if len(rows) and np.array_equal(exp_i[m[rows]], dac_i[rows]) and np.array_equal(exp_q[m[rows]], dac_q[rows]):
                    fits.append(offset + delta)
            per_link.append((fits, start))
        quarters = [args[1] if len(args) > 1 else "?" for _, kind, args in events if kind == "anchor"]
        described = ", ".join(f"{'/'.join(map(str, fits)) or 'none'} from n={start} (phase quarter {q})"
                              for (fits, start), q in zip(per_link, quarters))
        # In automatic mode the edge choice may differ between link-ups whose phase reads 2 and 3,
        # the single ambiguous phase that the link part of the specification states
        fitted = [fits for fits, _ in per_link]
        odd = [(fits, q) for fits, q in zip(fitted, quarters) if fits and offset not in fits]
        ambiguous = (checks.get("allow_ambiguous_phase") and odd
                     and all(q in ("2", "3") for _, q in odd) and {"2", "3"} <= set(quarters))
        if ambiguous:
            notes.append("latency moved by one cycle between link-ups at the ambiguous phase (quarters 2 and 3)")
        if ambiguous and all(fitted):
            failures = [f for f in failures if "differ from the model" not in f]
            notes.append("latency offset that fits each link-up: " + described)
        else:
            failures.append("latency offset that fits each link-up: " + described)
    early = ~inside & (n < 0) & ((dac_i != 0) | (dac_q != 0))
    if np.any(early):
        failures.append(f"{int(np.count_nonzero(early))} nonzero DAC words before the first frame")

    # Pin-to-pin latency: first bit of frame k on lane 0 to the first bit of the I word of sample 16k
    frame_rows = np.flatnonzero(inside & (n % 16 == 0))
    if len(frame_rows):
        k = n[frame_rows] // 16
        pin_latency = (times[frame_rows] - scenario.frame_start_fs(case, k)) / 1e3
        notes.append(f"pin-to-pin latency {pin_latency.min():.1f} to {pin_latency.max():.1f} ps "
                     f"({pin_latency.min() / (scenario.COMP_FS / 1e3):.2f} composite cycles)")
        limit = checks.get("latency_max_us", 5.0)
        if pin_latency.max() > limit * 1e6:
            failures.append(f"pin-to-pin latency {pin_latency.max() / 1e6:.3f} us exceeds {limit} us")
        want = latency if latency is not None else checks.get("latency_cycles")
        if checks.get("latency_from_specification") and want is None and "latency_range_cycles" not in checks:
            failures.append("the specification gives no pin-to-pin latency to compare with")
        if "latency_range_cycles" in checks:
            low, high = checks["latency_range_cycles"]
            cycles = pin_latency / (scenario.COMP_FS / 1e3)
            if cycles.min() < low or cycles.max() > high:
                failures.append(f"pin-to-pin latency {cycles.min():.2f} to {cycles.max():.2f} composite cycles, "
                                f"the specification's table gives {low} to {high}")
        if want is not None and offset != want:
            failures.append(f"latency offset {offset} cycles, the specification gives {want}")

    # Mute within 1 us of the last link clock edge, resume without host action
    for drop in case["dropout"]:
        if drop.get("mode", "off") not in ("off", "clock"):
            continue
        stop_fs = int(scenario.edge_fs(case, drop["frame"] * 64, 0))
        limit_fs = stop_fs + int(checks.get("mute_within_us", 1.0) * 1e9)
        window = (times >= limit_fs) & (times < limit_fs + int(0.5e9))
        loud = window & ((dac_i != 0) | (dac_q != 0))
        if np.any(loud):
            failures.append(f"dropout at frame {drop['frame']}: output not zero 1 us after the last link clock edge")
        after = np.flatnonzero((times >= stop_fs) & (times < limit_fs + int(0.5e9)))
        if len(after):
            loud_rows = after[(dac_i[after] != 0) | (dac_q[after] != 0)]
            quiet_from = times[loud_rows[-1] + 1] if len(loud_rows) else times[after[0]]
            notes.append(f"dropout at frame {drop['frame']}: zero at the DAC {(quiet_from - stop_fs) / 1e9:.3f} us "
                         f"after the last link clock edge")
        resume_fs = int(scenario.edge_fs(case, (drop["frame"] + drop["length"]) * 64, 0))
        bound_fs = resume_fs + int(checks.get("resume_within_us", 40.0) * 1e9)
        later = (times > resume_fs) & (times <= bound_fs) & inside & ~np.asarray(result.mute)[np.clip(n, 0, len(exp_i) - 1)]
        if bound_fs < times[-1] and not np.any(later):
            failures.append(f"dropout at frame {drop['frame']}: no unmuted output within "
                            f"{checks.get('resume_within_us', 40.0)} us of the link restarting")

    # Register accesses that must be served
    for t_fs, op, address, data, tag in accesses:
        if tag.startswith("first_after") and data == 0x80000000:
            failures.append(f"{tag}: read of {address:#x} refused (0x80000000)")

    # Scheduled reads with an expected value, paired in time order
    planned = scenario.planned_reads(case)
    done = [a for a in accesses if a[1] == "rd" and a[4] == "scheduled"]
    if len(done) != len(planned):
        failures.append(f"{len(done)} scheduled reads logged, {len(planned)} planned")
    for plan, (t_fs, _, address, data, _) in zip(planned, done):
        if "expect" in plan:
            mask = plan.get("mask", 0xFFFFFFFF)
            if (data & mask) != (plan["expect"] & mask):
                name = plan["register"] + (f" ({address:#08x})" if plan.get("index") else "")
                failures.append(f"read of {name} at {t_fs / 1e9:.2f} us gave {data:#010x}, "
                                f"expected {plan['expect']:#x} under mask {mask:#x}")

    # Latched registers read over QSPI must equal the values logged from the hierarchy
    latched = {"RESUME_SEQ": ("anchor", 0), "LAST_SEQ": ("loss", 0), "MUTE_INDEX": ("loss", 1),
               "COMMIT_INDEX": ("commit", 0)}
    names = {address: name for name, address in scenario.REGISTERS.items()}
    for t_fs, op, address, data, tag in accesses:
        name = names.get(address)
        if op != "rd" or name not in latched:
            continue
        kind, field = latched[name]
        before = [args for t, k, args in events
                  if (k == kind or (kind == "loss" and k == "reset_loss")) and t < t_fs - 2e9]
        if before and int(before[-1][field], 16) != data:
            failures.append(f"{name} read {data:#x} over QSPI, the hierarchy latched {before[-1][field]}")

    # Time from an anchor to the next loss, to show that a case hits the window it claims
    gap = checks.get("second_loss_after_anchor_us")
    if gap is not None:
        anchors = [t for t, kind, _ in events if kind == "anchor"]
        losses = [t for t, kind, _ in events if kind in ("loss", "reset_loss")]
        spans = [(min((l for l in losses if l > a), default=None), a) for a in anchors]
        spans = [(l - a) / 1e9 for l, a in spans if l is not None]
        notes.append("anchor to next loss: " + ", ".join(f"{span:.2f} us" for span in spans))
        if not any(abs(span - gap) <= 1.0 for span in spans):
            failures.append(f"no loss {gap} us (within 1 us) after an anchor")

    # Pulses per generator in the model run, which the RTL matched word for word
    counts = []
    for info in result.info:
        gens = [0, 0, 0]
        for _, gen in info["allocations"]:
            gens[gen] += 1
        counts.append(gens)
    notes.append("pulses per generator, passes 1 to 3: " + "; ".join("/".join(map(str, g)) for g in counts))
    if checks.get("every_generator") and any(0 in g for g in counts):
        failures.append("a generator took no peak, so its isolated-peak assertion was never exercised")

    expected_commits = checks.get("commits")
    seen_commits = sum(1 for _, kind, _ in events if kind == "commit")
    if expected_commits is not None and seen_commits != expected_commits:
        failures.append(f"{seen_commits} commits took effect, {expected_commits} expected")

    expected_links = checks.get("link_ups")
    if expected_links is not None and len(links) != expected_links:
        failures.append(f"{len(links)} link-ups seen, {expected_links} expected")

    found, remarks = control_checks(run_dir, case, events, accesses, times, dac_i, dac_q,
                                    ~inside | np.asarray(result.mute)[np.clip(n, 0, len(exp_i) - 1)], result, epochs, n)
    failures += found
    notes += remarks

    clock = PinClock(times, raw_index - offset)
    found, remarks = monitor_checks(case, result, clock, events, accesses, epochs, links, meta)
    failures += found
    notes += remarks

    found, remarks = class_checks(run_dir, case, result, clock, events, accesses, setting, links, meta)
    failures += found
    notes += remarks

    if case["stimulus"]["kind"] == "operating":
        found, remarks = operating_checks(case, bands, result, epochs)
        failures += found
        notes += remarks
    return failures, notes


# A link clock edge closer than this to a quarter boundary of the composite cycle has no
# quarter that the phase meter must give
QUARTER_MARGIN_FS = 400_000


def pin_quarter(case, t_fs):
    """Quarter of the composite cycle in which the link clock rises after the radio reference
    rises, at the pins near t_fs, and its distance from the nearest quarter boundary in fs. Both
    PLLs put their divided clocks equally far behind their input edges, so the phase at the pins is
    the phase that the meter sees."""
    skew = case["link"]["clock_skew_ps"]
    skew_fs = int(round((skew or 0.0) * 1000))
    # the link clock rises at every fourth bit edge, the reference two bit times after it
    bit = 4 * max(0, int(t_fs // scenario.COMP_FS))
    link_rise = int(scenario.edge_fs(case, bit, skew_fs))
    reference_phase = int(round(case["reference"]["phase_ps"] * 1000))
    reference_rise = (bit + 2) * scenario.BIT_NUM // scenario.BIT_DEN + reference_phase
    lead = (link_rise - reference_rise) % scenario.COMP_FS
    quarter_fs = scenario.COMP_FS / 4
    inside = lead % quarter_fs
    return int(lead // quarter_fs), min(inside, quarter_fs - inside)


def check_phase_quarters(case, events):
    """LINK_PHASE latched at each anchor against the quarter of the phase at the pins."""
    failures, notes = [], []
    anchors = [(t_fs, args) for t_fs, kind, args in events if kind == "anchor"]
    if not anchors:
        return ["no anchor to compare LINK_PHASE with the pins"], notes
    wanted = []
    for t_fs, args in anchors:
        quarter, margin = pin_quarter(case, t_fs)
        wanted.append(str(quarter))
        if len(args) < 2:
            failures.append(f"anchor at {t_fs / 1e9:.2f} us: no phase quarter logged")
        elif margin < QUARTER_MARGIN_FS:
            failures.append(f"anchor at {t_fs / 1e9:.2f} us: the link clock rises {margin / 1e3:.0f} ps from a "
                            f"quarter boundary, closer than {QUARTER_MARGIN_FS / 1e3:.0f} ps, so no quarter is defined")
        elif int(args[1]) != quarter:
            failures.append(f"anchor at {t_fs / 1e9:.2f} us: LINK_PHASE quarter {args[1]}, the pins give "
                            f"quarter {quarter}")
    notes.append("phase quarter at the pins at each anchor: " + ", ".join(wanted))
    return failures, notes


# Cycles from each tap point to the DAC pins: three passes of D = 164, the output stage
# (23) and the DAC register and ODDRX2F (3), as the specification's latency table counts them
PASS_DELAY = 164
OUTPUT_STAGE = 23
DAC_TO_PINS = 3
POINT_TO_PINS = [DAC_TO_PINS + OUTPUT_STAGE + PASS_DELAY * (3 - point) for point in range(4)] + [DAC_TO_PINS]
# The three taps are written on the same cycles, so taps at different points hold samples
# whose aligned indices differ by these lags
POINT_LAG = [POINT_TO_PINS[0] - lead for lead in POINT_TO_PINS]

# Search windows around the estimated position of a capture and of the gap monitor's start
CAPTURE_SEARCH = 256
HOST_TRIGGER_BOUND = 32
# The host trigger sample is the one that tap 0's point holds 7 to 9 cycles after the control
# edge that takes the arm write, and that edge comes 40 to 80 ns after the last rising SCK edge
# of the word (the interface document's Capture and QSPI sections), so 11 to 20 samples after it
HOST_TRIGGER_WINDOW = (11, 20)
# The first sample written after an arm is three samples older than the host trigger sample,
# so with the host trigger the buffer holds three new samples below the trigger index
FIRST_WRITE_LEAD = 3
GAP_SEARCH = (-16, 48)
# The newest input of the first CIC output after a GAP_FREQ change lies 17 samples before the
# first sample of the new phase ramp. It is one sample later after a change of the rate, and
# after a composite reset it is one sample earlier with GAP_FREQ zero and one later with a rate
# above 64 (the interface document's Monitors section).
GAP_FIRST_OUTPUT_LAG = -17


def gap_first_output_lag(reason, gap_freq, monitor_ctrl):
    from fawnmodel import monitors
    if reason == "width code change":
        return GAP_FIRST_OUTPUT_LAG + 1
    if reason != "composite reset":
        return GAP_FIRST_OUTPUT_LAG
    if monitors.gap_rate_log2(monitor_ctrl) > 6:
        return GAP_FIRST_OUTPUT_LAG + 1
    return GAP_FIRST_OUTPUT_LAG - 1 if gap_freq & 0xFFFFFFFF == 0 else GAP_FIRST_OUTPUT_LAG
# Reads of GAP_POWER or ALARM closer than this to a change of the value are ambiguous
READ_MARGIN_FS = 2_000_000_000
CLEAR_MARGIN_FS = 300_000_000


def padded_bands(case, bands):
    """Band streams with idle frames appended, so the model covers every capture window
    and monitor read that falls after the last frame sent."""
    band_a, band_b = bands["band_a"], bands["band_b"]
    ends = [c["read_at_us"] for c in case["capture"]]
    ends += [a["at_us"] for a in case["access"] if a["register"] in ("GAP_POWER", "ALARM")]
    # the clip, pulse and drop counts stand still once the traffic has left the path, so a late read
    # needs only the tails of the last frames in the model
    tails_us = (case["frames"] + QUIET_FRAMES) * scenario.FRAME_FS / 1e9
    counters = ("COMBINER_CLIPS", "OUTPUT_CLIPS") + tuple(f"PASS{p}_PULSES{t}" for p in (1, 2, 3) for t in (0, 1))
    counters += tuple(f"PASS{p}_DROPS" for p in (1, 2, 3))
    ends += [min(a["at_us"], tails_us) for a in case["access"] if a["register"] in counters]
    if not ends:
        return {"band_a": band_a, "band_b": band_b}
    last = index_of_time(case, max(ends) * 1e9) + 2000
    extra = max(0, -(-last // 16) - case["frames"])
    pad = np.zeros(4 * extra, dtype=band_a.dtype)
    return {"band_a": np.concatenate([band_a, pad]), "band_b": np.concatenate([band_b, pad])}


class PinClock:
    """Aligned index of the DAC word at the pins at a time, and the reverse."""

    def __init__(self, times, index):
        self.time0 = int(times[0])
        self.index0 = int(index[0])

    def index_at(self, t_fs, point=4):
        lead = POINT_TO_PINS[point] * scenario.COMP_FS
        return self.index0 + int(np.floor((t_fs + lead - self.time0) / scenario.COMP_FS + 0.5))

    def time_of(self, n, point=4):
        lead = POINT_TO_PINS[point] * scenario.COMP_FS
        return self.time0 + (np.asarray(n) - self.index0) * scenario.COMP_FS - lead


def monitor_checks(case, result, clock, events, accesses, epochs, links, meta):
    failures, notes = [], []
    checks = case.get("checks", {})
    monitor_checks = [
        (case["capture"], lambda: check_captures(case, result, clock, events, accesses)),
        (checks.get("ccdf"), lambda: check_ccdf(case, result, clock, accesses, links, meta)),
        (checks.get("gap_power"), lambda: check_gap(case, result, clock, events, accesses)),
        (checks.get("ccdf_traffic"), lambda: check_ccdf_traffic(case, result, clock, events, accesses, links, meta)),
        (checks.get("gap_power_resets"), lambda: check_gap_resets(case, result, clock, events, accesses)),
        (checks.get("saturation"), lambda: check_saturation(case, result, clock, events, accesses, epochs, links)),
        (checks.get("clips"), lambda: check_clips(result, clock, accesses, epochs, links)),
    ]
    for wanted, run in monitor_checks:
        if wanted:
            found, remarks = run()
            failures += found
            notes += remarks
    return failures, notes


def check_captures(case, result, clock, events, accesses):
    from fawnmodel import monitors
    failures, notes = [], []
    signals = monitors.tap_signals(result)
    controls = [(t, data) for t, op, address, data, _ in accesses
                if op == "wr" and address == scenario.REGISTERS["CAPTURE_CTRL"]
                and not dropped_in_comp_reset(case, events, t)]
    arms = [(t, data) for t, data in controls if data & 1]
    captures = sorted(case["capture"], key=lambda c: c["at_us"])
    if len(arms) != len(captures):
        failures.append(f"{len(arms)} capture arms logged, {len(captures)} planned")
        return failures, notes
    losses = [(t, int(args[1], 16)) for t, kind, args in events if kind == "loss"]
    for number, (capture, (t_arm, control)) in enumerate(zip(captures, arms)):
        label = f"capture {number + 1}"
        t_next = arms[number + 1][0] if number + 1 < len(arms) else None
        words = {}
        for t, op, address, data, tag in accesses:
            if op != "rd" or tag != "burst" or t < t_arm or (t_next is not None and t > t_next):
                continue
            if monitors.CAPTURE_BASE <= address < monitors.CAPTURE_BASE + 3 * monitors.CAPTURE_TAP_WORDS:
                words[address - monitors.CAPTURE_BASE] = data
        wanted = sum(2 * count for _, _, count in scenario.capture_reads(capture))
        if len(words) != wanted:
            failures.append(f"{label}: {len(words)} capture words read back, {wanted} planned")
            continue
        kept = monitors.kept_after(control)
        mode = (control >> 2) & 3
        first_point = monitors.tap_point(control, 0)

        # trigger index at the point of tap 0, as the trigger rule gives it
        arm_index = clock.index_at(t_arm - write_tail_fs(case), first_point)
        stops = [t for t, data in controls if data & 2 and t > t_arm and (t_next is None or t < t_next)]
        stop_index = clock.index_at(stops[0] - write_tail_fs(case), first_point) if stops else None
        window = (0, 0)
        if mode == 1:
            threshold = [data for t, op, address, data, _ in accesses
                         if op == "wr" and address == scenario.REGISTERS["CAPTURE_THRESHOLD"] and t < t_arm]
            if not threshold:
                raise CheckError(f"{label}: threshold trigger without a CAPTURE_THRESHOLD write")
            threshold = threshold[-1] & 0x3FFFF
            near = monitors.threshold_trigger(signals[first_point], max(arm_index - 16, 0), threshold)
            predicted = monitors.threshold_trigger(signals[first_point], arm_index + 16, threshold)
            if predicted is None and stop_index is None:
                failures.append(f"{label}: the model's tap signal never exceeds the threshold {threshold}")
                continue
            if near != predicted:
                raise CheckError(f"{label}: the signal exceeds the threshold within 16 samples of the arm")
        elif mode == 2:
            after = [(t, mute) for t, mute in losses if t > t_arm and (not stops or t < stops[0])]
            if not after and stop_index is None:
                failures.append(f"{label}: alarm trigger but no link loss after the arm")
                continue
            predicted = None
            if after:
                # the trigger cycle is the one that writes the last unmuted DAC word
                mute_index = nearest(after[0][1], 65536, clock.index_at(after[0][0]))
                predicted = mute_index - 1 + POINT_LAG[4] - POINT_LAG[first_point]
        elif mode == 3:
            if stop_index is None:
                failures.append(f"{label}: trigger code 3 never fires, and the capture was not stopped")
                continue
            predicted = None
        else:
            predicted = clock.index_at(t_arm - last_rise_fs(case), first_point)
            window = HOST_TRIGGER_WINDOW

        # A stop that comes before the capture is done ends it there, and the newest sample
        # is the one at the stop. Samples older than the arm are stale.
        middle = None if predicted is None else predicted + (window[0] + window[1]) // 2
        stopped = stop_index is not None and (middle is None or middle + kept > stop_index)
        if stopped:
            if middle is not None and abs(middle + kept - stop_index) < HOST_TRIGGER_BOUND:
                raise CheckError(f"{label}: the stop comes too close to the end of the capture")
            newest_first = stop_index
            first_valid = max(monitors.CAPTURE_DEPTH - 1 - (stop_index - arm_index) + 8, 0)
        else:
            newest_first = middle + kept
            position = monitors.CAPTURE_DEPTH - 1 - kept
            written_before = FIRST_WRITE_LEAD if mode == 0 else max(predicted - arm_index - 8, 0)
            first_valid = max(position - written_before, 0)

        taps = {}
        for tap in range(3):
            point = monitors.tap_point(control, tap)
            rows = sorted(a for a in words if a // monitors.CAPTURE_TAP_WORDS == tap)
            if not rows:
                continue
            index = np.asarray([(a % monitors.CAPTURE_TAP_WORDS) // 2 for a in rows[0::2]], dtype=np.int64)
            try:
                got_i, got_q = monitors.words_to_samples([words[a] for a in rows])
            except ValueError as error:
                failures.append(f"{label} tap {tap}: {error}")
                continue
            keep = index >= first_valid
            if not np.all(keep):
                notes.append(f"{label} tap {tap}: {int(np.count_nonzero(~keep))} samples older than the arm "
                             f"are not compared")
            taps[tap] = (point, index[keep], got_i[keep], got_q[keep])

        def differences(tap, newest):
            point, index, got_i, got_q = taps[tap]
            exp_i, exp_q = monitors.capture_window(signals[point], newest)
            return np.flatnonzero((exp_i[index] != got_i) | (exp_q[index] != got_q)), exp_i, exp_q

        def first_differences(tap, newest):
            _, index, got_i, got_q = taps[tap]
            bad, exp_i, exp_q = differences(tap, newest)
            return ", ".join(f"index {index[r]} got ({got_i[r]},{got_q[r]}) expected "
                             f"({exp_i[index[r]]},{exp_q[index[r]]})" for r in bad[:3])

        # place the capture by the tap with most nonzero samples that fits at one position only
        common, source, best = None, None, None
        by_content = sorted(taps, key=lambda t: -int(np.count_nonzero(taps[t][2] | taps[t][3])))
        for tap in by_content:
            point = taps[tap][0]
            if not np.any(taps[tap][2] | taps[tap][3]):
                continue
            centre = newest_first + POINT_LAG[first_point] - POINT_LAG[point]
            fitting = []
            for newest in range(centre - CAPTURE_SEARCH, centre + CAPTURE_SEARCH + 1):
                bad = len(differences(tap, newest)[0])
                if best is None or bad < best[0]:
                    best = (bad, tap, newest)
                if bad == 0:
                    fitting.append(newest)
            if len(fitting) == 1:
                common, source = fitting[0] + POINT_LAG[point], tap
                break
            if len(fitting) > 1:
                notes.append(f"{label} tap {tap}: fits the model at {len(fitting)} positions, not used to place")
        if common is None:
            if best is None:
                failures.append(f"{label}: every sample read back is zero, the capture cannot be placed")
            else:
                bad, tap, newest = best
                failures.append(f"{label}: no tap matches the model at a single position within {CAPTURE_SEARCH} "
                                f"samples of the estimate; the best, tap {tap} with newest n={newest}, has {bad} "
                                f"samples different: {first_differences(tap, newest)}")
            continue

        for tap, (point, index, got_i, got_q) in sorted(taps.items()):
            newest = common - POINT_LAG[point]
            bad = differences(tap, newest)[0]
            nonzero = int(np.count_nonzero(got_i | got_q))
            if len(bad):
                failures.append(f"{label} tap {tap} (point {point}): {len(bad)} of {len(index)} samples differ from "
                                f"the model with the newest at n={newest}: {first_differences(tap, newest)}")
            else:
                notes.append(f"{label} tap {tap} (point {point}): {len(index)} samples equal to the model, "
                             f"newest at n={newest}, {nonzero} nonzero")
        if stopped:
            newest = common - POINT_LAG[first_point]
            notes.append(f"{label}: placed by tap {source}, stopped by the host with the newest sample at "
                         f"n={newest} at point {first_point}, {newest - stop_index:+d} from the estimate")
            if abs(newest - stop_index) > HOST_TRIGGER_BOUND:
                failures.append(f"{label}: stopped with the newest sample at n={newest}, expected {stop_index} "
                                f"within {HOST_TRIGGER_BOUND}")
            continue
        trigger = common - POINT_LAG[first_point] - kept
        name = ("host", "threshold", "alarm", "none")[mode]
        reference = "the last rising SCK edge of the arm write" if mode == 0 else "the rule"
        notes.append(f"{label}: placed by tap {source}, {name} trigger at n={trigger} at point {first_point}, "
                     f"{trigger - predicted:+d} from {reference}, {kept} kept after it")
        if not window[0] <= trigger - predicted <= window[1]:
            expected = (f"exactly {predicted}" if window == (0, 0) else
                        f"{predicted + window[0]} to {predicted + window[1]}")
            failures.append(f"{label}: {name} trigger at n={trigger}, expected {expected}")
    return failures, notes


def dropped_in_comp_reset(case, events, t_write):
    """A CAPTURE_CTRL write that takes effect while the composite domain is in reset is dropped
    (the interface document's Requests that meet). The control side sees the reset through a
    synchronizer, so a write within 1 us of either reset edge cannot be placed."""
    t_effect = t_write - write_tail_fs(case)
    margin = 1_000_000_000
    for start, end in reset_spans(events, "comp"):
        if start - margin < t_effect < start + margin or end - margin < t_effect < end + margin:
            raise CheckError(f"CAPTURE_CTRL write at {t_write / 1e9:.2f} us is within 1 us of a composite reset edge")
        if start < t_effect < end:
            return True
    return False


def write_tail_fs(case):
    """Logged time of a write back to the falling SCK edge after the word, an estimate that
    the searches around it absorb."""
    return 3 * 500_000_000_000 // case["qspi_khz"]


def last_rise_fs(case):
    """A write is logged when CS_N has risen and the host has waited, four half SCK periods
    after the rising edge that completed the word."""
    return 4 * 500_000_000_000 // case["qspi_khz"]


def monitor_writes(accesses, register):
    return [(t, data) for t, op, address, data, _ in accesses
            if op == "wr" and address == scenario.REGISTERS[register]]


def check_ccdf(case, result, clock, accesses, links, meta):
    from fawnmodel import monitors
    failures, notes = [], []
    control = monitor_writes(accesses, "MONITOR_CTRL")
    clears = [t for t, data in control if data & 2]
    freezes = [t for t, data in control if data & 1]
    if not clears or not freezes:
        raise CheckError("the CCDF check needs a MONITOR_CTRL clear and a freeze")
    t_clear, t_freeze = clears[0], freezes[0]
    live = monitors.live_samples(links, len(result.x1[0]), meta["invalid"])
    rows = np.flatnonzero(live)
    if len(rows) == 0:
        failures.append("no live sample to count")
        return failures, notes
    # the clear walks the 256 bins in 256 cycles before counting resumes
    if clock.time_of(rows[0], 0) < t_clear + 256 * scenario.COMP_FS + CLEAR_MARGIN_FS:
        raise CheckError("live samples reach the histogram before the clear has ended")
    if clock.time_of(rows[-1], 3) > t_freeze - READ_MARGIN_FS:
        raise CheckError("live samples reach the histogram after the freeze")
    for name, signal in (("CCDF_IN", result.x1), ("CCDF_OUT", result.passes[2])):
        base = scenario.REGISTERS[name]
        read = {address - base: data for t, op, address, data, tag in accesses
                if op == "rd" and tag == "burst" and t > t_freeze and base <= address < base + 256}
        if len(read) != 256:
            failures.append(f"{name}: {len(read)} of 256 bins read back")
            continue
        expected = monitors.histogram(signal[0], signal[1], live)
        got = np.asarray([read[b] for b in range(256)], dtype=np.int64)
        bad = np.flatnonzero(got != expected)
        top = int(np.flatnonzero(expected)[-1]) if np.any(expected) else 0
        notes.append(f"{name}: {int(expected.sum())} live samples in the model, {int(got.sum())} counted, "
                     f"highest bin {top}")
        if len(bad):
            detail = ", ".join(f"bin {b} read {got[b]} expected {expected[b]}" for b in bad[:4])
            failures.append(f"{name}: {len(bad)} of 256 bins differ from the model: {detail}")
    return failures, notes


def check_gap(case, result, clock, events, accesses):
    """GAP_POWER reads against the model. The monitor starts again at the last GAP_FREQ write
    and at the end of every composite reset after it; a reset drops the block in progress, and
    a read returns the block published last, from whichever start. Before the write, while
    GAP_FREQ is zero and the phase is still the one a composite reset cleared, every change of
    the rate as the monitor takes it is a start too, and the reads after the first of them are
    checked the same way."""
    from fawnmodel import monitors
    failures, notes = [], []
    freq_writes = monitor_writes(accesses, "GAP_FREQ")
    control = monitor_writes(accesses, "MONITOR_CTRL")
    if not freq_writes:
        raise CheckError("the gap power check needs a GAP_FREQ write")
    t_write, gap_freq = freq_writes[-1]
    width_writes = [(t, data) for t, data in control if t < t_write]
    monitor_ctrl = width_writes[-1][1] if width_writes else 0
    if any(t > t_write and ((data >> 8) & 0xF) != ((monitor_ctrl >> 8) & 0xF) for t, data in control):
        raise CheckError("the width code changes after the last GAP_FREQ write")
    if any(kind == "reset_start" and args[0] == "ctrl" and t > t_write for t, kind, args in events):
        raise CheckError("a control reset after the GAP_FREQ write clears it")
    # the phase carries on across a GAP_FREQ change, so an earlier nonzero centre since the
    # last composite reset leaves a phase that is not known to the cycle
    since = max([t for t, kind, args in events if kind == "reset_end" and args[0] == "comp" and t < t_write],
                default=-1)
    if any(data & 0xFFFFFFFF for t, data in freq_writes[:-1] if t > since):
        raise CheckError("an earlier nonzero GAP_FREQ leaves the mixer phase unknown at the last write")
    reads = [(t, data) for t, op, address, data, tag in accesses
             if op == "rd" and address == scenario.REGISTERS["GAP_POWER"]]
    if not any(t > t_write for t, _ in reads):
        raise CheckError("no GAP_POWER read after the last GAP_FREQ write")

    # starts: (time, reason, estimate of n0, GAP_FREQ, MONITOR_CTRL)
    starts = earlier_gap_starts(case, clock, events, accesses, since, t_write)
    starts.append((t_write, "GAP_FREQ write", clock.index_at(t_write - write_tail_fs(case), 3), gap_freq,
                   monitor_ctrl))
    starts += [(t, "composite reset", clock.index_at(t, 3), gap_freq, monitor_ctrl) for t, kind, args in events
               if kind == "reset_end" and args[0] == "comp" and t > t_write]
    y_i, y_q = result.passes[2]

    def blocks_from(origin, t_end, lag, start_freq, start_ctrl):
        low = max(origin + lag, 0)
        high = len(y_i) if t_end is None else min(len(y_i), clock.index_at(t_end, 3) + 1)
        if high <= low:
            return []
        blocks = monitors.gap_power(y_i[low:high], y_q[low:high], start_freq, start_ctrl, origin - low,
                                    origin + lag - low)
        # a block is published about 70 cycles after its newest input passes the pass 3 output
        published = [(int(clock.time_of(block.last_input + low + 70, 3)), block) for block in blocks]
        return [(p, block) for p, block in published if t_end is None or p < t_end]

    def expected(earlier, current, t):
        done = [(p, block.power) for p, block in earlier + current if p < t]
        if any(abs(t - p) < READ_MARGIN_FS for p, _ in earlier + current):
            raise CheckError(f"GAP_POWER read at {t / 1e9:.2f} us is too close to the end of a block")
        return max(done)[1] if done else 0

    # MONITOR_CTRL and GAP_FREQ reach the monitor through synchronizers of the same depth, so
    # every write after the first one with reads is searched only around the offsets it fitted
    earlier = []
    values_after_write = []
    write_offsets = None
    for number, (t_start, reason, estimate, start_freq, start_ctrl) in enumerate(starts):
        t_end = starts[number + 1][0] if number + 1 < len(starts) else None
        span = [(t, got) for t, got in reads if t > t_start and (t_end is None or t < t_end)]
        window = range(estimate + GAP_SEARCH[0], estimate + GAP_SEARCH[1] + 1)
        is_write = reason != "composite reset"
        if is_write and write_offsets:
            window = range(max(window.start, estimate + min(write_offsets) - GAP_WRITE_JITTER),
                           min(window.stop, estimate + max(write_offsets) + GAP_WRITE_JITTER + 1))
        every_origin = is_write and write_offsets is None and span
        best, fitted = None, []
        lag = gap_first_output_lag(reason, start_freq, start_ctrl)
        for origin in window:
            current = blocks_from(origin, t_end, lag, start_freq, start_ctrl)
            values = [expected(earlier, current, t) for t, _ in span]
            misses = sum(1 for (_, got), want in zip(span, values) if got != want)
            if best is None or misses < best[0]:
                best = (misses, origin, values, current)
            if misses == 0:
                fitted.append(origin - estimate)
                if not every_origin:
                    break
        if every_origin and fitted:
            write_offsets = fitted
        misses, origin, values, current = best
        if t_start >= t_write:
            values_after_write += values
        rate = 1 << monitors.gap_rate_log2(start_ctrl)
        at = f" at {t_start / 1e9:.2f} us" if reason == "width code change" else ""
        notes.append(f"gap monitor after the {reason}{at}: rate {rate}, {len(current)} blocks published in the "
                     f"model, phase origin at n={origin} ({origin - estimate:+d} from the estimate), reads " +
                     (", ".join(f"{got} (model {want})" for (_, got), want in zip(span, values)) or "none"))
        if reason == "width code change":
            if current and not span:
                raise CheckError(f"no GAP_POWER read places the blocks after the width code change at "
                                 f"{t_start / 1e9:.2f} us")
            if current and t_end - current[-1][0] < CLEAR_MARGIN_FS:
                raise CheckError(f"a block is published too close to the start at {t_end / 1e9:.2f} us")
        if misses:
            failures.append(f"{misses} of {len(span)} GAP_POWER reads after the {reason}{at} differ from the model "
                            f"at every phase origin from {window.start - estimate:+d} to "
                            f"{window.stop - 1 - estimate:+d} samples around the estimate")
        uncorrected = monitors.gap_power(result.x1[0], result.x1[1], start_freq, start_ctrl, origin,
                                         origin + lag, blocks=len(current))
        pairs = [(a.power, b.power) for (_, a), b in zip(current, uncorrected) if a.power and b.power]
        if pairs:
            notes.append("gap power against the uncorrected composite, per block: " +
                         ", ".join(f"{monitors.gap_power_db(a, b):+.2f} dB" for a, b in pairs))
        earlier += current
    if not any(values_after_write):
        failures.append("no GAP_POWER read falls after a published block")
    return failures, notes


def earlier_gap_starts(case, clock, events, accesses, since, t_write):
    """Changes of the rate as the gap monitor takes it between the last composite reset and the
    last GAP_FREQ write, as starts at GAP_FREQ zero and phase zero."""
    from fawnmodel import monitors
    # a control reset clears both registers
    changes = [(t, "MONITOR_CTRL", data) for t, data in monitor_writes(accesses, "MONITOR_CTRL")]
    changes += [(t, "GAP_FREQ", data & 0xFFFFFFFF) for t, data in monitor_writes(accesses, "GAP_FREQ")]
    changes += [(t, "control reset", 0) for t, kind, args in events if kind == "reset_start" and args[0] == "ctrl"]
    changes.sort(key=lambda change: change[0])

    monitor_ctrl, gap_freq, starts = 0, 0, []
    for t, kind, data in changes:
        if t >= t_write:
            break
        if kind == "control reset":
            if t > since and starts:
                raise CheckError(f"a control reset at {t / 1e9:.2f} us follows a width code change before the "
                                 f"last GAP_FREQ write")
            monitor_ctrl, gap_freq = 0, 0
        elif kind == "GAP_FREQ":
            gap_freq = data
        else:
            if t > since and monitors.gap_rate_log2(data) != monitors.gap_rate_log2(monitor_ctrl):
                if gap_freq:
                    raise CheckError(f"the width code change at {t / 1e9:.2f} us comes with GAP_FREQ nonzero "
                                     f"before the last GAP_FREQ write")
                starts.append((t, "width code change", clock.index_at(t - write_tail_fs(case), 3), 0, data))
            monitor_ctrl = data

    # nothing published before the first start, from configuration or the last composite reset
    block_fs = (monitors.GAP_SKIPPED + monitors.GAP_BLOCK) * 64 * scenario.COMP_FS
    if starts and starts[0][0] - max(since, 0) > block_fs:
        raise CheckError(f"a block may be published before the width code change at {starts[0][0] / 1e9:.2f} us")
    return starts


# A block is published about this many cycles after its newest input passes the pass 3 output
GAP_PUBLISH_LAG = 70
# Every GAP_FREQ write reaches the monitor through the same synchronizer, so later writes are
# searched this many samples either side of the offset that the first write fitted
GAP_WRITE_JITTER = 3
# A stretch of zeros this long ends what a link-up ended by a composite reset left in the model
RESIDUAL_GAP = 64


DOMAIN_NAMES = {"comp": "composite", "ctrl": "control", "link": "link"}


def reset_spans(events, domain):
    """(start, end) of every logged reset of one domain."""
    starts = [t for t, kind, args in events if kind == "reset_start" and args and args[0] == domain]
    ends = [t for t, kind, args in events if kind == "reset_end" and args and args[0] == domain]
    spans = []
    for start in starts:
        end = min([t for t in ends if t > start], default=None)
        if end is None:
            raise CheckError(f"a {DOMAIN_NAMES[domain]} reset has no logged end")
        spans.append((start, end))
    return spans


def gap_origin(phase, gap_freq, n0):
    """The index that monitors.gap_power takes as phase zero, so that sample n0 is turned with
    the given phase and each later sample gap_freq further, or None if no index does that."""
    step = gap_freq & 0xFFFFFFFF
    phase &= 0xFFFFFFFF
    if phase == 0:
        return n0
    if step == 0:
        return None
    zeros = (step & -step).bit_length() - 1
    if phase % (1 << zeros):
        return None
    modulus = 1 << (32 - zeros)
    return n0 - ((phase >> zeros) * pow(step >> zeros, -1, modulus)) % modulus


def pass3_after_resets(result, clock, events):
    """Pass 3 output as the gap monitor sees it. A composite reset clears the path, so what the
    model keeps of the frames of a link-up that the reset ended is set to zero from the sample
    that was at the pass 3 output when the reset started."""
    y_i, y_q = (np.array(values, dtype=np.int64) for values in result.passes[2])
    cleared = 0
    for start, _ in reset_spans(events, "comp"):
        first = max(clock.index_at(start, 3), 0)
        quiet = (y_i[first:] == 0) & (y_q[first:] == 0)
        runs = np.flatnonzero(np.convolve(quiet, np.ones(RESIDUAL_GAP, dtype=int), "valid") == RESIDUAL_GAP)
        if not len(runs):
            raise CheckError(f"the model's pass 3 output never rests after the composite reset at "
                             f"{start / 1e9:.2f} us")
        stop = first + int(runs[0])
        cleared += int(np.count_nonzero(y_i[first:stop] | y_q[first:stop]))
        y_i[first:stop] = 0
        y_q[first:stop] = 0
    return (y_i, y_q), cleared


def gap_blocks(values, clock, gap_freq, origin, first_output, t_end):
    """(publication time, GAP_POWER) of each block of a start published before t_end."""
    from fawnmodel import monitors
    y_i, y_q = values
    low = max(first_output, 0)
    high = len(y_i) if t_end is None else min(len(y_i), clock.index_at(t_end, 3) + 1)
    if high <= low:
        return []
    blocks = monitors.gap_power(y_i[low:high], y_q[low:high], gap_freq, 0, origin - low, first_output - low)
    published = [(int(clock.time_of(block.last_input + low + GAP_PUBLISH_LAG, 3)), block.power) for block in blocks]
    return [(t, power) for t, power in published if t_end is None or t < t_end]


def gap_read_value(published, t):
    done = [(p, power) for p, power in published if p < t]
    return max(done)[1] if done else 0


def check_gap_resets(case, result, clock, events, accesses):
    """GAP_POWER reads against the model across composite and control resets in traffic.

    Every change of GAP_FREQ, end of a composite reset and control reset that clears a nonzero
    GAP_FREQ is a start, placed by a search around its estimate. The phase is cleared by a
    composite reset only, so after a control reset and after a GAP_FREQ write it carries on from
    the phase of the start before. A start drops the block in progress, and a read returns the
    block published last. Starts are fitted in turn, keeping every placement that gives each read
    the model's value."""
    from fawnmodel import monitors
    failures, notes = [], []
    if any((data >> 8) & 0xF for _, data in monitor_writes(accesses, "MONITOR_CTRL")):
        raise CheckError("the gap check across resets covers the reset width code (R = 64) only")
    reads = [(t, data) for t, op, address, data, tag in accesses
             if op == "rd" and address == scenario.REGISTERS["GAP_POWER"]]
    if not reads:
        raise CheckError("no GAP_POWER read")
    comp_resets, ctrl_resets = reset_spans(events, "comp"), reset_spans(events, "ctrl")

    # starts: (time that ends the start before, time of the start, reason, GAP_FREQ after it)
    starts = [(begin, end, "composite reset", None) for begin, end in comp_resets]
    starts += [(begin, begin, "control reset", 0) for begin, _ in ctrl_resets]
    starts += [(t, t, "GAP_FREQ write", data & 0xFFFFFFFF) for t, data in monitor_writes(accesses, "GAP_FREQ")]
    starts.sort(key=lambda start: start[0])
    in_force, kept = 0, []
    for begin, at, reason, value in starts:
        if reason == "GAP_FREQ write" and any(low - READ_MARGIN_FS < at < high + READ_MARGIN_FS
                                              for low, high in ctrl_resets + comp_resets):
            raise CheckError(f"GAP_FREQ write at {at / 1e9:.2f} us is too close to a reset")
        value = in_force if value is None else value
        if reason == "composite reset" or value != in_force:
            kept.append((begin, at, reason, value))
        in_force = value
    starts = kept
    block_fs = (monitors.GAP_SKIPPED + monitors.GAP_BLOCK) * 64 * scenario.COMP_FS
    if not starts or starts[0][0] > block_fs:
        raise CheckError("the first start comes after the first block from configuration would be published")
    for t, _ in reads:
        if any(low <= t <= high for low, high in comp_resets + ctrl_resets):
            raise CheckError(f"GAP_POWER read at {t / 1e9:.2f} us falls inside a reset")
    if reads[0][0] < starts[0][1]:
        raise CheckError("a GAP_POWER read comes before the first start")

    values, cleared = pass3_after_resets(result, clock, events)
    if cleared:
        notes.append(f"{cleared} samples of the model's pass 3 output cleared by the composite resets")

    # each state: (phase of sample n as (step, origin, held), blocks published so far)
    def phase_at(phase, n):
        step, origin, held = phase
        return (held + (n - origin) * step) & 0xFFFFFFFF

    states = {((0, 0, 0), ()): None}
    write_offsets = None
    for number, (begin, at, reason, gap_freq) in enumerate(starts):
        t_end = starts[number + 1][0] if number + 1 < len(starts) else None
        if reason == "GAP_FREQ write":
            estimate = clock.index_at(at - write_tail_fs(case), 3)
        else:
            estimate = clock.index_at(at, 3)
        window = range(estimate + GAP_SEARCH[0], estimate + GAP_SEARCH[1] + 1)
        if reason == "GAP_FREQ write" and write_offsets:
            window = range(estimate + min(write_offsets) - GAP_WRITE_JITTER,
                           estimate + max(write_offsets) + GAP_WRITE_JITTER + 1)
        lag = gap_first_output_lag(reason, gap_freq, 0)
        span = [(t, got) for t, got in reads if t > at and (t_end is None or t < t_end)]

        survivors, offsets, best = {}, set(), None
        for (phase, published) in states:
            for n0 in window:
                if reason == "composite reset":
                    held = 0
                else:
                    held = phase_at(phase, n0)
                origin = gap_origin(held, gap_freq, n0)
                if origin is None:
                    # the model's gap_power turns a held phase only when it is zero
                    blocks = gap_blocks(values, clock, 0, n0, n0 + lag, t_end)
                    if blocks:
                        raise CheckError(f"a block at GAP_FREQ {gap_freq:#x} with a held phase is published "
                                         f"after the {reason} at {at / 1e9:.2f} us")
                    new_phase = (0, n0, held)
                else:
                    blocks = gap_blocks(values, clock, gap_freq, origin, n0 + lag, t_end)
                    modulus = (1 << 32) >> ((gap_freq & -gap_freq).bit_length() - 1) if gap_freq else 1
                    new_phase = (gap_freq, origin % modulus, 0)
                for p, _ in blocks:
                    if any(abs(t - p) < READ_MARGIN_FS for t, _ in span):
                        raise CheckError(f"GAP_POWER read is too close to a block published at {p / 1e9:.2f} us")
                    if t_end is not None and t_end - p < CLEAR_MARGIN_FS:
                        raise CheckError(f"a block is published too close to the start at {t_end / 1e9:.2f} us")
                history = published + tuple(blocks)
                wanted = [gap_read_value(history, t) for t, _ in span]
                misses = sum(1 for (_, got), want in zip(span, wanted) if got != want)
                if best is None or misses < best[0]:
                    best = (misses, n0, wanted)
                if not misses:
                    survivors[(new_phase, history)] = None
                    offsets.add(n0 - estimate)
        misses, n0, wanted = best
        reads_text = ", ".join(f"{got} (model {want})" for (_, got), want in zip(span, wanted))
        if not survivors:
            failures.append(f"{misses} of {len(span)} GAP_POWER reads after the {reason} at {at / 1e9:.2f} us differ "
                            f"from the model at every placement of the start: {reads_text}")
            return failures, notes
        notes.append(f"gap monitor after the {reason} at {at / 1e9:.2f} us (GAP_FREQ {gap_freq}): "
                     f"start {min(offsets):+d} to {max(offsets):+d} from the estimate, {len(survivors)} fitting "
                     f"states, reads " + (reads_text or "none"))
        if reason == "GAP_FREQ write" and write_offsets is None and span:
            write_offsets = sorted(offsets)
        states = survivors

    # every reset must be followed by a read of a block published after it
    _, history = next(iter(states))
    for begin, at, reason, _ in starts:
        if reason == "GAP_FREQ write":
            continue
        fresh = [t for t, _ in reads if t > at and max([p for p, _ in history if p < t], default=-1) > at]
        if not fresh:
            failures.append(f"no GAP_POWER read after the {reason} at {at / 1e9:.2f} us returns a block "
                            f"published after it")
    return failures, notes


# The histograms of the pass 1 input and the pass 3 output see a change of MONITOR_CTRL in the
# same cycle, which holds samples three pass delays apart
CCDF_POINTS = (("CCDF_IN", 0), ("CCDF_OUT", 3))
CCDF_SEARCH = (-16, 48)
CLEAR_CYCLES = 256


def check_ccdf_traffic(case, result, clock, events, accesses, links, meta):
    """Histogram reads in each frozen spell against the model's counts of the live samples in the
    counting spells since the last clear.

    Counting stops at a freeze, starts again when FREEZE is written clear or a control reset
    clears it, and a clear empties both histograms and pauses counting for the 256 cycles of its
    walk, frozen or not. Each edge of a counting spell is placed by a search around its estimate,
    with the same cycle for both histograms, and the edges are fitted spell by spell."""
    from fawnmodel import monitors
    failures, notes = [], []
    if reset_spans(events, "comp"):
        raise CheckError("the histogram check in traffic covers no composite reset")
    changes = [(t, data & 3, t - write_tail_fs(case), "MONITOR_CTRL write")
               for t, data in monitor_writes(accesses, "MONITOR_CTRL")]
    changes += [(begin, 0, begin, "control reset") for begin, _ in reset_spans(events, "ctrl")]
    changes.sort()

    live = monitors.live_samples(links, len(result.x1[0]), meta["invalid"])
    bins = [monitors.magnitude_bins(*(result.x1 if point == 0 else result.passes[2])) for _, point in CCDF_POINTS]

    tables = {}

    def counts_below(edge):
        """Counts of the live samples before the aligned index of the edge, both histograms side by
        side, for every offset of the search window."""
        if edge in tables:
            return tables[edge]
        estimate, label = edge
        rows = []
        for hist, (_, point) in zip(bins, CCDF_POINTS):
            first = estimate - POINT_LAG[point] + CCDF_SEARCH[0]
            if first < 0:
                raise CheckError(f"the {label} comes before the first sample of the model run")
            base = np.bincount(hist[:first][live[:first]], minlength=monitors.HISTOGRAM_BINS)
            steps = np.zeros((CCDF_SEARCH[1] - CCDF_SEARCH[0] + 1, monitors.HISTOGRAM_BINS), dtype=np.int64)
            for row in range(1, len(steps)):
                index = first + row - 1
                steps[row] = steps[row - 1]
                if index < len(live) and live[index]:
                    steps[row, hist[index]] += 1
            rows.append(base + steps)
        tables[edge] = np.concatenate(rows, axis=1)
        return tables[edge]

    def in_traffic(edge):
        estimate, _ = edge
        low, high = estimate + CCDF_SEARCH[0], estimate + CCDF_SEARCH[1]
        return 0 <= low and high < len(live) and bool(live[low:high + 1].all())

    # counting spells since the last clear as (start edge, stop edge); an edge is (estimate at
    # point 0, label), and None stands for configuration
    spells, frozen, running = [], False, (None, "configuration")
    frozen_spells = []
    for number, (t, bits, t_take, reason) in enumerate(changes):
        estimate = clock.index_at(t_take, 0)
        freeze, clear = bool(bits & 1), bool(bits & 2)
        if clear:
            spells, running = [], None
        elif freeze and not frozen and running is not None:
            spells.append((running, (estimate, f"freeze at {t / 1e9:.1f} us")))
            running = None
        if not freeze and (frozen or clear or running is None):
            delay = CLEAR_CYCLES if clear else 0
            label = "end of the clear" if clear else ("control reset" if reason == "control reset"
                                                       else "unfreeze")
            running = (estimate + delay, f"{label} at {t / 1e9:.1f} us")
        frozen = freeze
        if frozen:
            t_next = changes[number + 1][0] if number + 1 < len(changes) else None
            frozen_spells.append((t, t_next, list(spells)))

    names = {scenario.REGISTERS[name] + b: (column, b) for column, (name, _) in enumerate(CCDF_POINTS)
             for b in range(monitors.HISTOGRAM_BINS)}
    outside = [t for t, op, address, _, _ in accesses if op == "rd" and address in names
               and not any(t0 + READ_MARGIN_FS < t and (t1 is None or t < t1 - READ_MARGIN_FS)
                           for t0, t1, _ in frozen_spells)]
    if outside:
        raise CheckError(f"a histogram read at {outside[0] / 1e9:.2f} us is not inside a frozen spell")

    # fitted edges: {edge: offset}, one assignment per fitting state
    states = [{}]
    checked = 0
    for t_freeze, t_next, closed in frozen_spells:
        words = {}
        for t, op, address, data, _ in accesses:
            if op == "rd" and address in names and t > t_freeze and (t_next is None or t < t_next):
                words[names[address]] = data
        if not words:
            continue
        label = f"histograms frozen at {t_freeze / 1e9:.1f} us"
        if len(words) != 2 * monitors.HISTOGRAM_BINS:
            failures.append(f"{label}: {len(words)} of {2 * monitors.HISTOGRAM_BINS} bins read back")
            continue
        observed = np.asarray([words[(column, b)] for column in range(2) for b in range(monitors.HISTOGRAM_BINS)],
                              dtype=np.int64)
        edges = [edge for spell in closed for edge in spell if edge[0] is not None]
        fresh = sorted({edge for edge in edges if edge not in states[0]})
        if len(fresh) > 2:
            raise CheckError(f"{label}: {len(fresh)} edges not yet placed, the case must read between them")
        for edge in fresh:
            if not in_traffic(edge):
                failures.append(f"{label}: the {edge[1]} falls outside traffic, so it is not placed")
        sign = {edge: 0 for edge in fresh}
        for start, stop in closed:
            if start[0] is not None:
                sign[start] = sign.get(start, 0) - 1
            sign[stop] = sign.get(stop, 0) + 1
        found, nearest = [], None
        for state in states:
            known = sum((sign[edge] * counts_below(edge)[state[edge] - CCDF_SEARCH[0]] for edge in sign
                         if edge in state), np.zeros(2 * monitors.HISTOGRAM_BINS, dtype=np.int64))
            target = observed - known
            if not fresh:
                if nearest is None or np.count_nonzero(target) < nearest[0]:
                    nearest = (int(np.count_nonzero(target)), target, {})
                if not target.any():
                    found.append(dict(state))
                continue
            first, rest = fresh[0], fresh[1:]
            for a, row_a in enumerate(counts_below(first)):
                remainder = target - sign[first] * row_a
                others = sign[rest[0]] * counts_below(rest[0]) if rest else np.zeros((1, len(target)), dtype=np.int64)
                misses = np.count_nonzero(others - remainder, axis=1)
                b = int(np.argmin(misses))
                if nearest is None or misses[b] < nearest[0]:
                    placement = {first: a + CCDF_SEARCH[0]} | ({rest[0]: b + CCDF_SEARCH[0]} if rest else {})
                    nearest = (int(misses[b]), remainder - others[b], placement)
                for b in np.flatnonzero(misses == 0):
                    found.append({**state, first: a + CCDF_SEARCH[0]}
                                 | ({rest[0]: int(b) + CCDF_SEARCH[0]} if rest else {}))
        checked += 1
        totals = [int(observed[:256].sum()), int(observed[256:].sum())]
        if not found:
            misses, excess, placement = nearest
            bad = np.flatnonzero(excess)
            detail = ", ".join(f"{CCDF_POINTS[b // 256][0]} bin {b % 256} read {observed[b]}, model "
                               f"{observed[b] - excess[b]}" for b in bad[:4])
            where = ", ".join(f"{edge[1]} {offset:+d}" for edge, offset in placement.items())
            failures.append(f"{label}: the bins fit the model at no placement of the {len(fresh)} new edges "
                            f"within {CCDF_SEARCH[0]:+d} to {CCDF_SEARCH[1]:+d} cycles; the nearest"
                            + (f" ({where})" if where else "") + f" leaves {misses} of 512 bins different: {detail}")
            return failures, notes
        states = found
        placed = ", ".join(f"{edge[1]} {min(s[edge] for s in found):+d} to {max(s[edge] for s in found):+d}"
                           for edge in fresh)
        notes.append(f"{label}: {len(closed)} counting spells, {totals[0]} and {totals[1]} samples counted in "
                     f"CCDF_IN and CCDF_OUT, equal to the model with {len(found)} placements"
                     + (f" ({placed} cycles from the estimates)" if placed else ""))
    if not checked:
        failures.append("no frozen spell with the histograms read back")
    return failures, notes


def check_saturation(case, result, clock, events, accesses, epochs, links):
    from fawnmodel import monitors
    failures, notes = [], []
    combiner = monitors.combiner_saturation(result, epochs, links)
    output = monitors.output_saturation(result)
    notes.append(f"model saturation counts: combiner {int(np.count_nonzero(combiner))} samples, "
                 f"output stage {int(np.count_nonzero(output))} unmuted words")
    if case["checks"].get("saturation") == "expected":
        if not np.any(combiner):
            failures.append("the combiner never saturates in the model run")
        if not np.any(output):
            failures.append("the output stage never clips an unmuted word in the model run")
    clip_times = clock.time_of(np.flatnonzero(output), 4)
    clears = [t for t, data in monitor_writes(accesses, "ALARM") if data & 0x10]
    clears += [t for t, kind, args in events if kind == "reset_start" and args and args[0] == "ctrl"]
    reads = [(t, data) for t, op, address, data, tag in accesses
             if op == "rd" and address == scenario.REGISTERS["ALARM"] and tag == "scheduled"]
    if not reads:
        raise CheckError("the saturation check needs an ALARM read")
    for t, data in reads:
        since = max([c for c in clears if c < t], default=-1)
        window = clip_times[(clip_times > since) & (clip_times < t - READ_MARGIN_FS)]
        late = clip_times[(clip_times > since) & (clip_times >= t - READ_MARGIN_FS) & (clip_times < t)]
        if not len(window) and len(late):
            notes.append(f"ALARM read at {t / 1e9:.2f} us follows the first clipped word by less than 2 us, "
                         f"not compared")
            continue
        want = 1 if len(window) else 0
        got = (data >> 4) & 1
        notes.append(f"ALARM.4 at {t / 1e9:.2f} us read {got}, model {want}")
        if got != want:
            failures.append(f"ALARM.4 read {got} at {t / 1e9:.2f} us, the model has "
                            f"{len(window)} clipped words since the last clear")
    return failures, notes


# A read takes its value at some point of its 2 us transaction, and the time at which a sample
# passes a counter is estimated to a few cycles, so a clip in this window around the end of the
# read may or may not be counted
CLIPS_BEFORE_FS = 3_000_000_000
CLIPS_AFTER_FS = 500_000_000
# A model run that ends muted with this many zero samples at the combiner holds every clip
QUIET_SAMPLES = 1024
QUIET_FRAMES = 64


def check_clips(result, clock, accesses, epochs, links):
    """COMBINER_CLIPS and OUTPUT_CLIPS reads against the model's counts of the samples that
    passed each counter before the read."""
    from fawnmodel import monitors
    failures, notes = [], []
    counters = (("COMBINER_CLIPS", monitors.combiner_saturation(result, epochs, links), 0),
                ("OUTPUT_CLIPS", monitors.output_saturation(result), 4))
    for name, flags, point in counters:
        reads = [(t, data) for t, op, address, data, _ in accesses
                 if op == "rd" and address == scenario.REGISTERS[name]]
        if not reads:
            failures.append(f"no read of {name} to compare with the model")
            continue
        exact = 0
        for t, data in reads:
            if name == "COMBINER_CLIPS" and any(up.reset and clock.time_of(up.mute_index, 4) < t for up in links):
                # the combiner had passed samples of frames that the reset then cleared from the
                # path, and the model run holds no such frames
                raise CheckError(f"{name} read at {t / 1e9:.2f} us follows a composite reset in mid-traffic")
            last = clock.index_at(t + CLIPS_AFTER_FS, point)
            quiet = result.mute[-1] and not np.any(result.x1[0][-QUIET_SAMPLES:] | result.x1[1][-QUIET_SAMPLES:])
            if last > len(flags) and not quiet:
                raise CheckError(f"{name} read at {t / 1e9:.2f} us falls after the end of the model run, "
                                 f"which ends with traffic in the path")
            low = monitors.clip_count(flags, clock.index_at(t - CLIPS_BEFORE_FS, point))
            high = monitors.clip_count(flags, last)
            exact += low == high
            notes.append(f"{name} read {data} at {t / 1e9:.2f} us, model " +
                         (f"{low}" if low == high else f"{low} to {high}"))
            if not low <= data <= high:
                failures.append(f"{name} read {data} at {t / 1e9:.2f} us, the model counts " +
                                (f"{low}" if low == high else f"{low} to {high}") + " clipped samples")
        if not exact:
            failures.append(f"no read of {name} falls where the model's count is exact")
    return failures, notes


GAP_LIMIT_DB = 0.5


def gap_over_commit(result, epochs, dac_i, dac_q, muted, index):
    """Gap power of the DAC words at the pins over the uncorrected composite rounded the same
    way, in the live samples before and after each commit, each with its own band plan."""
    from fawnmodel import metrics
    failures, notes = [], []
    count = len(result.mute)
    words = np.zeros(count, dtype=complex)
    live = np.zeros(count, dtype=bool)
    rows = (index >= 0) & (index < count) & ~muted
    # one DAC LSB is 2**(1 + g) LSB of the scaled composite, g the gain of the word's own sample
    words[index[rows]] = metrics.dac_scale(result)[index[rows]] * (dac_i[rows] + 1j * dac_q[rows])
    live[index[rows]] = True
    reference = metrics.rounded_reference(result)
    bounds = [start for start, _ in epochs] + [count]
    for number, (start, config) in enumerate(epochs):
        span = np.flatnonzero(live[start:bounds[number + 1]]) + start
        if len(span) < 4 * metrics.PSD_SIZE:
            failures.append(f"configuration {number}: {len(span)} live DAC samples, too few for the gap power")
            continue
        # one continuous stretch of live samples
        span = slice(span[0], span[-1] + 1)
        if not live[span].all():
            failures.append(f"configuration {number}: the live samples are not one stretch")
            continue
        centres = (metrics.frequency(config.freq_a), metrics.frequency(config.freq_b))
        change = metrics.gap_change_db(words[span], reference[span], centres)
        notes.append(f"gap power of the DAC words over the uncorrected composite, bands at "
                     f"{centres[0] / 1e6:+.1f}/{centres[1] / 1e6:+.1f} MHz, {span.stop - span.start} samples: "
                     f"{change:+.3f} dB")
        if change > GAP_LIMIT_DB:
            failures.append(f"gap power {change:+.3f} dB over the uncorrected composite at "
                            f"{centres[0] / 1e6:+.1f}/{centres[1] / 1e6:+.1f} MHz exceeds {GAP_LIMIT_DB} dB")
    return failures, notes


LANE_MBPS = 491.52
COMPOSITE_MSPS = 122.88
# Rates are measured between the first and last counted edge, so the link wander can move them
# by twice its amplitude over the span, on top of the drift and this rounding allowance
RATE_TOLERANCE_PPM = 0.05


def rate_checks(run_dir, case, muted):
    """Lane, DAC pair and composite rates from the edges that the pin models counted, and the
    amount of traffic."""
    failures, notes = [], []
    log = (pathlib.Path(run_dir) / "sim.log").read_text() if (pathlib.Path(run_dir) / "sim.log").is_file() else ""
    link = re.search(r"link_tx_model: rate report: (\d+) frames, (\d+) forwarded clock rises from (-?\d+) to "
                     r"(-?\d+) fs, lane bits (\d+) (\d+) (\d+) (\d+) (\d+), lane 0 bits from (-?\d+) to (-?\d+) fs", log)
    dac = re.search(r"dac_rx_model: rate report after the first sample: (\d+) DAC clock rises from (-?\d+) to (-?\d+) fs, (\d+) frame "
                    r"rises, (\d+) samples from (-?\d+) to (-?\d+) fs, (\d+) clock restarts after the first sample", log)
    if not link or not dac:
        return ["the rate report of the link sender or the DAC receiver is missing from sim.log"], notes
    frames, rises, first, last = (int(v) for v in link.groups()[:4])
    lane_bits = [int(v) for v in link.groups()[4:9]]
    bit_first, bit_last = int(link.group(10)), int(link.group(11))
    dac_rises, dac_first, dac_last, frame_rises, samples, word_first, word_last, restarts = (int(v) for v in dac.groups())
    wander = 2e9 * case["link"]["wander_ps"] / max(last - first, 1)
    drift = abs(case["link"]["drift_ppm"]) + wander
    figures = [
        ("link lane rate from the forwarded clock", 4e9 * (rises - 1) / (last - first), LANE_MBPS, drift, "Mb/s"),
        ("link lane rate from the lane 0 bits", 1e9 * (lane_bits[0] - 1) / (bit_last - bit_first), LANE_MBPS, drift, "Mb/s"),
        ("DAC pair rate from the DAC clock", 2e9 * (dac_rises - 1) / (dac_last - dac_first), LANE_MBPS, 0.0, "Mb/s"),
        ("composite rate from the DAC samples", 1e9 * (samples - 1) / (word_last - word_first), COMPOSITE_MSPS, 0.0, "Msps"),
    ]
    for name, value, nominal, allowed, unit in figures:
        error_ppm = (value / nominal - 1) * 1e6
        notes.append(f"{name}: {value:.6f} {unit} ({error_ppm:+.3f} ppm)")
        if abs(error_ppm) > allowed + RATE_TOLERANCE_PPM:
            failures.append(f"{name} {value:.6f} {unit} is {error_ppm:+.3f} ppm off {nominal}")
    notes.append(f"{frames} link frames sent, {lane_bits[0]} bits per lane, {dac_rises} DAC clock rises, "
                 f"{frame_rises} DAC frame rises, {samples} DAC samples, {restarts} DAC clock restarts")
    if len(set(lane_bits)) != 1 or lane_bits[0] != 64 * frames:
        failures.append(f"lane bit counts {lane_bits} differ from 64 per frame sent")
    if abs(frame_rises - samples) > 2:
        failures.append(f"{frame_rises} DAC frame rises for {samples} samples")
    if restarts:
        failures.append(f"the DAC clock restarted {restarts} times")
    wanted = case["checks"].get("min_frames")
    if wanted is not None:
        live = int(np.count_nonzero(~muted))
        notes.append(f"{live} unmuted DAC samples, {live / 16:.0f} frames of traffic through the passes "
                     f"({live / (COMPOSITE_MSPS * 1e3):.3f} ms)")
        if frames < wanted or live < 16 * wanted:
            failures.append(f"{frames} frames sent and {live} unmuted samples, at least {wanted} frames wanted")
    return failures, notes


# Longest time from the end of a reference stop to the first DAC word: PLL lock and the
# checked-phase start-up, with retries
REFERENCE_RESTART_US = 60.0


def pin_states(events):
    """(time, alarm_out, irq_n) at every logged change of the pins."""
    return [(t, int(args[0], 2), int(args[1], 2)) for t, kind, args in events
            if kind == "pins" and len(args) == 2 and set(args[0] + args[1]) <= {"0", "1"}]


def first_change(states, after_fs, test):
    """Time of the first pin state at or after after_fs that passes test, or None."""
    before = [s for s in states if s[0] <= after_fs]
    for state in before[-1:] + [s for s in states if s[0] > after_fs]:
        if test(state):
            return max(state[0], after_fs)
    return None


def control_checks(run_dir, case, events, accesses, times, dac_i, dac_q, muted, result, epochs, index):
    """Alarm and interrupt pins at stated times, the DAC output around each reference stop,
    pulses under every configuration, drop counts, gap power on each side of a commit, and the
    rates counted at the pins."""
    failures, notes = [], []
    checks = case.get("checks", {})
    if checks.get("gap_over_commit"):
        found, remarks = gap_over_commit(result, epochs, dac_i, dac_q, muted, index)
        failures += found
        notes += remarks
    if checks.get("drops_from_model"):
        # read once traffic has ended, so every drop of the model run has been counted
        reads = [(t, address - scenario.REGISTERS["PASS1_DROPS"], data) for t, op, address, data, tag in accesses
                 if op == "rd" and tag == "scheduled" and address in
                 [scenario.REGISTERS[f"PASS{p}_DROPS"] for p in (1, 2, 3)]]
        if not reads:
            failures.append("no read of a PASSn_DROPS register to compare with the model")
        for t_fs, offset, data in reads:
            number = offset // 4
            wanted = min(len(result.info[number]["dropped"]), 0xFFFF)
            preempted = min(len(model_preemptions(result, epochs, number)), 0xFFFF)
            drops, preemptions = data & 0xFFFF, data >> 16
            notes.append(f"PASS{number + 1}_DROPS read {data:#010x} at {t_fs / 1e9:.1f} us: {drops} drops and "
                         f"{preemptions} preemptions, the model {wanted} and {preempted}")
            if drops != wanted:
                failures.append(f"PASS{number + 1}_DROPS[15:0] read {drops}, the model drops {wanted} peaks")
            if preemptions != preempted:
                failures.append(f"PASS{number + 1}_DROPS[31:16] read {preemptions}, the model preempts "
                                f"{preempted} times")
    for key, name, count in (("preemptions_min", "preempts", lambda p: len(model_preemptions(result, epochs, p))),
                             ("drops_min", "drops", lambda p: len(result.info[p]["dropped"]))):
        # the model run must hold what the case claims to exercise
        for number, least in enumerate(checks.get(key, [])):
            if count(number) < least:
                failures.append(f"pass {number + 1} of the model run {name} {count(number)} times, "
                                f"the case needs at least {least}")
    if checks.get("rates"):
        found, remarks = rate_checks(run_dir, case, muted)
        failures += found
        notes += remarks
    if checks.get("pulses_each_epoch"):
        starts = [start for start, _ in epochs] + [len(result.mute)]
        counts = []
        for number in range(len(epochs)):
            counts.append(sum(1 for info in result.info for n0, _ in info["allocations"]
                              if starts[number] <= n0 < starts[number + 1]))
        notes.append("pulses under each configuration: " + ", ".join(map(str, counts)))
        if 0 in counts:
            failures.append(f"configuration {counts.index(0)} was in effect for no pulse")

    states = pin_states(events)
    wanted = checks.get("pins", [])
    if wanted and not states:
        failures.append("the testbench logged no alarm_out or irq_n state")
    for pin in wanted:
        at_fs = int(round(pin["at_us"] * 1e9))
        now = [s for s in states if s[0] <= at_fs]
        if not now:
            failures.append(f"pins at {pin['at_us']} us: no logged state")
            continue
        _, alarm, irq = now[-1]
        if "alarm_out" in pin and alarm != pin["alarm_out"]:
            failures.append(f"alarm_out at {pin['at_us']} us is {alarm:02b}, expected {pin['alarm_out']:02b}")
        if "irq_n" in pin and irq != pin["irq_n"]:
            failures.append(f"irq_n at {pin['at_us']} us is {irq}, expected {pin['irq_n']}")

    # delays of the clock-loss alarms, reported
    stops = [("link", int(scenario.edge_fs(case, drop["frame"] * 64, 0)),
              int(scenario.edge_fs(case, (drop["frame"] + drop["length"]) * 64, 0)), 1)
             for drop in case["dropout"] if drop.get("mode", "off") in ("off", "clock")]
    stops += [("reference", start, stop, 2) for start, stop in scenario.reference_stops_fs(case)]
    for name, start, stop, bit in stops:
        if not states:
            break
        raised = first_change(states, start, lambda s: s[1] & bit)
        cleared = first_change(states, stop, lambda s: not s[1] & bit)
        text = f"{name} clock stopped at {start / 1e9:.2f} us: alarm_out[{bit - 1}] "
        text += f"high {(raised - start) / 1e9:.2f} us later" if raised is not None and raised < stop else "never high"
        if cleared is not None:
            text += f", low {(cleared - stop) / 1e9:.2f} us after the restart"
        notes.append(text)

    # the DAC stops with the reference, then resumes muted and unmutes without host action
    for start, stop in scenario.reference_stops_fs(case):
        during = np.flatnonzero((times >= start + 1e9) & (times < stop))
        if len(during):
            failures.append(f"reference stopped at {start / 1e9:.2f} us: DAC words went on until "
                            f"{times[during[-1]] / 1e9:.2f} us")
        before = np.flatnonzero(times < start)
        after = np.flatnonzero(times >= stop)
        if len(before) and len(after):
            notes.append(f"reference stopped at {start / 1e9:.2f} us: last DAC word "
                         f"{(times[np.flatnonzero(times < stop)[-1]] - start) / 1e9:.3f} us later, "
                         f"first word again {(times[after[0]] - stop) / 1e9:.2f} us after the restart")
        bound = stop + int(checks.get("resume_within_us", 40.0) * 1e9)
        live = (times > stop) & (times <= bound) & ~muted
        if bound < times[-1] and not np.any(live):
            failures.append(f"reference stopped at {start / 1e9:.2f} us: no unmuted output within "
                            f"{checks.get('resume_within_us', 40.0)} us of its restart")
        elif np.any(live):
            notes.append(f"reference stopped at {start / 1e9:.2f} us: unmuted again "
                         f"{(times[np.flatnonzero(live)[0]] - stop) / 1e9:.2f} us after the restart")
    return failures, notes


# Each stretch of an operating-point stimulus holds its bands within this of their configured power
STIMULUS_LEVEL_DB = 1.0


def upsampler_reach():
    """Composite samples after 4 m that band sample m still reaches through both half-band stages."""
    from fawnmodel import path as model_path
    from fawnmodel import tables
    impulse = np.zeros(64, dtype=np.int64)
    impulse[16] = 16384
    response, _ = model_path.upsample(impulse, np.zeros_like(impulse), tables.load_halfband("hb1"),
                                      tables.load_halfband("hb2"))
    return int(np.flatnonzero(response)[-1]) - 64


def operating_checks(case, bands, result, epochs):
    """The configuration of each commit as the model runs it, the band streams of an operating-point
    stimulus against each point's own record and configured power, the order of each stimulus step
    and the commit that it names, and the grants under each configuration."""
    from fawnmodel import host
    failures, notes = [], []
    checks = case.get("checks", {})
    for number, (start, config) in enumerate(epochs):
        notes.append(f"configuration {number} from n={start}: COMPOSITE_GAIN {config.gain}, thresholds "
                     + "/".join(str(p.threshold) for p in config.passes) + ", PASSn_SHARE1 "
                     + "/".join(str(p.share1) for p in config.passes))

    # each stretch equals its point's record, so a step one frame off shows as differing samples
    count = 4 * case["frames"]
    streams = (np.asarray(bands["band_a"][:count]), np.asarray(bands["band_b"][:count]))
    points = scenario.operating_points(case["stimulus"], case["frames"])
    before = None
    for first, stop, plan, record in scenario.operating_stretches(count, case["seed"], case["stimulus"]):
        label = f"stimulus from frame {first // 4} ({plan.name})"
        if before is not None:
            edge = slice(first - 4, first + 4)
            if all(np.array_equal(before[band][edge], record[band][edge]) for band in (0, 1)):
                raise CheckError(f"{label}: the points on either side of the step agree at its frame")
        differ = sum(int(np.count_nonzero(streams[band][first:stop] != record[band][first:stop])) for band in (0, 1))
        if differ:
            failures.append(f"{label}: {differ} band samples of the run differ from the point's own record")
        levels = []
        for band, power in enumerate(host.band_powers(plan)):
            part = streams[band][first:stop]
            if power == 0:
                levels.append("empty")
                if np.any(part):
                    failures.append(f"{label}: band {'AB'[band]} is empty at this point but carries samples")
                continue
            measured = 10 * np.log10(np.mean(np.abs(part) ** 2) / 32768.0 ** 2)
            wanted = 10 * np.log10(power)
            levels.append(f"{measured:.2f} dBFS (configured {wanted:.2f})")
            if abs(measured - wanted) > STIMULUS_LEVEL_DB:
                failures.append(f"{label}: band {'AB'[band]} at {measured:.2f} dBFS, configured {wanted:.2f} dBFS")
        notes.append(f"{label}, {stop - first} band samples: band A {levels[0]}, band B {levels[1]}")
        before = record

    # commit first: no sample of the new baseband before the commit sample; step first: every
    # sample from the commit sample on is made of the new baseband only
    reach = upsampler_reach()
    for order in checks.get("order", []):
        step, commit, first = int(order["step"]), int(order["commit"]), order["first"]
        if not 1 <= step < len(points):
            raise CheckError(f"order names step {step}, the stimulus has {len(points) - 1}")
        if commit >= len(epochs):
            failures.append(f"order names commit {commit}, {len(epochs) - 1} took effect")
            continue
        frame = points[step][0]
        index = epochs[commit][0]
        new_from, old_until = 16 * frame, 16 * frame - 4 + reach
        if first == "commit":
            margin = new_from - index
            text = (f"step {step} at frame {frame}: its first composite sample n={new_from} is {margin} samples "
                    f"after commit {commit} at n={index}")
        elif first == "step":
            margin = index - old_until - 1
            text = (f"step {step} at frame {frame}: commit {commit} at n={index} is {margin} samples after the "
                    f"last composite sample n={old_until} that the old baseband reaches")
        else:
            raise CheckError(f"order: first is 'commit' or 'step', not {first!r}")
        notes.append(f"{text} ({margin * scenario.COMP_FS / 1e9:.2f} us)")
        if margin < 0:
            failures.append(f"{text}, so the {first} does not come first")

    least = checks.get("epoch_grants_min")
    if least:
        starts = [start for start, _ in epochs] + [len(result.mute)]
        counts = [sum(1 for info in result.info for n0, _ in info["allocations"] if starts[k] <= n0 < starts[k + 1])
                  for k in range(len(epochs))]
        notes.append("grants of all passes under each configuration: " + ", ".join(map(str, counts)))
        if len(least) != len(epochs):
            failures.append(f"epoch_grants_min names {len(least)} configurations, {len(epochs)} took effect")
        for number, (grants, wanted) in enumerate(zip(counts, least)):
            if grants < wanted:
                failures.append(f"configuration {number} has {grants} grants in the model run, the case needs "
                                f"at least {wanted}")
    return failures, notes


# A grant's class is decided, and counted, between the grant and the generator start, at ages 15
# and 41 of its peak (the pass document's latency table)
DECIDE_AGES = (15, 41)
# A grant decided this close to the start of a composite reset may or may not have been counted
RESET_MARGIN_FS = 50_000_000


def grant_classes(result):
    """Per pass, (peak, generator, class) of every grant of the model run."""
    out = []
    for number, info in enumerate(result.info):
        if "classes" not in info:
            raise CheckError(f"the model run of pass {number + 1} gives no class per grant")
        classes = list(info["classes"])
        if len(classes) != len(info["allocations"]):
            raise CheckError(f"pass {number + 1}: {len(classes)} classes for {len(info['allocations'])} grants")
        out.append([(int(n0), int(gen), int(cls)) for (n0, gen), cls in zip(info["allocations"], classes)])
    return out


def class_checks(run_dir, case, result, clock, events, accesses, setting, links, meta):
    """Grants by class against the PASSn_PULSESt reads, ACTIVE after a composite reset, and what a case
    claims to exercise of the classes."""
    failures, notes = [], []
    checks = case.get("checks", {})
    grants = grant_classes(result)
    epochs = setting.epochs
    notes.append("grants of class 0 and 1, passes 1 to 3: " + "; ".join(
        f"{sum(1 for g in pass_grants if g[2] == 0)}/{sum(1 for g in pass_grants if g[2] == 1)}"
        for pass_grants in grants))

    if checks.get("pulses_from_model"):
        counted = grants
        if any(up.reset for up in links):
            counted = counted_grants(run_dir, case, result, grants, setting, links, meta)
        found, remarks = check_pulse_counts(case, counted, clock, events, accesses, links)
        failures += found
        notes += remarks

    if checks.get("pulses_deposit"):
        found, remarks = check_pulse_deposit(case, grants, clock, events, accesses)
        failures += found
        notes += remarks

    # ACTIVE read in the first cycle after a composite reset shows the banks committed last
    for t_fs, op, address, data, tag in accesses:
        if op == "rd" and tag == "first_after_comp_reset" and address == scenario.REGISTERS["ACTIVE"]:
            bank0, bank1 = setting.banks_at(t_fs)
            got = (data & 1, (data >> 2) & 1)
            notes.append(f"ACTIVE read {data:#x} in the first cycle after the composite reset at "
                         f"{t_fs / 1e9:.2f} us, banks {bank0} and {bank1} committed")
            if data != 0x80000000 and got != (bank0, bank1):
                failures.append(f"ACTIVE read {data:#x} after the composite reset at {t_fs / 1e9:.2f} us, the "
                                f"committed banks are {bank0} (class 0) and {bank1} (class 1)")

    starts = [start for start, _ in epochs] + [len(result.mute)]
    if checks.get("classes_each_epoch"):
        counts = []
        for number, (start, config) in enumerate(epochs):
            inside = [g for pass_grants in grants for g in pass_grants if start <= g[0] < starts[number + 1]]
            counts.append((sum(1 for g in inside if g[2] == 0), sum(1 for g in inside if g[2] == 1)))
            shares = [pass_config.share1 for pass_config in config.passes if pass_config.enable]
            if any(shares) and counts[-1][1] == 0:
                failures.append(f"configuration {number} shares pulses with class 1, but no grant went to it")
            if any(min(share, 65536) < 65536 for share in shares) and counts[-1][0] == 0:
                failures.append(f"configuration {number} leaves class 0 a share, but no grant went to it")
        notes.append("grants of class 0 and 1 under each configuration: " +
                     ", ".join(f"{zero}/{one}" for zero, one in counts))

    if checks.get("pulses_across_commit"):
        for number, (start, _) in enumerate(epochs[1:], start=1):
            running = [(p, n0, cls) for p, pass_grants in enumerate(grants) for n0, _, cls in pass_grants
                       if n0 - 100 < start <= n0 + 100]
            by_class = [sum(1 for _, _, cls in running if cls == t) for t in (0, 1)]
            notes.append(f"pulses running over commit {number} at n={start}: {by_class[0]} of class 0 and "
                         f"{by_class[1]} of class 1")
            if not all(by_class):
                failures.append(f"commit {number} at n={start} finds no running pulse of class "
                                f"{by_class.index(0)}")

    victims = checks.get("class1_victims_min")
    if victims:
        for number, least in enumerate(victims):
            kinds = {(n0, gen): cls for n0, gen, cls in grants[number]}
            cuts = result.info[number].get("preempted", [])
            ones = sum(1 for n0, gen, _ in cuts if kinds.get((int(n0), int(gen))) == 1)
            notes.append(f"pass {number + 1}: {len(cuts)} preemptions, {ones} of them cut a class 1 pulse")
            if ones < least:
                failures.append(f"pass {number + 1} of the model run cuts {ones} class 1 pulses by preemption, "
                                f"the case needs at least {least}")

    early = checks.get("early_cuts_min")
    if early:
        for number, least in enumerate(early):
            cuts = result.info[number].get("preempted", [])
            seen = early_cuts(grants[number], cuts, setting)
            notes.append(f"pass {number + 1}: {sum(1 for cut in cuts if cut[2] <= EARLY_CUT_TAPS)} victims cut "
                         f"within {EARLY_CUT_TAPS} samples of their start, {len(seen)} of them on other table "
                         f"words than the pulse that cut them" + "".join(
                             f", n0={n0} generator {gen} class {victim} cut by class {cutter} at n1={n0 + kept}"
                             for n0, gen, kept, victim, cutter in seen[:4]))
            if len(seen) < least:
                failures.append(f"pass {number + 1} of the model run cuts {len(seen)} pulses within "
                                f"{EARLY_CUT_TAPS} samples of their start on other table words than the "
                                f"pulse that cut them, the case needs at least {least}")

    if checks.get("class1_swap_invisible"):
        # the same run with class 1 never off bank 0 must give the same words while no share is set
        plain = [(start, dataclasses.replace(config, table_bank1=0)) for start, config in epochs]
        other = model_run(run_dir, case, setting, links, meta, epochs=plain)
        same = np.array_equal(other.dac_i, result.dac_i) and np.array_equal(other.dac_q, result.dac_q)
        swapped = any(config.table_bank1 for _, config in epochs)
        notes.append(f"class 1 bank in use at each commit: {[config.table_bank1 for _, config in epochs]}, the "
                     f"model's words {'equal' if same else 'differ from'} those with class 1 on bank 0")
        if not swapped:
            failures.append("no commit swapped class 1's bank")
        if not same:
            failures.append("the class 1 bank changes the model's DAC words although no share is set")

    if checks.get("class1_bank_visible"):
        # class 1 on its other bank from the last commit on must change the words, or the case cannot
        # tell a swap of one class from a swap of both
        start, last = epochs[-1]
        flipped = epochs[:-1] + [(start, dataclasses.replace(last, table_bank1=1 - last.table_bank1))]
        other = model_run(run_dir, case, setting, links, meta, epochs=flipped)
        differ = int(np.count_nonzero((np.asarray(other.dac_i) != np.asarray(result.dac_i)) |
                                      (np.asarray(other.dac_q) != np.asarray(result.dac_q))))
        notes.append(f"class 1 on bank {1 - last.table_bank1} from the last commit on would change {differ} DAC words")
        if not differ:
            failures.append("class 1's bank after the last commit leaves the model's DAC words unchanged")

    if checks.get("class1_every_generator"):
        taken = [[sum(1 for n0, g, cls in pass_grants if g == gen and cls == 1) for gen in range(3)]
                 for pass_grants in grants]
        notes.append("class 1 grants per generator, passes 1 to 3: " + "; ".join("/".join(map(str, t)) for t in taken))
        if any(0 in t for t in taken):
            failures.append("a generator took no class 1 peak, so its isolated-peak assertion never saw class 1")

    if checks.get("assertion_classes"):
        found, remarks, placed = check_assertion_classes(run_dir, grants, clock)
        failures += found
        notes += remarks
        if checks.get("expect_assertion") and not placed[1]:
            failures.append("no isolated-peak assertion fired on a class 1 grant")

    # grants under the configuration of the last commit, which a case claims to exercise
    least = checks.get("class_grants_min")
    if least:
        start = epochs[-1][0]
        last = [[sum(1 for g in pass_grants if g[0] >= start and g[2] == cls) for cls in (0, 1)]
                for pass_grants in grants]
        notes.append(f"grants of class 0 and 1 from the last commit (n={start}) on, passes 1 to 3: " +
                     "; ".join(f"{zero}/{one}" for zero, one in last))
        for number, wanted in enumerate(least):
            for cls, count in enumerate(wanted):
                if last[number][cls] < count:
                    failures.append(f"pass {number + 1} of the model run grants {last[number][cls]} pulses to "
                                    f"class {cls} from the last commit on, the case needs at least {count}")

    if checks.get("reset_in_commit_pass"):
        found, remarks = check_reset_in_commit_pass(run_dir, case, result, clock, events, setting, links, meta)
        failures += found
        notes += remarks
    return failures, notes


# A generator start reaches the table index six cycles later, so a victim cut within five samples
# of its start has its table chosen while the next start is already under way.
EARLY_CUT_TAPS = 5


def early_cuts(grants, cuts, setting):
    """(victim n0, generator, taps kept, victim class, class of the cutting pulse) of every cut of one
    pass that keeps at most EARLY_CUT_TAPS taps and whose victim reads other table words at those taps
    than the pulse that cut it. Each pulse takes its class's bank in use at its own peak."""
    from fawnmodel.cfr import H_MAX
    kinds = {(n0, gen): cls for n0, gen, cls in grants}
    starts = [start for start, _ in setting.epochs]

    def words(n0, cls, entries):
        number = int(np.searchsorted(starts, n0, side="right")) - 1
        config = setting.epochs[number][1]
        pair, bank = ((setting.tables[number], config.table_bank) if cls == 0 else
                      (setting.tables1[number], config.table_bank1))
        return np.asarray(pair[bank], dtype=np.int64)[entries]

    found = []
    for n0, gen, kept in cuts:
        n0, gen, kept = int(n0), int(gen), int(kept)
        if kept > EARLY_CUT_TAPS:
            continue
        n1 = n0 + kept
        if (n0, gen) not in kinds or (n1, gen) not in kinds:
            raise CheckError(f"a cut at n0={n0} on generator {gen} has no grant of its own or of the "
                             f"pulse that cut it")
        entries = H_MAX - np.arange(kept)
        victim, cutter = kinds[(n0, gen)], kinds[(n1, gen)]
        if np.any(words(n0, victim, entries) != words(n1, cutter, entries)):
            found.append((n0, gen, kept, victim, cutter))
    return found


# The last configuration copy of a pass (the table banks, age 40) reloads when the commit marker is
# at age 39, and the marker reaches the next pass at age PASS_DELAY. The testbench logs a commit four
# cycles after its marker enters pass 1. The reset's own edge and the rounding of both estimates
# take up to MARKER_MARGIN cycles.
LAST_COPY_AGE = 40
COMMIT_PROBE_LAG = 4
MARKER_MARGIN = 2


def check_reset_in_commit_pass(run_dir, case, result, clock, events, setting, links, meta):
    """A composite reset that starts while the latest commit marker is inside pass p (the case's
    reset_in_commit_pass), after every configuration copy of that pass has reloaded and before the
    marker reaches pass p + 1. Its age is taken from the commit probe and, independently, from the
    commit sample and the latency of the DAC words. The model run with the passes after p left on
    the configuration before that commit must give other words, or the case could not tell."""
    failures, notes = [], []
    number = int(case["checks"]["reset_in_commit_pass"])
    commits = list(zip([t for t, kind, _ in events if kind == "commit"], observed_commits(case, events)))
    resets = [t for t, kind, args in events if kind == "reset_start" and args and args[0] == "comp"]
    low, high = LAST_COPY_AGE + MARKER_MARGIN, PASS_DELAY - 1 - MARKER_MARGIN
    placed = []
    for t_reset in resets:
        before = [(t, index) for t, index in commits if t < t_reset]
        if not before:
            continue
        t_commit, index = before[-1]
        probe = (t_reset - t_commit) / scenario.COMP_FS + COMMIT_PROBE_LAG - (number - 1) * PASS_DELAY
        model = clock.index_at(t_reset, number - 1) - index
        notes.append(f"composite reset at {t_reset / 1e9:.3f} us: the commit marker of n={index} is at age "
                     f"{probe:.1f} of pass {number} by the commit probe and {model} by the DAC words' latency")
        if abs(probe - model) > MARKER_MARGIN:
            failures.append(f"commit marker age {probe:.1f} by the probe and {model} by the latency differ by more "
                            f"than {MARKER_MARGIN} cycles")
        if low <= probe <= high and low <= model <= high:
            placed.append(index)
    if not placed:
        failures.append(f"no composite reset starts while a commit marker is at age {low} to {high} of pass "
                        f"{number}, between its last configuration copy and pass {number + 1}")
        return failures, notes

    # the passes after p on the configuration before the commit
    epochs = list(setting.epochs)
    starts = [start for start, _ in epochs]
    if placed[-1] not in starts or starts.index(placed[-1]) == 0:
        raise CheckError(f"no configuration epoch starts at the commit sample n={placed[-1]}")
    at = starts.index(placed[-1])
    old, new = epochs[at - 1][1], epochs[at][1]
    passes = tuple(new.passes[p] if p < number else old.passes[p] for p in range(3))
    stale = epochs[:at] + [(placed[-1], dataclasses.replace(new, passes=passes))] + epochs[at + 1:]
    other = model_run(run_dir, case, setting, links, meta, epochs=stale)
    differ = int(np.count_nonzero((np.asarray(other.dac_i) != np.asarray(result.dac_i)) |
                                  (np.asarray(other.dac_q) != np.asarray(result.dac_q))))
    notes.append(f"the passes after pass {number} left on the configuration before the commit would change "
                 f"{differ} DAC words")
    if not differ:
        failures.append(f"the passes after pass {number} on the old configuration leave the model's DAC words "
                        f"unchanged")
    return failures, notes


def model_run(run_dir, case, setting, links, meta, epochs=None, tables1=None):
    from fawnmodel import path as model_path
    bands = padded_bands(case, np.load(pathlib.Path(run_dir) / "bands.npz"))
    return model_path.run_path((bands["band_a"].real.astype(np.int64), bands["band_a"].imag.astype(np.int64)),
                               (bands["band_b"].real.astype(np.int64), bands["band_b"].imag.astype(np.int64)),
                               setting.epochs if epochs is None else epochs, setting.tables, links=links,
                               invalid=tuple(meta["invalid"]),
                               tables1=setting.tables1 if tables1 is None else tables1)


def counted_grants(run_dir, case, result, grants, setting, links, meta):
    """Grants as the counters see them when a composite reset ends a link-up.

    The model keeps only the frames of such a link-up that reach the output, but the counters had
    already counted the grants of every frame that reached a pass before the reset. Those come from
    a second model run in which the link-up runs on to its LAST_SEQ, and check_pulse_counts drops the
    ones decided after the reset started."""
    longer = [dataclasses.replace(up, reset=False, k_last=None) if up.reset else up for up in links]
    other = grant_classes(model_run(run_dir, case, setting, longer, meta))
    spans = [(16 * up.k_anchor, 16 * later.k_anchor) for up, later in zip(links, links[1:] + [None])
             if up.reset and later is not None]
    spans += [(16 * up.k_anchor, len(result.mute)) for up in links[-1:] if up.reset]
    inside = lambda n0: any(low <= n0 < high for low, high in spans)
    return [sorted([g for g in mine if not inside(g[0])] + [g for g in theirs if inside(g[0])])
            for mine, theirs in zip(grants, other)]


def check_pulse_counts(case, grants, clock, events, accesses, links):
    """PASSn_PULSES0 and PASSn_PULSES1 reads against the model's grants of each class decided before
    the read. A read takes its value somewhere in its transaction, and grants whose peak was in the
    passes when a composite reset started are removed with their pulses."""
    failures, notes = [], []
    # each composite reset with the first sample of the link-up after it
    anchors = [16 * up.k_anchor for up in links]
    resets = []
    for t, kind, args in events:
        if kind == "reset_start" and args and args[0] == "comp":
            later = [n for n in anchors if clock.time_of(n, 0) > t]
            resets.append((t, min(later) if later else None))
    cycle = scenario.COMP_FS
    exact = {}
    for number in range(3):
        for cls in (0, 1):
            name = f"PASS{number + 1}_PULSES{cls}"
            reads = [(t, data) for t, op, address, data, tag in accesses
                     if op == "rd" and tag == "scheduled" and address == scenario.REGISTERS[name]]
            exact.setdefault(name, 0)
            if not reads:
                continue
            sure, maybe = [], []
            for n0, _, kind in grants[number]:
                if kind != cls:
                    continue
                entered = float(clock.time_of(n0, number))
                first, last = (entered + age * cycle for age in DECIDE_AGES)
                # the reset removes the grants of every peak still in the pass, which all come before
                # the next anchor
                removed = any(start + RESET_MARGIN_FS < first and (anchor is None or n0 < anchor)
                              for start, anchor in resets)
                unsure = any(start - RESET_MARGIN_FS <= last and first <= start + RESET_MARGIN_FS
                             for start, _ in resets)
                if removed:
                    continue
                (maybe if unsure else sure).append((first, last))
            for t, data in reads:
                low = sum(1 for first, last in sure if last < t - CLIPS_BEFORE_FS)
                high = sum(1 for first, last in sure + maybe if first < t + CLIPS_AFTER_FS)
                exact[name] += low == high
                text = f"{low}" if low == high else f"{low} to {high}"
                notes.append(f"{name} read {data} at {t / 1e9:.1f} us, model {text}")
                if not low <= data <= high:
                    failures.append(f"{name} read {data} at {t / 1e9:.1f} us, the model grants {text} pulses "
                                    f"of class {cls}")
    read_names = [name for name, count in exact.items()
                  if any(address == scenario.REGISTERS[name] for _, op, address, _, _ in accesses if op == "rd")]
    if not read_names:
        failures.append("no read of a PASSn_PULSESt register to compare with the model")
    for name in read_names:
        if not exact[name]:
            failures.append(f"no read of {name} falls where the model's count is exact")
    return failures, notes


def check_pulse_deposit(case, grants, clock, events, accesses):
    """PASSn_PULSESt reads after the testbench has deposited a value in the counter: the value plus
    the model's grants of that class decided before the read, modulo 2**32, with the read windows
    of check_pulse_counts. Some counter must be read as 0xFFFFFFFF and at its next read as 0."""
    failures, notes = [], []
    deposit = dict(case["checks"]["pulses_deposit"])
    t_deposit = int(round(deposit.pop("at_us") * 1e9))
    if reset_spans(events, "comp"):
        raise CheckError("the deposit check covers no composite reset")
    cycle = scenario.COMP_FS
    wrapped = []
    for name, value in sorted(deposit.items()):
        found = re.fullmatch(r"PASS([123])_PULSES([01])", name)
        if not found:
            raise CheckError(f"unknown deposit {name}")
        number, cls = int(found.group(1)) - 1, int(found.group(2))
        spans = [tuple(float(clock.time_of(n0, number)) + age * cycle for age in DECIDE_AGES)
                 for n0, _, kind in grants[number] if kind == cls]
        if any(first < t_deposit + CLIPS_BEFORE_FS for first, _ in spans):
            raise CheckError(f"a grant of {name} is decided before its deposit has settled")
        reads = [(t, data) for t, op, address, data, tag in accesses
                 if op == "rd" and tag == "scheduled" and address == scenario.REGISTERS[name]]
        if not reads:
            failures.append(f"no read of the deposited {name}")
            continue
        exact, row = 0, []
        for t, data in reads:
            low = sum(1 for first, last in spans if last < t - CLIPS_BEFORE_FS)
            high = sum(1 for first, last in spans if first < t + CLIPS_AFTER_FS)
            allowed = [(int(value) + count) & 0xFFFFFFFF for count in range(low, high + 1)]
            exact += low == high
            row.append((data, allowed[0] if low == high else None))
            if data not in allowed:
                failures.append(f"{name} read {data:#010x} at {t / 1e9:.1f} us, the deposit {int(value):#010x} "
                                f"and the model's {low if low == high else f'{low} to {high}'} grants give "
                                + " or ".join(f"{word:#010x}" for word in allowed[:4]))
        ends = [f"{data:#010x}" for data, _ in row[:1] + row[-1:]]
        notes.append(f"{name} deposited as {int(value):#010x}: {len(reads)} reads, {exact} exact, from {ends[0]} "
                     f"to {ends[-1]}, {len(spans)} grants in the model run")
        for (before, want_before), (after, want_after) in zip(row, row[1:]):
            if (want_before, want_after) == (0xFFFFFFFF, 0) and (before, after) == (want_before, want_after):
                wrapped.append(name)
                break
    if wrapped:
        notes.append("read as 0xFFFFFFFF and at the next read as 0: " + ", ".join(wrapped))
    else:
        failures.append("no deposited counter is read as 0xFFFFFFFF and at its next read as 0, where the "
                        "model's count is exact at both")
    return failures, notes


ASSERTION_LINE = re.compile(r"\[(\d+)\].*pass (\d) generator (\d): peak residual")
# The check runs when the peak sample reaches the subtract, about a cycle before it leaves the pass.
# Verilator prints the time of a message in the testbench's precision.
ASSERTION_SEARCH = 4
ASSERTION_TIME_FS = 1


def check_assertion_classes(run_dir, grants, clock):
    """Each isolated-peak assertion message placed on the grant it checked, and the class of that
    grant."""
    failures, notes = [], []
    log = pathlib.Path(run_dir) / "sim.log"
    lines = [line for line in log.read_text().splitlines() if "peak residual" in line] if log.is_file() else []
    placed = {0: 0, 1: 0}
    if not lines:
        return failures, ["no isolated-peak assertion message in the log"], placed
    for line in lines:
        match = ASSERTION_LINE.search(line)
        if not match:
            failures.append(f"unparsed assertion message: {line.strip()}")
            continue
        t_fs = int(match.group(1)) * ASSERTION_TIME_FS
        number, gen = int(match.group(2)) - 1, int(match.group(3))
        n = clock.index_at(t_fs, number + 1)
        near = [(abs(n0 - n), cls) for n0, g, cls in grants[number] if g == gen and abs(n0 - n) <= ASSERTION_SEARCH]
        if not near:
            failures.append(f"assertion on pass {number + 1} generator {gen} at n={n} matches no grant of the model")
            continue
        placed[min(near)[1]] += 1
    notes.append(f"{len(lines)} isolated-peak assertion messages, {placed[0]} on class 0 grants and "
                 f"{placed[1]} on class 1 grants")
    return failures, notes, placed


# A commit stays busy until its marker has left the output stage and 128 cycles more;
# table writes closer than BUSY_MARGIN_US to that estimate are ambiguous and not allowed
BUSY_AFTER_COMMIT_US = 5.5
BUSY_MARGIN_US = 1.5


def model_preemptions(result, epochs, number):
    """Preemptions of one pass in the model run, which a pass whose PREEMPT is set must report."""
    if not any(config.passes[number].preempt for _, config in epochs):
        return result.info[number].get("preempted", [])
    if "preempted" not in result.info[number]:
        raise CheckError(f"the model run of pass {number + 1} reports no preemptions although PREEMPT is set")
    return result.info[number]["preempted"]


def model_config(registers):
    """Model configuration from register values (the shadow copy taken at a commit)."""
    from fawnmodel.cfr import PassConfig
    from fawnmodel.path import Config
    passes = []
    for p in range(3):
        control = registers[f"PASS{p + 1}_CTRL"]
        window = (control >> 4) & 0xF
        passes.append(PassConfig(bool(control & 1), registers[f"PASS{p + 1}_THRESHOLD"] & 0x3FFFF,
                                 window if 2 <= window <= 8 else 8, registers[f"PASS{p + 1}_WEIGHT_A"] & 0x1FFFF,
                                 preempt=bool(control & 2), share1=registers[f"PASS{p + 1}_SHARE1"] & 0x1FFFF,
                                 weight_a1=registers[f"PASS{p + 1}_WEIGHT_A1"] & 0x1FFFF))
    offsets = tuple(registers[f"OFFSET_{name}"] & 0xFFFFFFFF for name in scenario.CARRIERS)
    return Config(registers["FREQ_A"] & 0xFFFFFFFF, registers["FREQ_B"] & 0xFFFFFFFF,
                  registers["BANK"], tuple(passes), offsets=offsets, table_bank1=registers["BANK1"],
                  gain=min(registers["COMPOSITE_GAIN"] & 0x3, 2))


def reset_registers():
    defaults = scenario.read_defaults()
    registers = {"FREQ_A": defaults["freq_a"], "FREQ_B": defaults["freq_b"], "BANK": defaults["table_bank"],
                 "BANK1": defaults["table_bank1"], "COMPOSITE_GAIN": defaults["gain"]}
    for name, value in zip(scenario.CARRIERS, defaults["offsets"]):
        registers[f"OFFSET_{name}"] = value
    for p, values in enumerate(defaults["passes"]):
        registers[f"PASS{p + 1}_CTRL"] = values["enable"] | (values["preempt"] << 1) | (values["window"] << 4)
        registers[f"PASS{p + 1}_THRESHOLD"] = values["threshold"]
        registers[f"PASS{p + 1}_WEIGHT_A"] = values["weight_a"]
        registers[f"PASS{p + 1}_SHARE1"] = values["share1"]
        registers[f"PASS{p + 1}_WEIGHT_A1"] = values["weight_a1"]
    return registers


def register_names():
    return {address: name for name, address in scenario.REGISTERS.items()}


def table_class(address):
    """Class whose table window holds a word address, or None."""
    for cls, base in enumerate(scenario.TABLE_BASE):
        if base <= address < base + scenario.TABLE_ENTRIES:
            return cls
    return None


class Configuration:
    """What the host's writes and the latched commits make of the configuration.

    epochs: (commit sample, model configuration), the first at 0 from the reset values.
    tables, tables1: class 0's and class 1's two banks at each epoch.
    banks: (time of the accepted COMMIT write, class 0 bank, class 1 bank), which ACTIVE shows."""

    def __init__(self, epochs, tables, tables1, banks):
        self.epochs, self.tables, self.tables1, self.banks = epochs, tables, tables1, banks

    def banks_at(self, t_fs):
        return [(bank0, bank1) for t, bank0, bank1 in self.banks if t < t_fs][-1]


def configuration(case, events, accesses):
    """Configuration epochs and, for each, the table banks of both classes from the host's writes and
    the latched commits.

    Each commit event is paired with the last COMMIT write before it; a COMMIT write that no event
    follows was refused. A table write goes to its class's bank not committed at its time and is
    refused while a commit is busy. Each epoch takes the banks as they stand at its commit, which
    holds because no table write is accepted while a pulse of an earlier epoch may still read."""
    from fawnmodel import tables
    names = register_names()
    shadow = reset_registers()
    commit_times = [t for t, kind, _ in events if kind == "commit"]
    commit_lines = observed_commits(case, events)
    writes = [(t, address, data) for t, op, address, data, _ in accesses if op == "wr"]

    commit_writes = []
    for t, address, data in writes:
        if names.get(address) == "COMMIT" and data & 1:
            commit_writes.append(t)
    paired = {}
    for t_event in commit_times:
        before = [t for t in commit_writes if t < t_event and t not in paired.values()]
        if not before:
            raise CheckError(f"commit event at {t_event} fs without a COMMIT write before it")
        paired[t_event] = before[-1]
    accepted = set(paired.values())

    default = np.asarray(tables.load_pulse("default"), dtype=np.int64)
    # banks[class][bank]
    banks = [[default.copy(), default.copy()], [default.copy(), default.copy()]]
    active = [shadow["BANK"], shadow["BANK1"]]
    epochs = [(0, model_config(shadow))]
    epoch_banks = [[(banks[0][0].copy(), banks[0][1].copy())], [(banks[1][0].copy(), banks[1][1].copy())]]
    bank_times = [(-1, active[0], active[1])]
    snapshots = {}
    timeline = sorted([(t, 0, address, data) for t, address, data in writes] +
                      [(t, 1, index, 0) for t, index in zip(commit_times, commit_lines)])
    busy_until = -1
    busy_from = None
    for t, kind, first, data in timeline:
        if kind == 0:
            name = names.get(first)
            cls = table_class(first)
            if cls is not None:
                near_start = busy_from is not None and abs(t - busy_from) < 0.2e9
                near_end = abs(t - busy_until) < BUSY_MARGIN_US * 1e9
                if near_start or near_end:
                    raise CheckError(f"table write at {t} fs too close to the edge of a busy commit")
                if busy_from is not None and busy_from <= t <= busy_until:
                    continue
                value = data & 0x3FFFF
                banks[cls][1 - active[cls]][first - scenario.TABLE_BASE[cls]] = (
                    value - (1 << 18) if value & 0x20000 else value)
            elif name == "COMMIT" and data & 1:
                snapshots[t] = (dict(shadow), bool(data & 2), bool(data & 4))
                if busy_from is None or t > busy_until:
                    busy_from = t
                if t in accepted:
                    # ACTIVE shows the swapped banks from the accepted write on
                    swapped = [active[0] ^ int(bool(data & 2)), active[1] ^ int(bool(data & 4))]
                    bank_times.append((t, swapped[0], swapped[1]))
            elif name in shadow:
                shadow[name] = data
        else:
            registers, swap0, swap1 = snapshots[paired[t]]
            active = [active[0] ^ int(swap0), active[1] ^ int(swap1)]
            registers = dict(registers)
            registers["BANK"], registers["BANK1"] = active
            epochs.append((first, model_config(registers)))
            for cls in (0, 1):
                epoch_banks[cls].append((banks[cls][0].copy(), banks[cls][1].copy()))
            busy_from = paired[t]
            busy_until = t + int(BUSY_AFTER_COMMIT_US * 1e9)
    return Configuration(epochs, epoch_banks[0], epoch_banks[1], bank_times)


def observed_commits(case, events):
    return [int(line.split()[1], 16) for line in observed_events(case, events) if line.startswith("commit")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir")
    parser.add_argument("--latency", type=int, default=None, help="expected latency offset in composite cycles")
    args = parser.parse_args()
    try:
        failures, notes = check(args.run_dir, latency=args.latency)
    except (CheckError, FileNotFoundError, ImportError, ValueError) as error:
        print(f"FAIL {args.run_dir}: {error}")
        return 1
    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(("PASS" if not failures else "FAIL") + f" {args.run_dir}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
