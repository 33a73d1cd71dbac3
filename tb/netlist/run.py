#!/usr/bin/env python3
"""Netlist smoke test: python3 tb/netlist/run.py [--case NAME ...] [--build DIR] [--no-plant]."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

import selftest  # noqa: E402
import top_case  # noqa: E402
import verilate  # noqa: E402

HERE = ROOT / "tb" / "netlist"
TESTBENCH = [ROOT / "tb" / "top" / name for name in
             ("link_tx_model.sv", "dac_rx_model.sv", "qspi_host_model.sv", "tb_fawn_cfr.sv")]


class SmokeError(Exception):
    pass


def run_logged(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        tail = log.read_text().strip().splitlines()[-3:]
        raise SmokeError(f"{command[0]} failed ({log}): " + " | ".join(tail))


def synthesize(build, work):
    """The Makefile's synth target, then the same netlist written as Verilog."""
    if shutil.which("yosys") is None or shutil.which("yosys-config") is None:
        raise SmokeError("yosys not found")
    run_logged(["make", "--no-print-directory", "synth", f"BUILD={build}"], work / "synth.log")
    json = pathlib.Path(build) / "synth" / "fawn_cfr.json"
    if not json.is_absolute():
        json = ROOT / json
    if not json.is_file():
        raise SmokeError(f"{json} is missing after synthesis")
    netlist = work / "fawn_cfr_netlist.v"
    run_logged(["yosys", "-q", "-p", f"read_json {json}; write_verilog -noattr {netlist}"], work / "write.log")
    return netlist


def library():
    """Simulation models: yosys's own ECP5 logic cells and $_TBUF_, our EBR and multiplier, the project's
    clock and I/O models.

    The ECP5 cells_sim.v of yosys declares DP16KD as a black box and has no MULT18X18D, so the files it
    includes for the logic cells are read instead of it."""
    datdir = pathlib.Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip())
    cells = [datdir / "ecp5" / "common_sim.vh", datdir / "ecp5" / "ccu2c_sim.vh"]
    gates = datdir / "simcells.v"
    for path in cells + [gates]:
        if not path.is_file():
            raise SmokeError(f"{path} is missing")
    files = cells + [gates, HERE / "DP16KD.v", HERE / "MULT18X18D.v"] + sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
    return files, datdir / "ecp5"


