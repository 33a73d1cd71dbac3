#!/usr/bin/env python3
"""Four-state run of fawn_cfr in Icarus Verilog: python3 tb/fourstate/run.py [--no-plant]."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

import scenario  # noqa: E402

HERE = ROOT / "tb" / "fourstate"
WORK = ROOT / "build" / "fourstate"
CASE = ROOT / "tests" / "cases" / "fourstate" / "traffic_dropout.toml"
ID_VALUE = "46435231"

# planted faults: name, plusarg, the summary count that must become nonzero
PLANTS = [
    ("fourstate_planted_x", "+plant_x_ns=10000", "unknown outputs"),
    ("fourstate_planted_loud", "+plant_loud_ns=17000", "loud while muted"),
]


class RunError(Exception):
    pass


def logged(command, log):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        tail = log.read_text().strip().splitlines()[-3:]
        raise RunError(f"{pathlib.Path(command[0]).name} failed ({log}): " + " | ".join(tail))


def rtl_sources():
    """The synthesis file list of the Makefile: the package first, no reference models."""
    package = ROOT / "rtl" / "cfr_pkg.sv"
    files = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").rglob("*.sv")
                   if p != package and not p.name.endswith("_reference.sv"))
    return [str(package.relative_to(ROOT))] + files


def translate():
    """Icarus cannot read the RTL's SystemVerilog, so yosys elaborates it into plain Verilog.

    SYNTHESIS stays undefined, so the behavioural multiplier is used, and only proc runs,
    so no optimization folds an unknown value away."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = pathlib.Path(datdir) / "ecp5" / "cells_bb.v"
    if not cells.is_file():
        raise RunError(f"{cells} is missing")
    out = WORK / "fawn_cfr_rtl.v"
    script = (f"read_slang -U SYNTHESIS -Irtl -Imodel/coef -v {cells} {' '.join(rtl_sources())} --top fawn_cfr; "
              f"proc; bwmuxmap; write_verilog -noattr {out}")
    logged(["yosys", "-q", "-p", script], WORK / "translate.log")
    left = sorted(set(re.findall(r"^\s*\\(\$\w+)\s", out.read_text(), flags=re.M)))
    if left:
        raise RunError("internal cells left in the translation: " + ", ".join(left))
    return out


def stimulus():
    """Lane file of the four-state case, one line per frame: mode digit, then lanes 4 to 0."""
    case = scenario.load(CASE)
    outdir = WORK / "stimulus"
    scenario.build(case, outdir)
    lines = []
    for text in (outdir / "frames.txt").read_text().splitlines():
        if text.startswith("#") or not text.strip():
            continue
        fields = text.split()
        if fields[2] == "off":
            lines.append("1" + "0" * 80)
        elif len(fields) == 7 and all(len(word) == 16 for word in fields[2:]):
            lines.append("0" + "".join(reversed(fields[2:])))
        else:
            raise RunError(f"unparsed frame line: {text}")
    (WORK / "lanes.hex").write_text("\n".join(lines) + "\n")
    end_fs = json.loads((outdir / "run.json").read_text())["end_fs"]
    return len(lines), end_fs / 1e6


def compile_bench(design):
    sources = ([str(design)] + sorted(str(p) for p in (ROOT / "sim" / "ecp5").glob("*.sv"))
               + [str(HERE / "link_sender.sv"), str(HERE / "tb_fourstate.sv"),
                  str(ROOT / "tb" / "top" / "dac_rx_model.sv"), str(ROOT / "tb" / "top" / "qspi_host_model.sv")])
    image = WORK / "tb_fourstate.vvp"
    logged(["iverilog", "-g2012", "-o", str(image), "-s", "tb_fourstate"] + sources, WORK / "iverilog.log")
    return image


def simulate(name, image, frames, end_ns, plusargs):
    outdir = WORK / name
    outdir.mkdir(parents=True, exist_ok=True)
    command = ["vvp", "-n", str(image), f"+lanes={WORK / 'lanes.hex'}", f"+frames={frames}",
               f"+end_ns={end_ns:.1f}", f"+observed={outdir / 'dac_words.txt'}"] + plusargs
    started = time.time()
    try:
        status = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)
        log = status.stdout + status.stderr
        code = status.returncode
    except subprocess.TimeoutExpired:
        log, code = "", "time-out"
    (outdir / "sim.log").write_text(log)
    return name, log, code, time.time() - started


