"""Cases of the CFR pass unit testbench, checked against the model's run_pass."""

import pathlib
import re
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "tests" / "model"))

import verilate  # noqa: E402
from spec_reference import lowest_of_key, magnitude_key, next_key_above, preempt_key  # noqa: E402
from scenario import read_defaults  # noqa: E402

PASS_DELAY = 164
HERE = pathlib.Path(__file__).resolve().parent


def pass_config(config, index):
    from fawnmodel.cfr import PassConfig
    p = config["passes"][index]
    window = p["window"] if 2 <= p["window"] <= 8 else 8
    return PassConfig(bool(p["enable"]), p["threshold"], window, p["weight_a"])


def preemption(configs, index):
    """The model's allocator option for the pass, or None when PREEMPT is clear. The harness
    gives run_pass one option for the whole run, so PREEMPT must not change at a commit."""
    from fawnmodel.cfr import Preemption
    settings = {bool(config["passes"][index]["preempt"]) for _, config in configs}
    if len(settings) != 1:
        raise ValueError("PREEMPT changes at a commit, which this harness cannot model")
    return Preemption(rule="peak", level=0, cut=True) if settings.pop() else None


def config_line(cycle, config):
    fields = [f"{cycle}", f"{config['freq_a'] & 0xFFFFFFFF:x}", f"{config['freq_b'] & 0xFFFFFFFF:x}",
              f"{config['table_bank']:x}"]
    for p in config["passes"]:
        fields += [f"{p['enable']:x}", f"{p['threshold']:x}", f"{p['window']:x}", f"{p['weight_a']:x}",
                   f"{p['preempt']:x}"]
    return " ".join(fields)


def with_changes(config, **changes):
    out = {"freq_a": config["freq_a"], "freq_b": config["freq_b"], "table_bank": config["table_bank"],
           "passes": [dict(p) for p in config["passes"]]}
    for key, value in changes.items():
        if key.startswith("pass_"):
            for p in out["passes"]:
                p[key[5:]] = value
        else:
            out[key] = value
    return out


# Stimulus

def gaussian(count, sigma, seed):
    rng = np.random.default_rng(seed)
    xi = np.clip(np.rint(rng.normal(0, sigma, count)), -131072, 131071).astype(np.int64)
    xq = np.clip(np.rint(rng.normal(0, sigma, count)), -131072, 131071).astype(np.int64)
    return xi, xq


