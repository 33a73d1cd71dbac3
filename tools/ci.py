#!/usr/bin/env python3
"""Run every CI stage in order, report each, and close with one total line."""
import argparse
import os
import subprocess
import sys
import threading
import time

PYTHON = sys.executable

# Lanes run side by side, the stages of a lane in turn. No two lanes share a
# build folder: the proofs, the control unit testbench, the other testbenches,
# and synthesis with what reads its netlist each have their own.
LANES = [
    [
        ("lint", ["make", "--no-print-directory", "lint"]),
        ("generated files", ["sh", "-c", f"{PYTHON} model/design/generate.py --check && "
                                           f"{PYTHON} rtl/dsp/gen_halfband_coef.py --check && "
                                           f"{PYTHON} tools/pin_plan.py --check"]),
        ("model tests", [PYTHON, "-m", "pytest", "-q", "tests/model"]),
        ("flow check tests", [PYTHON, "-m", "pytest", "-q", "tests/tools"]),
        ("register coverage", [PYTHON, "tools/register_coverage.py"]),
        ("allocator proof", [PYTHON, "formal/run.py"]),
    ],
    [
        ("control unit testbench", [PYTHON, "tb/unit/control/run.py"]),
    ],
    [
        ("unit testbenches", [PYTHON, "tb/run.py", "--suite", "unit"]),
        ("top-level testbench", [PYTHON, "tb/run.py", "--suite", "top"]),
        ("four-state run", [PYTHON, "tb/fourstate/run.py"]),
        ("grant counter wrap", [PYTHON, "tb/unit/pulse_wrap/run.py"]),
    ],
    [
        ("synthesis", ["make", "--no-print-directory", "synth"]),
        ("pin and bank check", [PYTHON, "tools/check_lpf.py"]),
        ("device pack", ["make", "--no-print-directory", "device-pack"]),
        ("planted faults", [PYTHON, "tools/mutants.py", "run"]),
    ],
]

STAGES = [stage for lane in LANES for stage in lane]


# stages whose failure is a miss listed in the README's known issues: reported
# every run, not counted as a failure, and flagged when they start to pass
LISTED_MISSES = set()


def run_stage(name, command):
    log = os.path.join("build/ci", name.replace(" ", "_").replace(",", "") + ".log")
    start = time.time()
    with open(log, "w") as f:
        rc = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT).returncode
    return rc, time.time() - start, open(log).read().strip().split("\n")[-12:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="stage names to run")
    args = parser.parse_args()
    os.makedirs("build/ci", exist_ok=True)
    passed, failed, misses = [], [], []
    lock = threading.Lock()

    def run_lane(lane):
        for name, command in lane:
            if args.only and name not in args.only:
                continue
            try:
                rc, seconds, tail = run_stage(name, command)
            except OSError as error:
                rc, seconds, tail = 1, 0.0, [f"stage did not start: {error}"]
            listed = name in LISTED_MISSES
            if rc == 0:
                state = "PASS (listed miss now met, update the known issues)" if listed else "PASS"
            else:
                state = "LISTED MISS" if listed else "FAIL"
            with lock:
                print(f"== {state} {name} ({seconds:.0f} s)")
                for line in tail:
                    print("   " + line)
                if rc == 0:
                    passed.append(name)
                elif listed:
                    misses.append(name)
                else:
                    failed.append(name)
                sys.stdout.flush()

    start = time.time()
    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    print(f"ci: all lanes done in {time.time() - start:.0f} s")
    expected = [name for name, _ in STAGES if not args.only or name in args.only]
    for name in expected:
        if name not in passed + failed + misses:
            print(f"== FAIL {name} (no result, its lane stopped)")
            failed.append(name)
    for name in misses:
        print(f"listed miss: {name}")
    for name in failed:
        print(f"failed stage: {name}")
    print(f"ci: {len(passed)} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
