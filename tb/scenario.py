"""Scenario files of the top-level testbench and the stimulus built from them."""

import json
import re
import pathlib
import sys
import tomllib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

# Link and composite timing in femtoseconds
BIT_NUM = 390625000
BIT_DEN = 192
BIT_FS = BIT_NUM / BIT_DEN
FRAME_BITS = 64
COMP_FS = 4 * BIT_FS
FRAME_FS = FRAME_BITS * BIT_FS
CTRL_FS = 20_000_000

REGISTERS = {
    "ID": 0x000000, "VERSION": 0x000001, "STATUS": 0x000002, "ALARM": 0x000003,
    "ERROR": 0x000004, "IRQ_ENABLE": 0x000005, "LINK_CTRL": 0x000010,
    "LINK_CFG": 0x000011, "LINK_PHASE": 0x000012, "RESUME_SEQ": 0x000013,
    "LAST_SEQ": 0x000014, "MUTE_INDEX": 0x000015, "COMMIT_INDEX": 0x000016,
    "CRC_ERRORS": 0x000017, "LOSS_COUNT": 0x000018, "FREQ_A": 0x000020,
    "FREQ_B": 0x000021, "COMMIT": 0x000022, "ACTIVE": 0x000023,
    "OFFSET_A0": 0x000024, "OFFSET_A1": 0x000025, "OFFSET_B0": 0x000026, "OFFSET_B1": 0x000027,
    "COMPOSITE_GAIN": 0x000028,
    "PASS1_CTRL": 0x000030, "PASS1_THRESHOLD": 0x000031, "PASS1_WEIGHT_A": 0x000032,
    "PASS1_DROPS": 0x000033, "PASS2_CTRL": 0x000034, "PASS2_THRESHOLD": 0x000035,
    "PASS2_WEIGHT_A": 0x000036, "PASS2_DROPS": 0x000037, "PASS3_CTRL": 0x000038,
    "PASS3_THRESHOLD": 0x000039, "PASS3_WEIGHT_A": 0x00003A, "PASS3_DROPS": 0x00003B,
    "PASS1_SHARE1": 0x000040, "PASS1_WEIGHT_A1": 0x000041, "PASS1_PULSES0": 0x000042,
    "PASS1_PULSES1": 0x000043, "PASS2_SHARE1": 0x000044, "PASS2_WEIGHT_A1": 0x000045,
    "PASS2_PULSES0": 0x000046, "PASS2_PULSES1": 0x000047, "PASS3_SHARE1": 0x000048,
    "PASS3_WEIGHT_A1": 0x000049, "PASS3_PULSES0": 0x00004A, "PASS3_PULSES1": 0x00004B,
    "TABLE0": 0x000100, "TABLE1": 0x000180,
    "CAPTURE_CTRL": 0x000200, "CAPTURE_STATUS": 0x000201, "CAPTURE_THRESHOLD": 0x000202,
    "MONITOR_CTRL": 0x000300, "GAP_FREQ": 0x000301, "GAP_POWER": 0x000302,
    "COMBINER_CLIPS": 0x000303, "OUTPUT_CLIPS": 0x000304,
    "CCDF_IN": 0x000400, "CCDF_OUT": 0x000500, "CAPTURE": 0x100000,
}

# release 1.0 names of registers that the upgrade renamed
ALIASES = {"TABLE": "TABLE0"}
TABLE_BASE = (REGISTERS["TABLE0"], REGISTERS["TABLE1"])
TABLE_ENTRIES = 101

CAPTURE_TRIGGERS = {"host": 0, "threshold": 1, "alarm": 2}
CAPTURE_DEPTH = 16384