def module_interfaces(paths, include_dir):
    """Port and parameter names of every module defined in the model files (includes followed)."""
    text = ""
    for path in paths:
        body = pathlib.Path(path).read_text()
        for name in re.findall(r'`include\s+"([^"]+)"', body):
            body += "\n" + (include_dir / name).read_text()
        text += "\n" + body
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = {}
    for match in re.finditer(r"(\(\*[^)]*\*\)\s*)?\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        if match.group(1) and "blackbox" in match.group(1):
            continue
        name, body = match.group(2).lstrip("\\"), match.group(3)
        params = set(re.findall(r"\bparameter\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
        header = body.split(";", 1)[0]
        ports = set(re.findall(r"\b(?:input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[[^\]]*\]\s*)?"
                               r"((?:\w+\s*,\s*)*\w+)", body))
        port_names = set()
        for group in ports:
            port_names.update(part.strip() for part in group.split(","))
        port_names.update(re.findall(r"\b(\w+)\b", header.split("(", 1)[-1]) if "(" in header else [])
        if name in found:
            raise SmokeError(f"module {name} is defined twice in the simulation models")
        found[name] = (params, port_names)
    return found


def check_instances(netlist, interfaces):
    """Every primitive the netlist instantiates has a model with the same parameter and port names."""
    text = netlist.read_text()
    problems = []
    counts = {}
    pattern = re.compile(r"^\s{2}(\\\S+|[A-Z]\w*)\s+(?:#\((.*?)\)\s*)?(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        kind = match.group(1).lstrip("\\")
        counts[kind] = counts.get(kind, 0) + 1
        if kind not in interfaces:
            problems.append(f"{kind}: no simulation model")
            continue
        params, ports = interfaces[kind]
        used_params = set(re.findall(r"\.(\w+)\(", match.group(2) or ""))
        used_ports = set(re.findall(r"\.(\w+)\(", match.group(4)))
        for name in sorted(used_params - params):
            problems.append(f"{kind}: parameter {name} is not in the model")
        for name in sorted(used_ports - ports):
            problems.append(f"{kind}: port {name} is not in the model")
    if not counts:
        raise SmokeError("no cell instances found in the netlist")
    return counts, sorted(set(problems))


def check_probes(netlist):
    """Every escaped name that the netlist probes use is an instance or net of the netlist."""
    text = netlist.read_text()
    missing = []
    for line in (HERE / "tb_probes.svh").read_text().splitlines():
        if not line.startswith("`define PROBE_"):
            continue
        for name in re.findall(r"\\(\S+)", line):
            if f"\\{name} " not in text:
                missing.append(name)
    return missing


def build_netlist(netlist, models, cells_dir, work):
    """Replace the RTL build of the top-level testbench with one of the netlist."""
    verilate.BUILD = work

    def build(defines=()):
        sources = [str(netlist)] + [str(path) for path in models] + [str(path) for path in TESTBENCH]
        return verilate.build("fawn_cfr_netlist", "tb_fawn_cfr", sources, defines=tuple(defines),
                              includes=(str(HERE), str(ROOT / "tb" / "top"), str(cells_dir)),
                              extra=("-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "-CFLAGS", "-O0"))
    top_case.build = build


def report(title, failures, notes):
    print(f"{'PASS' if not failures else 'FAIL'} {title}", flush=True)
    for text in notes:
        print(f"    {text}")
    for text in failures:
        print(f"    FAIL {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", default=[],
                        help="top-level case to run on the netlist, repeatable (default short_traffic)")
    parser.add_argument("--build", default="build", help="build folder of the synth target")
    parser.add_argument("--no-plant", action="store_true", help="skip the run with a planted DAC word")
    args = parser.parse_args()
    cases = args.case or ["short_traffic"]

    work = ROOT / "build" / "netlist"
    if args.build != "build":
        work = pathlib.Path(args.build).resolve() / "netlist"
    work.mkdir(parents=True, exist_ok=True)
    case_paths = [ROOT / "tests" / "cases" / "tb" / f"{case}.toml" for case in cases]

    passed = failed = 0
    started = time.time()
    try:
        for case_path in case_paths:
            if not case_path.is_file():
                raise SmokeError(f"{case_path} is missing")
        netlist = synthesize(args.build, work)
        print(f"netlist written in {time.time() - started:.0f} s: {netlist}", flush=True)
        models, cells_dir = library()
        counts, problems = check_instances(netlist, module_interfaces(models, cells_dir))
        print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        if problems:
            for text in problems:
                print(f"    FAIL {text}")
            print(f"FAIL models: {len(problems)} mismatches with the netlist")
            failed += 1
        else:
            print("PASS models: every primitive has a model with the netlist's parameter and port names")
            passed += 1
        missing = check_probes(netlist)
        if missing:
            raise SmokeError("probed names not in the netlist: " + ", ".join(missing))
        build_netlist(netlist, models, cells_dir, work)
        built = time.time()
        top_case.build(())
        print(f"netlist testbench built in {time.time() - built:.0f} s", flush=True)
    except (SmokeError, verilate.BuildError) as error:
        print(f"FAIL netlist: could not run: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    # one netlist build for every case, run one after another
    finished = []
    for case, case_path in zip(cases, case_paths):
        name = "netlist_" + case
        outdir = work / "runs" / name
        if outdir.exists():
            shutil.rmtree(outdir)
        outdir.mkdir(parents=True)
        begun = time.time()
        try:
            failures, notes, _, _ = top_case.run(case_path, outdir)
        except Exception as error:  # a run that cannot finish fails
            failures, notes = [f"could not run: {error}"], []
        report(f"{name} ({time.time() - begun:.0f} s)", failures, notes)
        if failures:
            failed += 1
        else:
            passed += 1
            finished.append((case, outdir))

    # the checker must see one flipped DAC word in a copy of the finished run
    if not args.no_plant:
        import check_case
        planted = work / "runs" / "netlist_planted_word"
        if planted.exists():
            shutil.rmtree(planted)
        try:
            if not finished:
                raise SmokeError("no netlist run passed, so the planted word cannot be judged")
            case, outdir = finished[0]
            shutil.copytree(outdir / case, planted)
            selftest.flip_dac_word(planted)
            found, _ = check_case.check(planted)
            caught = [text for text in found if "differ from the model" in text]
            problems = [] if caught else ["the planted DAC word was not caught"]
        except (SmokeError, check_case.CheckError, OSError) as error:
            caught, problems = [], [f"could not run: {error}"]
        report("netlist_planted_word", problems, [f"planted fault caught: {text}" for text in caught[:1]])
        if problems:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