def summary(log):
    """The counts of the summary lines; a missing line leaves the run unjudged."""
    values = {}
    for key in ("unknown outputs", "loud while muted", "mute entries", "dac clock edges", "nonzero data changes"):
        found = re.search(rf"^fourstate: {key} (\d+)$", log, flags=re.M)
        if not found:
            raise RunError(f"no '{key}' line in the log")
        values[key] = int(found.group(1))
    found = re.search(r"^fourstate: dac words (\d+), receiver errors (\d+)$", log, flags=re.M)
    if not found:
        raise RunError("no DAC word line in the log")
    values["dac words"], values["receiver errors"] = int(found.group(1)), int(found.group(2))
    found = re.search(r"^fourstate: ID (\S+) STATUS (\S+)$", log, flags=re.M)
    if not found:
        raise RunError("no register line in the log")
    values["id"], values["status"] = found.group(1).lower(), found.group(2).lower()
    if not re.search(r"^fourstate: end$", log, flags=re.M):
        raise RunError("the run did not reach its end")
    if not re.search(r"^fourstate: checking from ", log, flags=re.M):
        raise RunError("the control and composite resets were never both released")
    return values


def judge_main(values):
    failures = []
    if values["unknown outputs"]:
        failures.append(f"{values['unknown outputs']} unknown control outputs after reset")
    if values["loud while muted"]:
        failures.append(f"{values['loud while muted']} nonzero DAC data changes while muted")
    if values["mute entries"] < 2:
        failures.append(f"{values['mute entries']} mute entries, the dropout was not seen")
    if values["dac clock edges"] == 0 or values["nonzero data changes"] == 0 or values["dac words"] < 1000:
        failures.append("no traffic reached the DAC pins")
    if values["receiver errors"]:
        failures.append(f"{values['receiver errors']} DAC receiver errors")
    if values["id"] != ID_VALUE.lower():
        failures.append(f"ID read {values['id']}, expected {ID_VALUE}")
    if re.search(r"[xz]", values["status"]):
        failures.append(f"STATUS read {values['status']} has unknown bits")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-plant", action="store_true", help="skip the runs with planted faults")
    args = parser.parse_args()

    passed = failed = 0
    started = time.time()
    try:
        for tool in ("yosys", "yosys-config", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise RunError(f"{tool} not found")
        if WORK.exists():
            shutil.rmtree(WORK)
        WORK.mkdir(parents=True)
        design = translate()
        frames, end_ns = stimulus()
        image = compile_bench(design)
        print(f"translated and compiled in {time.time() - started:.0f} s", flush=True)
    except (RunError, OSError, ValueError) as error:
        print(f"FAIL fourstate: could not run: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    runs = [("fourstate_traffic", [], None)]
    if not args.no_plant:
        runs += [(name, [plusarg], key) for name, plusarg, key in PLANTS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = {pool.submit(simulate, name, image, frames, end_ns, plusargs): key for name, plusargs, key in runs}
        results = [(future.result(), futures[future]) for future in futures]

    for (name, log, code, seconds), key in results:
        notes = []
        try:
            if code != 0:
                raise RunError(f"vvp exited with {code}")
            values = summary(log)
            if key is None:
                failures = judge_main(values)
                notes = [line for line in log.splitlines() if re.match(r"fourstate: unknown \S+ = ", line)][:10]
                notes.append(f"{values['dac words']} DAC words, {values['mute entries']} mute entries, "
                             f"ID {values['id']}, STATUS {values['status']}")
            elif values[key] > 0:
                failures, notes = [], [f"planted fault caught: {key} {values[key]}"]
            else:
                failures = [f"the planted fault was not caught ({key} 0)"]
        except RunError as error:
            failures = [f"could not run: {error}"]
        print(f"{'PASS' if not failures else 'FAIL'} {name} ({seconds:.0f} s)")
        for text in notes:
            print(f"    {text}")
        for text in failures:
            print(f"    FAIL {text}")
        if failures:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
