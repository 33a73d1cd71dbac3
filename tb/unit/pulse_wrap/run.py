#!/usr/bin/env python3
"""Grant counters deposited near 2**32 in the top-level testbench: python3 tb/unit/pulse_wrap/run.py [--no-plant]."""

import argparse
import pathlib
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "model"))

import scenario  # noqa: E402
import top_case  # noqa: E402
import verilate  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
CASE = ROOT / "tests" / "cases" / "pulse_wrap" / "pulse_wrap.toml"
COUNTERS = [f"PASS{p}_PULSES{t}" for p in (1, 2, 3) for t in (0, 1)]


def deposit_parameters(case):
    deposit = case["checks"].get("pulses_deposit")
    if not deposit:
        raise verilate.BuildError(f"{CASE.name} has no checks.pulses_deposit")
    unknown = sorted(set(deposit) - set(COUNTERS) - {"at_us"})
    if unknown:
        raise verilate.BuildError(f"{CASE.name}: unknown deposit {', '.join(unknown)}")
    # sized literals, because Verilator takes an unsized -G value above 2**31 as a negative integer
    params = {"DEPOSIT_FS": f"64'd{int(round(deposit['at_us'] * 1e9))}"}
    for name in COUNTERS:
        if name in deposit:
            params[f"DEPOSIT_{name}"] = f"64'd{int(deposit[name]) & 0xFFFFFFFF}"
    return params


def plant_saturation(run_dir):
    """The first read of 0 right after a read of 0xFFFFFFFF is changed to 0xFFFFFFFF, as a counter
    that stops at 2**32 - 1 would give. Returns the changed line, or None."""
    path = pathlib.Path(run_dir) / "qspi.txt"
    lines = path.read_text().splitlines()
    last = {}
    for number, line in enumerate(lines):
        t, op, address, data, tag = line.split()
        if op != "rd" or tag != "scheduled":
            continue
        if last.get(address) == "ffffffff" and data == "00000000":
            lines[number] = " ".join((t, op, address, "ffffffff", tag))
            path.write_text("\n".join(lines) + "\n")
            return line
        last[address] = data
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-plant", action="store_true", help="skip the run with a planted saturation")
    args = parser.parse_args()

    work = verilate.BUILD / "pulse_wrap"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        case = scenario.load(CASE)
        params = deposit_parameters(case)

        def build(defines=()):
            sources = top_case.sources(defines) + [str(HERE / "tb_pulse_wrap.sv")]
            return verilate.build("fawn_cfr_pulse_wrap", "tb_pulse_wrap", sources,
                                  defines=("FAWN_ASSERT",) + tuple(defines), params=params,
                                  includes=(str(ROOT / "tb" / "top"), str(ROOT / "sim" / "ecp5")))
        top_case.build = build
        started = time.time()
        top_case.build(tuple(case["defines"]))
        print(f"testbench built in {time.time() - started:.0f} s", flush=True)
    except (verilate.BuildError, OSError, ValueError) as error:
        print(f"FAIL pulse_wrap: could not run: {error}")
        print("0 passed, 1 failed")
        return 1

    started = time.time()
    try:
        failures, notes, _, _ = top_case.run(CASE, work)
    except Exception as error:  # a run that cannot finish fails
        failures, notes = [f"could not run: {error}"], []
    log = work / case["name"] / "sim.log"
    deposits = [line for line in log.read_text().splitlines() if "deposited" in line] if log.is_file() else []
    if len(deposits) != len(params) - 1:
        failures.append(f"{len(deposits)} deposits logged, {len(params) - 1} planned")
    print(f"{'PASS' if not failures else 'FAIL'} pulse_wrap ({time.time() - started:.0f} s)")
    for text in deposits + notes:
        print(f"    {text}")
    for text in failures:
        print(f"    FAIL {text}")
    passed, failed = (0, 1) if failures else (1, 0)

    # the checker must report a counter that saturates instead of wrapping
    if not args.no_plant:
        import check_case
        planted = work / "planted_saturation"
        try:
            if failures:
                raise check_case.CheckError("the run failed, so the planted read cannot be judged")
            shutil.copytree(work / case["name"], planted)
            line = plant_saturation(planted)
            if line is None:
                raise check_case.CheckError("no read of 0 follows a read of 0xFFFFFFFF")
            found, _ = check_case.check(planted)
            problems = [] if any("PULSES" in text for text in found) else ["the planted read was not reported"]
        except (check_case.CheckError, OSError) as error:
            found, problems = [], [f"could not run: {error}"]
        print(f"{'PASS' if not problems else 'FAIL'} pulse_wrap_planted_saturation")
        for text in [text for text in found if "PULSES" in text][:2]:
            print(f"    planted fault caught: {text}")
        for text in problems:
            print(f"    FAIL {text}")
        passed += not problems
        failed += bool(problems)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