DEFAULTS = {
    "description": "",
    "suites": ["full"],
    "frames": 400,
    "seed": 1,
    "drain_us": 8.0,
    "stimulus": {"kind": "ofdm", "level_db": None, "amplitude": 32767, "values": [0, 0, 0, 0], "plan": None,
                 "levels_db": None, "off": [], "ratio_db": [0.0, 0.0], "steps": []},
    "link": {"phase_ps": 0.0, "drift_ppm": 0.0, "wander_ps": 0.0, "wander_period_us": 0.0,
             "clock_skew_ps": None, "lane_skew_ps": [0, 0, 0, 0, 0]},
    "reference": {"phase_ps": 0.0, "stop": []},
    "qspi_khz": 10000,
    "crc_error": [],
    "dropout": [],
    "reset": [],
    "access": [],
    "table": [],
    "setup": [],
    "capture": [],
    "burst_read": [],
    "checks": {},
    "sweep": {},
    "defines": [],
}


CARRIERS = ("A0", "A1", "B0", "B1")


def read_defaults():
    """Reset-default configuration from the generated header, as plain integers."""
    text = (ROOT / "rtl" / "cfg_defaults.svh").read_text()
    values = {}
    for name, base, digits in re.findall(r"CFG_DEFAULT_(\w+)\s*=\s*\d+'([hdb])([0-9A-Fa-f_]+)", text):
        values[name] = int(digits.replace("_", ""), {"h": 16, "d": 10, "b": 2}[base])
    config = {"freq_a": values["FREQ_A"], "freq_b": values["FREQ_B"], "table_bank": values["TABLE_BANK"],
              "table_bank1": values["TABLE_BANK1"],
              "offsets": [values[f"OFFSET_{name}"] for name in CARRIERS], "gain": values["GAIN"], "passes": []}
    for p in (1, 2, 3):
        config["passes"].append({key: values[f"PASS{p}_{key.upper()}"] for key in
                                 ("enable", "preempt", "threshold", "window", "weight_a", "share1", "weight_a1")})
    return config


def register_address(name, index=0):
    """Word address of a register by its map name or its release 1.0 name."""
    return REGISTERS[ALIASES.get(name, name)] + index