def composite_ofdm(count, seed):
    """Combiner output of the model on the stimulus OFDM at the default band plan."""
    from fawnmodel import path as model_path
    from fawnmodel import tables
    import scenario
    defaults = read_defaults()
    band_a, band_b = scenario.ofdm_pair(count // 4, seed)
    config = model_path.Config(defaults["freq_a"], defaults["freq_b"], 0,
                               tuple(pass_config(defaults, p) for p in range(3)))
    result = model_path.run_plain(band_a, band_b, config, tables.load_pulse("default"))
    return np.asarray(result.x1[0], np.int64), np.asarray(result.x1[1], np.int64)


def isolated_peaks(count, threshold, seed, spacing):
    """Single peaks above the threshold on a quiet composite, at every angle."""
    rng = np.random.default_rng(seed)
    xi = np.zeros(count, np.int64)
    xq = np.zeros(count, np.int64)
    positions = np.arange(300, count - 300, spacing)
    magnitude = rng.uniform(threshold * 1.02, 130000, len(positions))
    angle = rng.uniform(-np.pi, np.pi, len(positions))
    xi[positions] = np.clip(np.rint(magnitude * np.cos(angle)), -131072, 131071)
    xq[positions] = np.clip(np.rint(magnitude * np.sin(angle)), -131072, 131071)
    return xi, xq


def directed_allocation(threshold):
    """Peaks placed against the generator limit: three taken, a fourth dropped,
    the next one at exactly n0 + 201 taken by generator 0 again, ties and beats."""
    count = 4000
    xi = np.zeros(count, np.int64)
    xq = np.zeros(count, np.int64)
    big = threshold + 20000
    for n in (400, 460, 520, 580, 601, 800, 1001, 1002):
        xi[n] = big
    # equal neighbours: the earlier sample wins
    xi[1500] = xi[1503] = big
    # beating two-band envelope (maximum every 2.05 samples)
    n = np.arange(2000, 2040)
    envelope = big * np.exp(-((n - 2020) / 8.0) ** 2)
    phase = 2 * np.pi * 60e6 / 122.88e6 * n
    xi[n] = np.rint(envelope * np.abs(np.cos(phase / 2)) * np.cos(phase / 3)).astype(np.int64)
    xq[n] = np.rint(envelope * np.abs(np.cos(phase / 2)) * np.sin(phase / 3)).astype(np.int64)
    # full-scale corners
    xi[2600], xq[2600] = 131071, 131071
    xi[2900], xq[2900] = -131072, -131072
    xi[3200], xq[3200] = -131072, 0
    xi[3500], xq[3500] = 0, 131071
    return xi, xq


def same_key_above(magnitude):
    """The next larger magnitude with the same 18-bit key."""
    found = magnitude + 1
    if magnitude_key(found) != magnitude_key(magnitude):
        raise ValueError(f"no larger magnitude shares the key of {magnitude}")
    return found


def cluster_stream(clusters, count, seed):
    """Single peaks on a quiet composite. Each cluster is a list of (offset, |x|) from its own
    start, and the clusters are 800 samples apart, so every cluster starts with the three
    generators free. The angle of each peak is random."""
    rng = np.random.default_rng(seed)
    xi = np.zeros(count, np.int64)
    xq = np.zeros(count, np.int64)
    for number, cluster in enumerate(clusters):
        base = 300 + 800 * number
        for offset, magnitude in cluster:
            angle = rng.uniform(-np.pi, np.pi)
            n = base + offset
            if xi[n] or xq[n] or n + 300 > count:
                raise ValueError(f"cluster {number} does not fit at sample {n}")
            # round on the circle, then make sure the power stays in the magnitude's key
            xi[n], xq[n] = int(round(magnitude * np.cos(angle))), int(round(magnitude * np.sin(angle)))
            if magnitude_key(magnitude) != preempt_key(int(xi[n]) ** 2 + int(xq[n]) ** 2):
                xi[n], xq[n] = magnitude, 0
    return xi, xq


def preemption_clusters(threshold):
    """Three generators busy, then larger peaks: the victim is the generator with the smallest
    key, cut before or after its own centre tap, twice in a row, and a preempting pulse that
    keeps its generator for a whole L from its own peak."""
    t = threshold
    return [
        # victim generator 1, cut 80 taps in, before its centre
        [(0, t + 900), (30, t + 200), (60, t + 2500), (110, t + 15000)],
        # victim generator 0, cut 190 taps in, after its centre
        [(0, t + 200), (40, t + 900), (80, t + 2500), (190, t + 15000)],
        # victim generator 2
        [(0, t + 900), (20, t + 2500), (40, t + 300), (60, t + 5000)],
        # three preemptions in a row, then a peak smaller than every key held is dropped
        [(0, t + 300), (20, t + 600), (40, t + 900), (60, t + 4000), (80, t + 5000), (100, t + 950),
         (120, t + 500)],
        # the preempting pulse at 60 keeps generator 0 until 260, so the peak at 260 is dropped
        # and the one at 269 takes generator 0 again
        [(0, t + 300), (20, t + 600), (40, t + 900), (60, t + 4000), (221, t + 3000), (241, t + 3000),
         (260, t + 100), (269, t + 3500)],
        # a new key just one above the smallest held
        [(0, t + 900), (30, t + 2500), (60, lowest_of_key(t + 200)), (90, next_key_above(t + 200))],
    ]


def tie_clusters(threshold):
    """A new key equal to the smallest held does not preempt, whether |x| is equal or larger."""
    t = threshold
    small = lowest_of_key(t + 200)
    return [
        [(0, t + 900), (30, small), (60, t + 2500), (110, small)],
        [(0, t + 900), (30, small), (60, t + 2500), (110, same_key_above(small))],
        [(0, small), (30, t + 900), (60, t + 2500), (90, same_key_above(small)), (120, next_key_above(small))],
    ]


def equal_victim_clusters(threshold):
    """Among generators that hold equal keys the lowest-numbered one is the victim."""
    t = threshold
    small = lowest_of_key(t + 200)
    return [
        [(0, t + 500), (20, t + 500), (40, t + 500), (60, t + 3000)],
        [(0, t + 3000), (20, t + 500), (40, t + 500), (60, t + 4000)],
        [(0, t + 2000), (20, small), (40, same_key_above(small)), (60, t + 3000)],
        [(0, small), (20, t + 900), (40, same_key_above(small)), (60, t + 3000)],
        # generator 0 holds the first preempting peak, so the second finds the equal pair 1 and 2
        [(0, small), (20, same_key_above(small)), (40, small), (60, t + 3000), (80, t + 4000)],
    ]


def cut_clusters(threshold):
    """A large victim on generator 0, cut d taps in, for d from 30 to 200 around the centre tap."""
    t = threshold
    return [[(0, t + 8000), (10, t + 9000), (20, t + 9500), (distance, t + 15000)]
            for distance in (30, 99, 100, 101, 102, 150, 200)]


CLUSTERS = {"preempt": preemption_clusters, "tie": tie_clusters, "equal_victims": equal_victim_clusters,
            "cut": cut_clusters}


def marks(count, commit_at=()):
    mark = np.full(count, 0b100, np.int64)
    for n in commit_at:
        mark[n] |= 0b001
    return mark


CASES = {
    "pass_random": dict(suites=("ci", "full"), stimulus="gaussian", count=12000, pass_index=0),
    "pass_random_long": dict(suites=("full",), stimulus="gaussian", count=200000, pass_index=1),
    "pass_ofdm": dict(suites=("ci", "full"), stimulus="ofdm", count=16000, pass_index=0),
    "pass_directed": dict(suites=("ci", "full"), stimulus="directed", count=4000, pass_index=2),
    "pass_commit": dict(suites=("ci", "full"), stimulus="gaussian", count=12000, pass_index=1, commit=True),
    "pass_reset_config": dict(suites=("full",), stimulus="gaussian", count=8000, pass_index=0, reset=True),
    "pass_isolated_p1": dict(suites=("ci", "full"), stimulus="isolated", count=6000, pass_index=0, asserts=True),
    "pass_isolated_p2": dict(suites=("full",), stimulus="isolated", count=6000, pass_index=1, asserts=True),
    "pass_isolated_p3": dict(suites=("full",), stimulus="isolated", count=6000, pass_index=2, asserts=True),
    "pass_isolated_sample_skew": dict(suites=("ci", "full"), stimulus="isolated", count=3000, pass_index=0,
                                      asserts=True, skew={"GEN_SAMPLE_SKEW": 1}, expect_assert=True),
    "pass_isolated_phase_skew": dict(suites=("ci", "full"), stimulus="isolated", count=3000, pass_index=0,
                                     asserts=True, skew={"GEN_PHASE_SKEW": 1}, expect_assert=True),
    "pass_isolated_sample_skew_early": dict(suites=("full",), stimulus="isolated", count=3000, pass_index=2,
                                            asserts=True, skew={"GEN_SAMPLE_SKEW": -1, "GEN_SKEW_INDEX": 2},
                                            expect_assert=True),
    "pass_isolated_phase_skew_down": dict(suites=("full",), stimulus="isolated", count=3000, pass_index=1,
                                          asserts=True, skew={"GEN_PHASE_SKEW": -1, "GEN_SKEW_INDEX": 1},
                                          expect_assert=True),
    "pass_preempt": dict(suites=("ci", "full"), stimulus="clusters", clusters="preempt", count=5400, pass_index=2,
                         asserts=True, preempt=True, min_preempted=8),
    "pass_preempt_off": dict(suites=("ci", "full"), stimulus="clusters", clusters="preempt", count=5400,
                             pass_index=2, asserts=True, preempt=False, min_dropped=10),
    "pass_preempt_tie": dict(suites=("ci", "full"), stimulus="clusters", clusters="tie", count=2800, pass_index=0,
                             asserts=True, preempt=True, min_preempted=1, min_dropped=3),
    "pass_preempt_equal_victims": dict(suites=("ci", "full"), stimulus="clusters", clusters="equal_victims",
                                       count=4400, pass_index=1, asserts=True, preempt=True, min_preempted=6),
    "pass_preempt_cut": dict(suites=("ci", "full"), stimulus="clusters", clusters="cut", count=6000, pass_index=2,
                             asserts=True, preempt=True, min_preempted=7, cut_visible=True),
    "pass_preempt_random": dict(suites=("full",), stimulus="gaussian", count=20000, pass_index=2, preempt=True,
                                min_preempted=20),
}


def sources():
    files = [str(ROOT / "rtl" / "cfr_pkg.sv")]
    files += verilate.rtl_files("rtl/common")
    files += verilate.rtl_files("rtl/cfr", exclude=("allocator_reference.sv",))
    files.append(str(HERE / "tb_cfr_pass.sv"))
    return files


def run(name, workdir, plant=None):
    """Run one case; return (failures, notes, cycles, seconds)."""
    from fawnmodel import cfr, tables

    spec = CASES[name]
    workdir = pathlib.Path(workdir)
    workdir.mkdir(parents=True, exist_ok=True)
    defaults = read_defaults()
    index = spec["pass_index"]
    count = spec["count"]
    threshold = defaults["passes"][index]["threshold"]
    if "preempt" in spec:
        defaults["passes"][index]["preempt"] = int(spec["preempt"])

    if spec["stimulus"] == "gaussian":
        xi, xq = gaussian(count, threshold / 3.0, seed=len(name))
    elif spec["stimulus"] == "ofdm":
        xi, xq = composite_ofdm(count, seed=3)
    elif spec["stimulus"] == "directed":
        xi, xq = directed_allocation(threshold)
    elif spec["stimulus"] == "clusters":
        xi, xq = cluster_stream(CLUSTERS[spec["clusters"]](threshold), count, seed=len(name))
    else:
        xi, xq = isolated_peaks(count, threshold, seed=index + 7, spacing=67)

    tab0 = np.asarray(tables.load_pulse("default"), np.int64)
    tab1 = tab0.copy()
    tab1[61:] = 0
    tab1[1:61] = (tab1[1:61] * 3) // 4
    configs = [(0, defaults)]
    table_epochs = tab0
    commit_at = []
    if spec.get("commit"):
        commit_at = [16 * (count // 32)]
        changed = with_changes(defaults, pass_threshold=threshold - 6000, pass_window=6, pass_weight_a=45000,
                               freq_b=(defaults["freq_b"] + 0x02000000) & 0xFFFFFFFF, table_bank=1)
        configs.append((commit_at[0], changed))
        table_epochs = [(0, tab0), (commit_at[0], tab1)]
    mark = marks(count, commit_at)

    # files for the testbench
    with open(workdir / "input.txt", "w") as handle:
        handle.write(f"# written by tb/unit/cfr_pass/cases.py, case {name}\n")
        for i, q, m in zip(xi, xq, mark):
            handle.write(f"{int(i) & 0x3FFFF:05x} {int(q) & 0x3FFFF:05x} {int(m):x}\n")
    with open(workdir / "config.txt", "w") as handle:
        handle.write(f"# written by tb/unit/cfr_pass/cases.py, case {name}\n")
        if spec.get("reset"):
            # the new configuration is committed without a marker and must be taken at the reset
            reset_at = count // 2
            changed = with_changes(defaults, pass_threshold=threshold - 8000, pass_window=3)
            handle.write(config_line(0, defaults) + "\n")
            handle.write(config_line(reset_at - 200, changed) + "\n")
        else:
            for cycle, config in configs:
                handle.write(config_line(cycle, config) + "\n")
    with open(workdir / "tables.txt", "w") as handle:
        handle.write(f"# written by tb/unit/cfr_pass/cases.py, case {name}\n")
        for bank, tab in ((0, tab0), (1, tab1)):
            for h, value in enumerate(tab):
                handle.write(f"{bank:x} {h:x} {int(value) & 0x3FFFF:05x}\n")
    plusargs = [f"+input={workdir / 'input.txt'}", f"+config={workdir / 'config.txt'}",
                f"+tables={workdir / 'tables.txt'}", f"+output={workdir / 'output.txt'}"]
    if spec.get("reset"):
        reset_at = count // 2
        with open(workdir / "resets.txt", "w") as handle:
            handle.write(f"{reset_at} 20\n")
        plusargs.append(f"+resets={workdir / 'resets.txt'}")
        # quiet input around the reset so no pulse is cut
        xi[reset_at - 400:reset_at + 60] = 0
        xq[reset_at - 400:reset_at + 60] = 0
        with open(workdir / "input.txt", "w") as handle:
            handle.write(f"# written by tb/unit/cfr_pass/cases.py, case {name}\n")
            for i, q, m in zip(xi, xq, mark):
                handle.write(f"{int(i) & 0x3FFFF:05x} {int(q) & 0x3FFFF:05x} {int(m):x}\n")

    params = {"PASS": index}
    params.update(spec.get("skew", {}))
    defines = ["FAWN_ASSERT"] if spec.get("asserts") else []
    build_name = "cfr_pass_p{}{}{}".format(index, "".join(f"_{k}{v}" for k, v in sorted(spec.get("skew", {}).items())),
                                           "_assert" if defines else "")
    exe = verilate.build(build_name, "tb_cfr_pass", sources(), defines=defines, params=params)
    started = time.time()
    status = subprocess.run([str(exe)] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    seconds = time.time() - started
    (workdir / "sim.log").write_text(status.stdout + status.stderr)
    failures, notes = [], []
    log = status.stdout + status.stderr
    assertion_lines = [line for line in log.splitlines() if re.search(r"assert|%Error", line, re.I)]
    if status.returncode != 0 and not (spec.get("expect_assert") and assertion_lines):
        failures.append(f"simulation exited with {status.returncode}: {log.strip().splitlines()[-1:] }")

    if spec.get("expect_assert"):
        if not assertion_lines:
            failures.append("the isolated-peak assertion did not fire on the skewed generator")
        else:
            notes.append(f"assertion fired as expected: {assertion_lines[0].strip()}")
        return failures, notes, count + 400, seconds
    if assertion_lines:
        failures.append(f"{len(assertion_lines)} assertion messages, first: {assertion_lines[0].strip()}")

    # model
    pass_cfgs = [(cycle, pass_config(config, index)) for cycle, config in configs]
    freq_a = [(cycle, config["freq_a"]) for cycle, config in configs]
    freq_b = [(cycle, config["freq_b"]) for cycle, config in configs]
    if spec.get("reset"):
        reset_at = count // 2
        changed = with_changes(defaults, pass_threshold=threshold - 8000, pass_window=3)
        pass_cfgs = [(0, pass_config(defaults, index)), (reset_at, pass_config(changed, index))]
        freq_a, freq_b = defaults["freq_a"], defaults["freq_b"]
    if len(pass_cfgs) == 1:
        pass_cfgs, freq_a, freq_b = pass_cfgs[0][1], defaults["freq_a"], defaults["freq_b"]
    preempt = preemption(configs, index)
    yi, yq, info = cfr.run_pass(xi, xq, pass_cfgs, table_epochs, freq_a, freq_b, preempt=preempt)
    info.setdefault("preempted", [])
    if preempt is None and info["preempted"]:
        raise ValueError("run_pass preempted with PREEMPT clear")
    failures += stimulus_checks(spec, xi, xq, pass_cfgs, table_epochs, freq_a, freq_b, yi, yq, info)

    checked = compare(workdir, spec, count, mark, yi, yq, info)
    if plant:
        plant(workdir)
        planted = compare(workdir, spec, count, mark, yi, yq, info)
        new = [text for text in planted[0] if text not in checked[0]]
        return new, [f"before the plant: {len(checked[0])} failures"], count + 400, seconds
    return checked[0] + failures, checked[1] + notes, count + 400, seconds


def stimulus_checks(spec, xi, xq, pass_cfgs, table_epochs, freq_a, freq_b, yi, yq, info):
    """The model run must contain what the case claims to test."""
    from fawnmodel import cfr
    failures = []
    if len(info["preempted"]) < spec.get("min_preempted", 0):
        failures.append(f"the model preempts {len(info['preempted'])} times, the case needs "
                        f"{spec['min_preempted']}")
    if len(info["dropped"]) < spec.get("min_dropped", 0):
        failures.append(f"the model drops {len(info['dropped'])} peaks, the case needs {spec['min_dropped']}")
    if spec.get("cut_visible"):
        # a victim that ran to its end must give a different output, or the cut is not seen
        keep = cfr.Preemption(rule="peak", level=0, cut=False)
        kept_i, kept_q, _ = cfr.run_pass(xi, xq, pass_cfgs, table_epochs, freq_a, freq_b, preempt=keep)
        for n0, _, taps in info["preempted"]:
            tail = np.arange(n0 - cfr.H_MAX + taps, n0 + cfr.H_MAX + 1)
            if np.array_equal(kept_i[tail], yi[tail]) and np.array_equal(kept_q[tail], yq[tail]):
                failures.append(f"the cut of the pulse at {n0} after {taps} taps does not change the output")
    return failures


def compare(workdir, spec, count, mark, yi, yq, info):
    failures, notes = [], []
    rows = []
    with open(workdir / "output.txt") as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 6:
                failures.append(f"unparsed output line {line.strip()!r}")
                return failures, notes
            rows.append([int(parts[0], 16), int(parts[1], 16), int(parts[2], 16), int(parts[3]), int(parts[4]),
                         int(parts[5])])
    rows = np.asarray(rows, dtype=np.int64)
    if len(rows) < count + PASS_DELAY:
        failures.append(f"only {len(rows)} output rows")
        return failures, notes
    out_i = (rows[:, 0] ^ 0x20000) - 0x20000
    out_q = (rows[:, 1] ^ 0x20000) - 0x20000
    got_i = out_i[PASS_DELAY:PASS_DELAY + count]
    got_q = out_q[PASS_DELAY:PASS_DELAY + count]
    if spec.get("reset"):
        # rows before the reset ends plus one pass delay are not defined by the model
        keep = np.ones(count, bool)
        keep[count // 2 - 400:count // 2 + 20 + PASS_DELAY] = False
    else:
        keep = np.ones(count, bool)
    bad = keep & ((got_i != yi) | (got_q != yq))
    if np.any(bad):
        where = np.flatnonzero(bad)[:4]
        detail = ", ".join(f"n={n}: ({got_i[n]},{got_q[n]}) expected ({yi[n]},{yq[n]})" for n in where)
        failures.append(f"{int(bad.sum())} of {int(keep.sum())} samples differ from run_pass: {detail}")
        # which whole-cycle delay would have matched, as a hint
        for delay in range(PASS_DELAY - 8, PASS_DELAY + 9):
            if delay != PASS_DELAY and np.array_equal(out_i[delay:delay + count][keep], yi[keep]):
                failures.append(f"the output matches run_pass with a pass delay of {delay} instead of {PASS_DELAY}")
    got_mark = rows[PASS_DELAY:PASS_DELAY + count, 2]
    if not np.array_equal(got_mark[keep], mark[keep]):
        failures.append("markers do not leave the pass exactly D cycles after they entered")
    candidates = int(rows[:, 4].sum())
    drops = int(rows[:, 3].sum())
    preemptions = int(rows[:, 5].sum())
    if not spec.get("reset"):
        if candidates != len(info["candidates"]):
            failures.append(f"{candidates} candidate pulses, run_pass finds {len(info['candidates'])}")
        if drops != len(info["dropped"]):
            failures.append(f"{drops} drop pulses, run_pass drops {len(info['dropped'])}")
        if preemptions != len(info["preempted"]):
            failures.append(f"{preemptions} preemption pulses, run_pass preempts {len(info['preempted'])}")
    both = np.flatnonzero(rows[:, 3] & rows[:, 5])
    if len(both):
        failures.append(f"drop and preemption pulses together in {len(both)} cycles, the first in row {both[0]}")
    notes.append(f"{int(keep.sum())} samples compared, {len(info['candidates'])} candidates, "
                 f"{len(info['dropped'])} dropped, {len(info['preempted'])} preempted, "
                 f"{len(info['allocations'])} pulses")
    return failures, notes
