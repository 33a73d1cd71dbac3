#!/usr/bin/env python3
"""Compare the DAC words of one top-level testbench run with the bit-exact model."""

import argparse
import json
import pathlib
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
    bands = np.load(run_dir / "bands.npz")
    event_lines = observed_events(case, events)
    ref_phase = int(round(case["reference"]["phase_ps"] * 1000))
    t_ref0 = int(scenario.frame_start_fs(case, 0))
    # The DAC words sit on the reference clock grid, so they are numbered from the first word;
    # only the constant part depends on the link phase, and the offset search absorbs it.
    steps = np.rint((times - times[0]) / scenario.COMP_FS).astype(np.int64)
    raw_index = steps + int(np.floor((times[0] - t_ref0) / scenario.COMP_FS + 0.5))
    gaps = np.flatnonzero(np.diff(raw_index) != 1)
    if len(gaps):
        failures.append(f"DAC words are not one per composite cycle: {len(gaps)} gaps, the first at "
                        f"{times[gaps[0]] / 1e9:.3f} us")

    observed_path = run_dir / "observed.txt"
    expected_path = run_dir / "expected.txt"
    epochs, tables = configuration(case, events, accesses)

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
                                 epochs, tables, links=links, invalid=tuple(meta["invalid"]))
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
    planned = sorted((a for a in case["access"] if a["op"] == "read"), key=lambda a: a["at_us"])
    done = [a for a in accesses if a[1] == "rd" and a[4] == "scheduled"]
    if len(done) != len(planned):
        failures.append(f"{len(done)} scheduled reads logged, {len(planned)} planned")
    for plan, (t_fs, _, address, data, _) in zip(planned, done):
        if "expect" in plan:
            mask = plan.get("mask", 0xFFFFFFFF)
            if (data & mask) != (plan["expect"] & mask):
                failures.append(f"read of {plan['register']} at {t_fs / 1e9:.2f} us gave {data:#010x}, "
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
    return failures, notes


# A commit stays busy until its marker has left the output stage and 128 cycles more;
# table writes closer than BUSY_MARGIN_US to that estimate are ambiguous and not allowed
BUSY_AFTER_COMMIT_US = 5.5
BUSY_MARGIN_US = 1.5


def model_config(registers):
    """Model configuration from register values (the shadow copy taken at a commit)."""
    from fawnmodel.cfr import PassConfig
    from fawnmodel.path import Config
    passes = []
    for p in range(3):
        control = registers[f"PASS{p + 1}_CTRL"]
        window = (control >> 4) & 0xF
        passes.append(PassConfig(bool(control & 1), registers[f"PASS{p + 1}_THRESHOLD"] & 0x3FFFF,
                                 window if 2 <= window <= 8 else 8, registers[f"PASS{p + 1}_WEIGHT_A"] & 0x1FFFF))
    return Config(registers["FREQ_A"] & 0xFFFFFFFF, registers["FREQ_B"] & 0xFFFFFFFF,
                  registers["BANK"], tuple(passes))


def reset_registers():
    defaults = scenario.read_defaults()
    registers = {"FREQ_A": defaults["freq_a"], "FREQ_B": defaults["freq_b"], "BANK": defaults["table_bank"]}
    for p, values in enumerate(defaults["passes"]):
        registers[f"PASS{p + 1}_CTRL"] = values["enable"] | (values["window"] << 4)
        registers[f"PASS{p + 1}_THRESHOLD"] = values["threshold"]
        registers[f"PASS{p + 1}_WEIGHT_A"] = values["weight_a"]
    return registers


def configuration(case, events, accesses):
    """Configuration epochs and the two table banks from the host's writes and the latched commits.

    Each commit event is paired with the last COMMIT write before it; a COMMIT write that no event
    follows was refused. A table write goes to the bank not committed at its time and is refused
    while a commit is busy."""
    from fawnmodel import tables
    names = {address: name for name, address in scenario.REGISTERS.items()}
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

    default = np.asarray(tables.load_pulse("default"), dtype=np.int64)
    banks = [default.copy(), default.copy()]
    used = [False, False]
    active = shadow["BANK"]
    used[active] = True
    epochs = [(0, model_config(shadow))]
    snapshots = {}
    timeline = sorted([(t, 0, address, data) for t, address, data in writes] +
                      [(t, 1, index, 0) for t, index in zip(commit_times, commit_lines)])
    busy_until = -1
    busy_from = None
    for t, kind, first, data in timeline:
        if kind == 0:
            name = names.get(first)
            if first >= scenario.REGISTERS["TABLE"] and first <= scenario.REGISTERS["TABLE"] + 100:
                near_start = busy_from is not None and abs(t - busy_from) < 0.2e9
                near_end = abs(t - busy_until) < BUSY_MARGIN_US * 1e9
                if near_start or near_end:
                    raise CheckError(f"table write at {t} fs too close to the edge of a busy commit")
                if busy_from is not None and busy_from <= t <= busy_until:
                    continue
                bank = 1 - active
                if used[bank]:
                    raise CheckError("a table bank is rewritten after it was in use, which the model's "
                                     "two fixed banks cannot represent")
                value = data & 0x3FFFF
                banks[bank][first - scenario.REGISTERS["TABLE"]] = value - (1 << 18) if value & 0x20000 else value
            elif name == "COMMIT" and data & 1:
                snapshots[t] = (dict(shadow), bool(data & 2))
                if busy_from is None or t > busy_until:
                    busy_from = t
            elif name in shadow:
                shadow[name] = data
        else:
            registers, swap = snapshots[paired[t]]
            if swap:
                active = 1 - active
                used[active] = True
            registers = dict(registers)
            registers["BANK"] = active
            epochs.append((first, model_config(registers)))
            busy_from = paired[t]
            busy_until = t + int(BUSY_AFTER_COMMIT_US * 1e9)
    return epochs, banks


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