def load(path):
    path = pathlib.Path(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    return load_dict(data, path.stem)


def load_dict(data, name):
    """A scenario from a dictionary, with the defaults filled in."""
    path = pathlib.Path(name + ".toml")
    case = json.loads(json.dumps(DEFAULTS))
    for key, value in data.items():
        if key not in DEFAULTS:
            raise ValueError(f"{path.name}: unknown key {key!r}")
        if isinstance(DEFAULTS[key], dict) and key not in ("checks", "sweep"):
            merged = dict(DEFAULTS[key])
            for sub, subvalue in value.items():
                if sub not in merged:
                    raise ValueError(f"{path.name}: unknown key {key}.{sub}")
                merged[sub] = subvalue
            case[key] = merged
        else:
            case[key] = value
    case["name"] = name
    return case


def variants(case):
    """Expand a sweep of the link phase into one run per phase."""
    phases = case["sweep"].get("link_phase_ps")
    if not phases:
        return [(case["name"], case)]
    runs = []
    for phase in phases:
        run = json.loads(json.dumps(case))
        run["link"]["phase_ps"] = float(phase)
        runs.append((f"{case['name']}@{int(round(phase))}ps", run))
    return runs


def edge_fs(case, bit_index, skew_fs=0):
    """Bit edge time at the link pins, the same arithmetic as the sender model."""
    link = case["link"]
    bit_index = np.asarray(bit_index, dtype=np.int64)
    ideal = bit_index * BIT_NUM // BIT_DEN
    wave = np.zeros(ideal.shape)
    wander = int(round(link["wander_ps"] * 1000))
    period = int(round(link["wander_period_us"] * 1e9))
    if wander and period:
        folded = ideal % period
        rising = folded < period // 2
        wave = np.where(rising, wander * (4.0 * folded / period - 1.0),
                        wander * (3.0 - 4.0 * folded / period))
    drift = (ideal.astype(np.float64) * link["drift_ppm"] * 1e-6).astype(np.int64)
    return ideal + int(round(link["phase_ps"] * 1000)) + skew_fs + drift + wave.astype(np.int64)


def frame_start_fs(case, k):
    """Time of the first bit of frame k on lane 0."""
    skew = int(round(case["link"]["lane_skew_ps"][0] * 1000))
    return edge_fs(case, np.asarray(k, dtype=np.int64) * FRAME_BITS, skew)


def band_streams(case):
    """Band A and B payload at 30.72 Msps, one complex value per band sample."""
    count = 4 * case["frames"]
    stimulus = case["stimulus"]
    rng = np.random.default_rng(case["seed"])
    if stimulus["kind"] == "ofdm":
        band_a, band_b = ofdm_pair(count, case["seed"], stimulus.get("level_db"))
    elif stimulus["kind"] == "carriers":
        band_a, band_b = carrier_pair(count, case["seed"], stimulus["plan"], stimulus.get("level_db"))
    elif stimulus["kind"] == "operating":
        band_a, band_b = operating_streams(count, case["seed"], stimulus)
    elif stimulus["kind"] == "random":
        scale = int(stimulus.get("amplitude", 32767))
        band_a = rng.integers(-scale, scale + 1, count) + 1j * rng.integers(-scale, scale + 1, count)
        band_b = rng.integers(-scale, scale + 1, count) + 1j * rng.integers(-scale, scale + 1, count)
    elif stimulus["kind"] == "constant":
        # band A I and Q, band B I and Q, the same in every band sample
        values = [int(v) for v in stimulus["values"]]
        band_a = np.full(count, values[0] + 1j * values[1])
        band_b = np.full(count, values[2] + 1j * values[3])
    elif stimulus["kind"] == "quiet":
        band_a = np.zeros(count, dtype=complex)
        band_b = np.zeros(count, dtype=complex)
    else:
        raise ValueError(f"unknown stimulus kind {stimulus['kind']!r}")
    return np.asarray(band_a), np.asarray(band_b)


def ofdm_pair(count, seed, level_db=None):
    """Stimulus OFDM cut to count band samples (the generator works in whole slots)."""
    from fawnmodel import stimulus
    slot = stimulus.SLOT_SAMPLES
    length = -(-count // slot) * slot
    kwargs = {} if level_db is None else {"level_dbfs": level_db}
    band_a, band_b = stimulus.band_pair(length, seed, **kwargs)
    return band_a.samples[:count], band_b.samples[:count]


def carrier_pair(count, seed, plan, level_db=None):
    """Four carriers of a reference plan, each at its own width and offset, cut to count band samples."""
    import dataclasses
    from fawnmodel import host, stimulus
    plan = host.plan_by_name(plan)
    if level_db is not None:
        plan = dataclasses.replace(plan, level_dbfs=float(level_db))
    slot = stimulus.SLOT_SAMPLES
    length = -(-count // slot) * slot
    band_a, band_b = stimulus.carrier_pair(length, seed, host.stimulus_carriers(plan))
    return band_a.samples[:count], band_b.samples[:count]


OPERATING_KEYS = ("levels_db", "off", "ratio_db")


def operating_plan(plan, entry):
    """host.operating_point of a plan at the levels, carriers off and ratios of a stimulus, step or
    setup entry."""
    from fawnmodel import host, stimulus
    levels = entry.get("levels_db") or [stimulus.DEFAULT_LEVEL_DBFS] * 2
    return host.operating_point(plan, float(levels[0]), float(levels[1]), off=tuple(entry.get("off", ())),
                                ratio_db=tuple(float(r) for r in entry.get("ratio_db", (0.0, 0.0))))


def operating_points(stimulus, frames):
    """(first frame, operating point) of the stimulus and of each of its steps. A step keeps every
    key that it does not set from the point before it."""
    current = {key: stimulus[key] for key in OPERATING_KEYS if stimulus.get(key) is not None}
    points = [(0, operating_plan(stimulus["plan"], current))]
    for step in stimulus["steps"]:
        unknown = set(step) - set(OPERATING_KEYS) - {"frame"}
        if unknown:
            raise ValueError(f"unknown key of a stimulus step: {', '.join(sorted(unknown))}")
        frame = int(step["frame"])
        if not points[-1][0] < frame < frames:
            raise ValueError(f"stimulus step at frame {frame} is not after the one before and inside the run")
        current = dict(current, **{key: step[key] for key in OPERATING_KEYS if key in step})
        points.append((frame, operating_plan(stimulus["plan"], current)))
    return points


def operating_pair(count, seed, plan):
    """Both bands of one operating point, count band samples (host.stimulus_bands)."""
    from fawnmodel import host, stimulus
    slot = stimulus.SLOT_SAMPLES
    length = -(-count // slot) * slot
    return tuple(band.samples[:count] for band in host.stimulus_bands(plan, length, seed))


def operating_stretches(count, seed, stimulus):
    """(first band sample, stop, point, the point's own record) of the stimulus and of each of its
    steps, each record made once per point."""
    points = operating_points(stimulus, count // 4)
    records = {}
    for number, (frame, plan) in enumerate(points):
        if plan.name not in records:
            records[plan.name] = operating_pair(count, seed, plan)
        stop = 4 * points[number + 1][0] if number + 1 < len(points) else count
        yield 4 * frame, stop, plan, records[plan.name]


def operating_streams(count, seed, stimulus):
    """Band streams that switch from one operating point to the next at the first band sample of
    each step's frame. Every point is a whole record from the same seed, so a step changes the
    level or the carriers and keeps the symbols of the carriers that stay on."""
    band_a = np.zeros(count, dtype=complex)
    band_b = np.zeros(count, dtype=complex)
    for first, stop, _, record in operating_stretches(count, seed, stimulus):
        band_a[first:stop] = record[0][first:stop]
        band_b[first:stop] = record[1][first:stop]
    return band_a, band_b


# QSPI at 10 MHz: a single write takes 1.6 us and a burst of 101 table words 81.6 us
SETUP_WRITE_US = 2.0
SETUP_TABLE_US = 84.0
SETUP_ORDER = ("FREQ_A", "FREQ_B", "OFFSET_A0", "OFFSET_A1", "OFFSET_B0", "OFFSET_B1")


def expand(case):
    """The case with every setup entry turned into the host's writes of a band plan: every register
    the host gives for it (the thresholds too, where the plan has its own), optional read-backs, its
    class tables and one commit that swaps the loaded classes. A setup with levels_db, off or
    ratio_db is at that operating point, whose registers carry the derived thresholds and
    COMPOSITE_GAIN; with tables = [] it commits with COMMIT = 1."""
    if not case["setup"]:
        return case
    from fawnmodel import host
    case = json.loads(json.dumps(case))
    for setup in case.pop("setup"):
        try:
            plan = host.plan_by_name(setup["plan"])
            if any(key in setup for key in OPERATING_KEYS):
                plan = operating_plan(plan, setup)
        except ValueError as error:
            raise ValueError(f"{case['name']}: {error}") from None
        values = host.registers(plan)
        values.update({name: int(value) for name, value in setup.get("values", {}).items()})
        order = [name for name in SETUP_ORDER if name in values]
        order += sorted(name for name in values if name not in order)
        at = float(setup["at_us"])
        for name in order:
            case["access"].append({"at_us": at, "op": "write", "register": name, "data": values[name]})
            at += SETUP_WRITE_US
        if setup.get("read_back", False):
            for name in order:
                case["access"].append({"at_us": at, "op": "read", "register": name, "expect": values[name]})
                at += SETUP_WRITE_US
        classes = setup.get("tables", [0, 1])
        for cls in classes:
            case["table"].append({"at_us": at, "name": host.table_name(plan, cls), "class": cls})
            at += SETUP_TABLE_US
        commit = setup.get("commit", 1 | sum(2 << cls for cls in classes))
        if commit:
            case["access"].append({"at_us": at, "op": "write", "register": "COMMIT", "data": commit})
    case["access"].sort(key=lambda access: access["at_us"])
    case["table"].sort(key=lambda load_: load_["at_us"])
    return case


def build(case, outdir):
    """Write every file one run of the top-level testbench reads."""
    from fawnmodel import link, tbio

    case = expand(case)
    outdir = pathlib.Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    band_a, band_b = band_streams(case)
    np.savez(outdir / "bands.npz", band_a=band_a, band_b=band_b)

    frames = link.make_frames(band_a, band_b)
    invalid = []
    for error in case["crc_error"]:
        frames = link.flip_bit(frames, error["frame"], error.get("lane", 0), error.get("bit", 20))
        invalid.append(error["frame"])

    # dropouts: "off" stops clock and lanes, "clock" stops only the forwarded clock,
    # "lanes" holds the lanes while the clock runs, "zero" drives all lanes low
    modes = {}
    for drop in case["dropout"]:
        start, stop = drop["frame"], drop["frame"] + drop["length"]
        kind = drop.get("mode", "off")
        if kind in ("off", "zero"):
            frames = link.drop_frames(frames, start, stop, kind)
        elif kind == "clock":
            modes.update({k: 2 for k in range(start, stop)})
        elif kind == "lanes":
            modes.update({k: 3 for k in range(start, stop)})
        else:
            raise ValueError(f"unknown dropout mode {kind!r}")
    tbio.write_frames(outdir / "frames.txt", frames)
    with open(outdir / "modes.txt", "w") as handle:
        for k in sorted(modes):
            handle.write(f"{k} {modes[k]}\n")

    schedule = []
    for reset in case["reset"]:
        at = int(round(reset["at_us"] * 1e9))
        length = int(round(reset.get("length_ns", 200) * 1e6))
        access = 1 if reset.get("access_after", True) else 0
        schedule.append((at, f"rst_{reset['domain']}", length, access))
    for access in case["access"]:
        at = int(round(access["at_us"] * 1e9))
        address = register_address(access["register"], access.get("index", 0))
        if access["op"] == "write":
            schedule.append((at, "wr", address, int(access["data"])))
        else:
            schedule.append((at, "rd", address, 0))
    schedule += capture_schedule(case)
    for burst in case["burst_read"]:
        at = int(round(burst["at_us"] * 1e9))
        schedule.append((at, "rdb", register_address(burst["register"], burst.get("index", 0)), int(burst["count"])))
    bursts = []
    for load_ in case["table"]:
        at = int(round(load_["at_us"] * 1e9))
        entries = table_entries(load_)
        first = load_.get("first", 0)
        schedule.append((at, "wrb", TABLE_BASE[load_.get("class", 0)] + first, len(entries)))
        bursts.append((at, [int(value) & 0x3FFFF for value in entries]))
    end_fs = int(case["frames"] * FRAME_FS + case["drain_us"] * 1e9)
    schedule.append((end_fs, "end", 0, 0))
    schedule.sort(key=lambda item: item[0])
    with open(outdir / "schedule.txt", "w") as handle:
        handle.write("# written by tb/scenario.py\n")
        burst_queue = sorted(bursts, key=lambda item: item[0])
        for at, command, first, second in schedule:
            handle.write(f"{at} {command} {first:x} {second:x}\n")
            if command == "wrb":
                for value in burst_queue.pop(0)[1]:
                    handle.write(f"{at} data {value:x} 0\n")

    link_cfg = case["link"]
    plusargs = [
        f"+frames={outdir / 'frames.txt'}",
        f"+modes={outdir / 'modes.txt'}",
        f"+schedule={outdir / 'schedule.txt'}",
        f"+observed={outdir / 'dac_raw.txt'}",
        f"+events={outdir / 'events.txt'}",
        f"+qspi_log={outdir / 'qspi.txt'}",
        f"+link_phase_fs={int(round(link_cfg['phase_ps'] * 1000))}",
        f"+ref_phase_fs={int(round(case['reference']['phase_ps'] * 1000))}",
        f"+drift_ppm={link_cfg['drift_ppm']}",
        f"+wander_fs={int(round(link_cfg['wander_ps'] * 1000))}",
        f"+wander_period_fs={int(round(link_cfg['wander_period_us'] * 1e9))}",
        f"+qspi_khz={case['qspi_khz']}",
        f"+seed={case['seed']}",
    ]
    if link_cfg["clock_skew_ps"] is not None:
        plusargs.append(f"+clock_skew_fs={int(round(link_cfg['clock_skew_ps'] * 1000))}")
    for lane, skew in enumerate(link_cfg["lane_skew_ps"]):
        plusargs.append(f"+lane{lane}_skew_fs={int(round(skew * 1000))}")

    # radio reference stops, held low from at_us for length_us
    if case["reference"]["stop"]:
        with open(outdir / "ref_stops.txt", "w") as handle:
            for start, stop in reference_stops_fs(case):
                handle.write(f"{start} {stop}\n")
        plusargs.append(f"+ref_stops={outdir / 'ref_stops.txt'}")

    meta = {"case": case, "invalid": sorted(invalid), "end_fs": end_fs}
    with open(outdir / "run.json", "w") as handle:
        json.dump(meta, handle, indent=1)
    return plusargs


def capture_ctrl_word(capture):
    """CAPTURE_CTRL of one capture entry, without the arm and stop bits."""
    points = capture.get("points", [0, 3, 4])
    word = CAPTURE_TRIGGERS[capture.get("trigger", "host")] << 2
    for tap, point in enumerate(points):
        word |= (point & 0x7) << (4 + 4 * tap)
    return word | ((capture.get("kept", 0) & 0xFFFF) << 16)


def capture_reads(capture):
    """Sample ranges read back, (tap, first index, count); every tap in full by default."""
    return [tuple(part) for part in capture.get("read", [[tap, 0, CAPTURE_DEPTH] for tap in range(3)])]


def capture_schedule(case):
    """Threshold, arm, optional stop, status read and burst readback of each capture."""
    steps = []
    for capture in case["capture"]:
        at = int(round(capture["at_us"] * 1e9))
        word = capture_ctrl_word(capture)
        if capture.get("trigger", "host") == "threshold":
            steps.append((at - 1_000_000_000, "wr", REGISTERS["CAPTURE_THRESHOLD"], int(capture["threshold"])))
        steps.append((at, "wr", REGISTERS["CAPTURE_CTRL"], word | 1))
        if "stop_at_us" in capture:
            steps.append((int(round(capture["stop_at_us"] * 1e9)), "wr", REGISTERS["CAPTURE_CTRL"], word | 2))
        read_at = int(round(capture["read_at_us"] * 1e9))
        steps.append((read_at - 1_000_000_000, "rd", REGISTERS["CAPTURE_STATUS"], 0))
        for offset, (tap, first, count) in enumerate(capture_reads(capture)):
            address = REGISTERS["CAPTURE"] + 0x8000 * tap + 2 * first
            # one fs apart keeps the reads in order after the sort
            steps.append((read_at + offset, "rdb", address, 2 * count))
    return steps


def planned_reads(case):
    """Single reads of the schedule in time order: the case's own and the capture status reads."""
    reads = [dict(access) for access in case["access"] if access["op"] == "read"]
    for capture in case["capture"]:
        reads.append({"at_us": capture["read_at_us"] - 1.0, "register": "CAPTURE_STATUS",
                      "expect": 0x2, "mask": 0x3})
    return sorted(reads, key=lambda access: access["at_us"])


def reference_stops_fs(case):
    """(start, end) in fs of every stop of the radio reference."""
    return [(int(round(stop["at_us"] * 1e9)), int(round((stop["at_us"] + stop["length_us"]) * 1e9)))
            for stop in case["reference"].get("stop", [])]


def table_entries(load_):
    """Table words of one load: a named table, scaled or cut short, or explicit entries."""
    from fawnmodel import tables
    if "name" in load_:
        entries = np.asarray(tables.load_pulse(load_["name"]), dtype=np.int64)
    else:
        entries = np.asarray(load_["entries"], dtype=np.int64)
    scale = load_.get("scale")
    if scale is not None:
        entries = (entries * int(scale)) >> 17
        entries[0] = min(int(entries[0]), 131071)
    keep = load_.get("half_length")
    if keep is not None:
        entries = entries.copy()
        entries[keep + 1:] = 0
    return entries
