"""Checkers seen to fail: each case plants a fault in a finished run and passes only when the check catches it."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tb"))

import top_case  # noqa: E402
from unit.cfr_pass import cases as pass_cases  # noqa: E402
from unit.link_path import cases as link_cases  # noqa: E402


def flip_pass_output(workdir):
    path = pathlib.Path(workdir) / "output.txt"
    lines = path.read_text().splitlines()
    row = pass_cases.PASS_DELAY + 5000
    parts = lines[row].split()
    parts[0] = f"{int(parts[0], 16) ^ 1:05x}"
    lines[row] = " ".join(parts)
    path.write_text("\n".join(lines) + "\n")


def flip_dac_word(outdir):
    path = pathlib.Path(outdir) / "dac_raw.txt"
    lines = path.read_text().splitlines()
    row = len(lines) - 1500
    parts = lines[row].split()
    parts[2] = f"{int(parts[2], 16) ^ 0x0100:04x}"
    lines[row] = " ".join(parts)
    path.write_text("\n".join(lines) + "\n")


def slip_dac_words(outdir):
    """Drop one DAC word and move every later word one cycle earlier, a one-sample latency change."""
    path = pathlib.Path(outdir) / "dac_raw.txt"
    lines = path.read_text().splitlines()
    row = len(lines) - 2000
    times = [line.split()[0] for line in lines[row:]]
    shifted = [f"{t} {line.split(None, 1)[1]}" for t, line in zip(times, lines[row + 1:])]
    path.write_text("\n".join(lines[:row] + shifted) + "\n")


def loud_after_dropout(outdir):
    """Put a nonzero word 1.2 us after the link clock stopped at the start of the dropout."""
    import json
    import scenario
    outdir = pathlib.Path(outdir)
    case = json.loads((outdir / "run.json").read_text())["case"]
    stop_fs = int(scenario.edge_fs(case, case["dropout"][0]["frame"] * 64, 0)) + 1_200_000_000
    path = outdir / "dac_raw.txt"
    lines = path.read_text().splitlines()
    row = next(i for i, line in enumerate(lines) if int(line.split()[0]) >= stop_fs)
    parts = lines[row].split()
    lines[row] = f"{parts[0]} 0040 {parts[2]}"
    path.write_text("\n".join(lines) + "\n")


def wrong_quarter(outdir):
    """Move the phase quarter logged with the last anchor on by one, as a stale meter window gives."""
    path = pathlib.Path(outdir) / "events.txt"
    lines = path.read_text().splitlines()
    row = max(i for i, line in enumerate(lines) if line.split()[1:2] == ["anchor"])
    parts = lines[row].split()
    parts[3] = str((int(parts[3]) + 1) % 4)
    lines[row] = " ".join(parts)
    path.write_text("\n".join(lines) + "\n")


CASES = {
    "selftest_pass_checker": dict(suites=("ci", "full"), kind="pass", case="pass_random", plant=flip_pass_output),
    "selftest_top_word": dict(suites=("ci", "full"), kind="top", case="short_traffic", plant=flip_dac_word,
                              expect="differ from the model"),
    "selftest_top_slip": dict(suites=("full",), kind="top", case="short_traffic", plant=slip_dac_words,
                              expect="differ from the model"),
    "selftest_top_mute": dict(suites=("full",), kind="top", case="dropout_relink", plant=loud_after_dropout,
                              expect="not zero 1 us"),
    "selftest_top_quarter": dict(suites=("full",), kind="top", case="reference_stop_phase", plant=wrong_quarter,
                                 expect="the pins give quarter"),
    "selftest_link_checker": dict(suites=("ci", "full"), kind="link", case="link_offsets", plant="flip"),
}


def run(name, workdir):
    spec = CASES[name]
    if spec["kind"] == "pass":
        failures, notes, cycles, seconds = pass_cases.run(spec["case"], workdir, plant=spec["plant"])
    elif spec["kind"] == "top":
        failures, notes, cycles, seconds = top_case.run(ROOT / "tests" / "cases" / "tb" / f"{spec['case']}.toml",
                                                        workdir, plant=spec["plant"])
    else:
        failures, notes, cycles, seconds = link_cases.run(spec["case"], workdir, plant=spec["plant"])
    caught = [f for f in failures if "could not run" not in f and "simulation exited" not in f
              and spec.get("expect", "") in f]
    if caught:
        return [], [f"planted fault caught: {caught[0]}"], cycles, seconds
    if failures:
        return [f"the run failed before the planted fault could be judged: {failures[0]}"], notes, cycles, seconds
    return ["the planted fault was not caught"], notes, cycles, seconds
