#!/usr/bin/env python3
"""Line coverage of the RTL by the top-level testbench: tools/coverage.py --suite ci|full --threshold PERCENT."""

import argparse
import collections
import concurrent.futures
import importlib.util
import pathlib
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

import selftest  # noqa: E402
import verilate  # noqa: E402


class CoverageError(Exception):
    pass


def load_runner():
    """tb/run.py as a module, for its case list and its way of running one case."""
    spec = importlib.util.spec_from_file_location("tb_run", ROOT / "tb" / "run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def instrument(out):
    """Build the top-level testbench with --coverage-line in its own folder, each run writing its own file."""
    data = out / "data"
    data.mkdir(parents=True)
    verilate.BUILD = out
    plain_build = verilate.build
    lock = threading.Lock()

    def build(name, top, sources, defines=(), params=None, includes=(), extra=()):
        if not name.startswith("fawn_cfr"):
            raise CoverageError(f"{name} is not the top-level testbench")
        exe = plain_build(name + "_coverage", top, sources, defines, params, includes,
                          tuple(extra) + ("--coverage-line",))
        wrapper = exe.parent / "run_with_coverage.sh"
        text = ("#!/bin/sh\n"
                f'file=$(mktemp "{data}/run-XXXXXX.dat") || exit 97\n'
                f'exec "{exe}" "$@" "+verilator+coverage+file+$file"\n')
        with lock:
            if not wrapper.is_file() or wrapper.read_text() != text:
                wrapper.write_text(text)
                wrapper.chmod(0o755)
        return wrapper

    verilate.build = build
    return data


def snapshot():
    """The text of every RTL file, read before the build."""
    return {path: path.read_text() for path in sorted((ROOT / "rtl").rglob("*.sv"))}


def rtl_lines(texts):
    """The lines of simulation-only blocks (`ifndef SYNTHESIS) of every RTL file."""
    excluded = {}
    for path, source in texts.items():
        skip, depth, lines = False, 0, set()
        for number, line in enumerate(source.splitlines(), 1):
            stripped = line.strip()
            if stripped.startswith("`ifndef SYNTHESIS"):
                skip, depth = True, 0
            if skip:
                lines.add(number)
                if stripped.startswith("`if"):
                    depth += 1
                elif stripped.startswith("`endif"):
                    depth -= 1
                    if depth == 0:
                        skip = False
        excluded[path] = lines
    return excluded


def read_info(path):
    """Per source file, the hit count of every line with coverage points (lcov DA records, summed)."""
    hits = collections.defaultdict(dict)
    current = None
    for text in path.read_text().splitlines():
        if text.startswith("SF:"):
            current = pathlib.Path(text[3:]).resolve()
        elif text.startswith("DA:"):
            if current is None:
                raise CoverageError(f"{path}: DA line outside a record")
            fields = text[3:].split(",")
            line, count = int(fields[0]), int(fields[1])
            hits[current][line] = hits[current].get(line, 0) + count
        elif text.startswith(("TN:", "end_of_record", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "#")) or not text:
            continue
        else:
            raise CoverageError(f"{path}: unparsed line {text!r}")
    return hits


def blocks(lines):
    """Consecutive line numbers folded into ranges."""
    ranges = []
    for number in sorted(lines):
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--suite", choices=("ci", "full"), default="ci")
    parser.add_argument("--case", action="append", default=[], help="run only these top-level cases")
    parser.add_argument("--threshold", type=float, required=True, help="lowest passing total, in percent")
    parser.add_argument("--out", default=str(ROOT / "build" / "coverage"))
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    started = time.time()
    try:
        for tool in ("verilator", "verilator_coverage"):
            if shutil.which(tool) is None:
                raise CoverageError(f"{tool} not found")
        # the instrumented build is kept between runs, its results are not
        for stale in ("data", "runs"):
            shutil.rmtree(out / stale, ignore_errors=True)
        for stale in ("coverage.info", "merged.dat"):
            (out / stale).unlink(missing_ok=True)
        out.mkdir(parents=True, exist_ok=True)
        texts = snapshot()
        runner = load_runner()
        data = instrument(out)
        runner.WORK = out / "runs"

        # top-level cases of the suite; the checker cases repeat a case with a planted fault
        cases = [(name, run) for name, suites, level, run in runner.collect()
                 if level == "top" and name not in selftest.CASES
                 and ((args.case and name in args.case) or (not args.case and runner.selected(args.suite, suites, level)))]
        missing = set(args.case) - {name for name, _ in cases}
        if missing:
            raise CoverageError("no such top-level case: " + ", ".join(sorted(missing)))
        if not cases:
            raise CoverageError(f"no top-level cases in the {args.suite} suite")

        failed_cases = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(runner.run_one, name, run) for name, run in cases]
            for future in concurrent.futures.as_completed(futures):
                name, failures, _, _, _, wall = future.result()
                print(f"{'PASS' if not failures else 'FAIL'} {name} ({wall:.0f} s)", flush=True)
                for text in failures[:3]:
                    print(f"    FAIL {text}")
                if failures:
                    failed_cases.append((name, failures[0]))
        unrun = [name for name, text in failed_cases if "could not run" in text or "simulation exited" in text]
        if unrun:
            raise CoverageError("cases that did not finish: " + ", ".join(sorted(unrun)))

        dat_files = sorted(str(path) for path in data.glob("*.dat") if path.stat().st_size > 0)
        if len(dat_files) < len(cases):
            raise CoverageError(f"{len(dat_files)} coverage files for {len(cases)} cases")
        info = out / "coverage.info"
        merged = out / "merged.dat"
        for command in (["verilator_coverage", "--write", str(merged)] + dat_files,
                        ["verilator_coverage", "--write-info", str(info), str(merged)]):
            status = subprocess.run(command, capture_output=True, text=True)
            if status.returncode != 0 or not pathlib.Path(command[2]).is_file():
                raise CoverageError(f"{' '.join(command[:2])} failed: {status.stderr.strip()[-300:]}")
        hits = read_info(info)
        changed = [str(path.relative_to(ROOT)) for path, text in texts.items()
                   if not path.is_file() or path.read_text() != text]
        if changed or snapshot().keys() != texts.keys():
            raise CoverageError("rtl/ changed during the run: " + ", ".join(changed or ["files added"]))
    except (CoverageError, verilate.BuildError, OSError) as error:
        print(f"coverage: could not run: {error}")
        return 2

    excluded = rtl_lines(texts)
    files = list(texts)
    total_points = total_hit = dropped = 0
    below = []
    unmeasured = []
    print(f"\nline coverage of rtl/ by the {args.suite} suite ({len(cases)} top-level cases)")
    print(f"{'file':42s} {'lines':>6s} {'hit':>6s} {'percent':>8s}")
    for path in files:
        lines = {line: count for line, count in hits.get(path.resolve(), {}).items() if line not in excluded[path]}
        dropped += len(hits.get(path.resolve(), {})) - len(lines)
        name = str(path.relative_to(ROOT))
        if not lines:
            unmeasured.append(name)
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        percent = 100.0 * hit / len(lines)
        total_points += len(lines)
        total_hit += hit
        print(f"{name:42s} {len(lines):6d} {hit:6d} {percent:7.1f}%")
        if percent < 90.0:
            below.append((name, path, percent, [line for line, count in lines.items() if count == 0]))
    outside = sorted(str(path) for path in hits if ROOT / "rtl" not in path.parents)
    if total_points == 0:
        print("coverage: could not run: no coverage points in rtl/")
        return 2
    total = 100.0 * total_hit / total_points
    print(f"{'total':42s} {total_points:6d} {total_hit:6d} {total:7.1f}%")
    print(f"not counted: {dropped} lines of simulation-only blocks, {len(outside)} files outside rtl/")
    if unmeasured:
        print("rtl/ files without coverage points: " + ", ".join(unmeasured))

    if below:
        print("\nfiles below 90% and their lines never reached")
        for name, path, percent, lines in below:
            source = texts[path].splitlines()
            print(f"{name} ({percent:.1f}%)")
            for first, last in blocks(lines):
                span = f"{first}" if first == last else f"{first}-{last}"
                print(f"    {span:9s} {source[first - 1].strip()[:80]}")
    for name, text in failed_cases:
        print(f"case {name} failed its own checks (its coverage is counted): {text}")

    print(f"\ncoverage: {total:.1f}% of {total_points} lines, threshold {args.threshold:.1f}%, "
          f"{time.time() - started:.0f} s")
    if total < args.threshold:
        print("coverage: FAIL, below the threshold")
        return 1
    print("coverage: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
