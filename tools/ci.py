#!/usr/bin/env python3
"""Run every CI stage in order, report each, and close with one total line."""
import argparse
import os
import subprocess
import sys
import time

PYTHON = sys.executable

STAGES = [
    ("lint", ["make", "--no-print-directory", "lint"]),
    ("generated files", ["sh", "-c", f"{PYTHON} model/design/generate.py --check && "
                                       f"{PYTHON} rtl/dsp/gen_halfband_coef.py --check && "
                                       f"{PYTHON} tools/pin_plan.py --check"]),
    ("model tests", [PYTHON, "-m", "pytest", "-q", "tests/model"]),
    ("flow check tests", [PYTHON, "-m", "pytest", "-q", "tests/tools"]),
    ("register coverage", [PYTHON, "tools/register_coverage.py"]),
    ("allocator proof", [PYTHON, "formal/run.py"]),
    ("control unit testbench", [PYTHON, "tb/unit/control/run.py"]),
    ("unit testbenches", [PYTHON, "tb/run.py", "--suite", "unit"]),
    ("top-level testbench", [PYTHON, "tb/run.py", "--suite", "top"]),
    ("four-state run", [PYTHON, "tb/fourstate/run.py"]),
    ("synthesis", ["make", "--no-print-directory", "synth"]),
    ("pin and bank check", [PYTHON, "tools/check_lpf.py"]),
    ("device pack", ["make", "--no-print-directory", "device-pack"]),
    ("planted faults", [PYTHON, "tools/mutants.py", "run"]),
]


# stages whose failure is a miss listed in the README's known issues: reported
# every run, not counted as a failure, and flagged when they start to pass
LISTED_MISSES = set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="stage names to run")
    args = parser.parse_args()
    os.makedirs("build/ci", exist_ok=True)
    passed, failed, misses = [], [], []
    for name, command in STAGES:
        if args.only and name not in args.only:
            continue
        log = os.path.join("build/ci", name.replace(" ", "_").replace(",", "") + ".log")
        start = time.time()
        with open(log, "w") as f:
            rc = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        tail = open(log).read().strip().split("\n")[-12:]
        listed = name in LISTED_MISSES
        if rc == 0:
            state = "PASS (listed miss now met, update the known issues)" if listed else "PASS"
        else:
            state = "LISTED MISS" if listed else "FAIL"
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
    for name in misses:
        print(f"listed miss: {name}")
    for name in failed:
        print(f"failed stage: {name}")
    print(f"ci: {len(passed)} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
