#!/usr/bin/env python3
"""Run release 1.0's RTL and this tree's RTL on the same top-level stimulus and compare every DAC word."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
SIDES = ("release", "current")
OUTPUTS = {"observed": "dac_raw.txt", "events": "events.txt", "qspi_log": "qspi.txt"}


class CompareError(Exception):
    pass


# release tree

def extract(commit, build):
    """Release tree from its commit, extracted once per commit id."""
    if shutil.which("git") is None:
        raise CompareError("git not found, so the release tree cannot be extracted")
    found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           cwd=ROOT, capture_output=True, text=True)
    if found.returncode != 0:
        raise CompareError(f"commit {commit} is not in this clone")
    full = found.stdout.strip()
    tree = build / "trees" / full
    if (tree / ".extracted").is_file():
        return tree, full

    partial = build / "trees" / f"{full}.partial"
    shutil.rmtree(partial, ignore_errors=True)
    shutil.rmtree(tree, ignore_errors=True)
    partial.mkdir(parents=True)
    archive = subprocess.Popen(["git", "archive", full], cwd=ROOT, stdout=subprocess.PIPE)
    unpack = subprocess.run(["tar", "-x", "-C", str(partial)], stdin=archive.stdout, capture_output=True, text=True)
    archive.stdout.close()
    if archive.wait() != 0 or unpack.returncode != 0:
        raise CompareError(f"git archive {full} failed: {unpack.stderr.strip()}")
    (partial / ".extracted").write_text(full + "\n")
    partial.rename(tree)
    return tree, full


# work done inside one tree, in a process of its own so that each tree imports its own modules

def side_main(argv):
    parser = argparse.ArgumentParser(prog="rtl_compare.py side")
    parser.add_argument("--tree", required=True, type=pathlib.Path)
    parser.add_argument("action", choices=("stimulus", "build"))
    parser.add_argument("--case", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--define", action="append", default=[])
    args = parser.parse_args(argv)

    here = str(pathlib.Path(__file__).resolve().parent)
    sys.path[:] = [p for p in sys.path if os.path.abspath(p or ".") != here]
    for folder in ("tools", "model", "tb"):
        sys.path.insert(0, str(args.tree / folder))

    if args.action == "build":
        import top_case
        print(json.dumps({"exe": str(top_case.build(tuple(args.define)))}))
        return 0

    import scenario
    case = scenario.load(args.case)
    runs = []
    for variant, run_case in scenario.variants(case):
        folder = args.out / variant.replace("@", "_")
        plusargs = scenario.build(run_case, folder)
        runs.append({"variant": variant, "folder": str(folder), "plusargs": plusargs,
                     "timeout": run_case["checks"].get("timeout_s", 3600)})
    print(json.dumps({"defines": case["defines"], "version": scenario.REGISTERS["VERSION"], "runs": runs}))
    return 0


def on_side(tree, arguments, tb_build, cpus):
    env = dict(os.environ, FAWN_TB_BUILD=str(tb_build), PYTHONDONTWRITEBYTECODE="1")
    command = [sys.executable, str(pathlib.Path(__file__).resolve()), "side", "--tree", str(tree)] + arguments
    status = subprocess.run(command, cwd=tree, env=env, capture_output=True, text=True,
                            preexec_fn=lambda: os.sched_setaffinity(0, cpus))
    if status.returncode != 0:
        lines = (status.stderr.strip() or status.stdout.strip() or "no output").splitlines()
        raise CompareError(lines[-1])
    return json.loads(status.stdout.strip().splitlines()[-1])


# stimulus identity

def sha256(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def stimulus_key(run):
    """The plusargs of one run with its folder taken out: input files by content, outputs by name."""
    folder = run["folder"].rstrip("/") + "/"
    key = []
    for plusarg in run["plusargs"]:
        name, _, value = plusarg.partition("=")
        if value.startswith(folder):
            relative = value[len(folder):]
            if name.lstrip("+") in OUTPUTS:
                key.append((name, "output", relative))
            elif os.path.isfile(value):
                key.append((name, "input", relative, sha256(value)))
            else:
                key.append((name, "missing", relative))
        else:
            key.append((name, "value", value))
    return key


def stimulus_differences(release_runs, current_runs):
    """Every way in which the two trees' stimulus differs; empty when it is byte-identical."""
    found = []
    release_names = [run["variant"] for run in release_runs]
    current_names = [run["variant"] for run in current_runs]
    if release_names != current_names:
        return [f"runs differ: {release_names} against {current_names}"]
    for release, current in zip(release_runs, current_runs):
        ours, theirs = stimulus_key(release), stimulus_key(current)
        for item in ours + theirs:
            if item[1] == "missing":
                found.append(f"{release['variant']}: {item[0]} names {item[2]}, which was not written")
        if ours != theirs:
            extra = [item for item in theirs if item not in ours]
            lost = [item for item in ours if item not in theirs]
            found.append(f"{release['variant']}: release only {lost}, current only {extra}")
        if not any(name.lstrip("+") == "observed" for name, *_ in ours):
            found.append(f"{release['variant']}: no +observed= for the DAC words")
    return found


def input_digest(run):
    digest = hashlib.sha256()
    for item in stimulus_key(run):
        digest.update(repr(item).encode())
    return digest.hexdigest()[:16]


# comparison

def read_words(path):
    """DAC words of the receiver model as (time in fs, I, Q)."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 3 or not parts[0].isdigit():
                raise CompareError(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                words.append((int(parts[0]), int(parts[1], 16), int(parts[2], 16)))
            except ValueError:
                raise CompareError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
    return words


def compare_words(release, current, skipped=()):
    """Words compared, words differing and the first difference as (index, release word, current word).

    Words whose time in both runs lies inside one of the skipped spans (start, end in fs) are
    counted apart and not compared."""
    both = min(len(release), len(current))
    differing = abs(len(release) - len(current))
    compared, passed_over = 0, 0
    first = None
    for index in range(both):
        ours, theirs = release[index], current[index]
        if ours[0] == theirs[0] and any(start <= ours[0] <= end for start, end in skipped):
            passed_over += 1
            continue
        compared += 1
        if ours != theirs:
            differing += 1
            if first is None:
                first = (index, ours, theirs)
    if first is None and len(release) != len(current):
        first = (both, release[both] if both < len(release) else None,
                 current[both] if both < len(current) else None)
    return {"compared": compared, "differing": differing, "first": first, "skipped": passed_over}


def format_word(word):
    if word is None:
        return "none"
    return f"{word[1]:04x} {word[2]:04x} at {word[0]} fs"


def read_accesses(path):
    """Register accesses of the QSPI log as (time in fs, op, address, data, tag)."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    accesses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 5 or parts[1] not in ("rd", "wr") or not parts[0].isdigit():
                raise CompareError(f"{path}:{number}: unparsed line {line.strip()!r}")
            accesses.append((int(parts[0]), parts[1], int(parts[2], 16), int(parts[3], 16), parts[4]))
    return accesses


def compare_reads(release, current, version_address):
    """Reads compared, the first difference, and the VERSION reads, which are listed and not compared."""
    release_reads = [access for access in release if access[1] == "rd"]
    current_reads = [access for access in current if access[1] == "rd"]
    versions = []
    compared = 0
    first = None
    for index in range(max(len(release_reads), len(current_reads))):
        ours = release_reads[index] if index < len(release_reads) else None
        theirs = current_reads[index] if index < len(current_reads) else None
        if ours and theirs and ours[0] == theirs[0] and ours[2] == theirs[2] == version_address:
            versions.append((ours[3], theirs[3]))
            continue
        compared += 1
        if ours != theirs and first is None:
            first = (index, ours, theirs)
    return {"compared": compared, "first": first, "versions": versions}


def format_access(access):
    if access is None:
        return "none"
    return f"{access[2]:06x} = {access[3]:08x} at {access[0]} fs ({access[4]})"


def read_events(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


# The phase meter of this tree starts its windows when the composite domain leaves reset, where
# release 1.0's ran on through the composite start-up and could end on a stale quarter. The first
# link-up after the composite domain leaves reset (at power-up, or after a composite reset) may
# therefore anchor on another frame than release 1.0's, and its words follow that anchor. After a
# composite reset this tree must anchor one meter window (128 composite cycles) or more after the
# reset ends. The words of such a link-up, up to its end plus the pin-to-pin latency with margin,
# are not compared; every other event must be identical.
METER_WINDOW_FS = 128 * 8_138_021
LINK_UP_ENDS = ("loss", "reset_loss", "reset_start", "end")
LATENCY_MARGIN_FS = 6_000_000_000


def event_difference(release, current, index):
    show = lambda events: " ".join(events[index]) if index < len(events) else "none"
    return f"events: first difference at line {index}: release {show(release)!r}, current {show(current)!r}"


def moved_anchors(release, current):
    """Failures, skipped word spans and notes from the event logs of both sides."""
    failures, spans, notes = [], [], []
    if len(release) != len(current):
        index = next((i for i, (a, b) in enumerate(zip(release, current)) if a != b), min(len(release), len(current)))
        return [event_difference(release, current, index)], spans, notes
    composite_start, after_start = None, True
    for index, (ours, theirs) in enumerate(zip(release, current)):
        kind = ours[1] if len(ours) > 1 else ""
        if ours == theirs:
            if kind == "anchor":
                after_start = False
            elif ours[1:] == ["reset_end", "comp"]:
                composite_start, after_start = int(ours[0]), True
            continue
        if kind != "anchor" or theirs[1:2] != ["anchor"] or not after_start:
            failures.append(event_difference(release, current, index))
            break
        anchored = int(theirs[0])
        if composite_start is not None and anchored < composite_start + METER_WINDOW_FS:
            failures.append(f"events: line {index}: this tree anchors {(anchored - composite_start) / 1e9:.3f} us "
                            f"after the composite reset ends, inside the first meter window")
            break
        end = next((int(event[0]) for event in release[index + 1:] if len(event) > 1 and event[1] in LINK_UP_ENDS),
                   None)
        if end is None:
            failures.append(f"events: line {index}: the link-up of the moved anchor has no end")
            break
        spans.append((min(int(ours[0]), anchored), end + LATENCY_MARGIN_FS))
        where = "at the start of the run" if composite_start is None else "after the composite reset"
        notes.append(f"first link-up {where} anchored on frame {ours[2]} in release 1.0 and {theirs[2]} here "
                     f"({(anchored - int(ours[0])) / 1e9:+.3f} us), its words not compared")
        after_start = False
    return failures, spans, notes


def compare_run(release_dir, current_dir, version_address):
    """Failures and report lines of one run on both sides."""
    failures, lines = [], []
    spans = []
    try:
        ours = read_events(release_dir / OUTPUTS["events"])
        theirs = read_events(current_dir / OUTPUTS["events"])
        for side, events in (("release", ours), ("current", theirs)):
            if not any(len(event) > 1 and event[1] == "end" for event in events):
                failures.append(f"events: the {side} run did not reach its end")
        found, spans, notes = moved_anchors(ours, theirs)
        failures += found
        if not found:
            lines.append(f"events: {len(ours)} lines, identical" +
                         (" but for the moved anchors: " + "; ".join(notes) if notes else ""))
    except CompareError as error:
        failures.append(f"events: {error}")

    try:
        words = compare_words(read_words(release_dir / OUTPUTS["observed"]),
                              read_words(current_dir / OUTPUTS["observed"]), spans)
        skipped = f", {words['skipped']} in moved link-ups not compared" if words["skipped"] else ""
        if words["first"] is not None:
            index, ours, theirs = words["first"]
            failures.append(f"DAC words: {words['compared']} compared, {words['differing']} differ, first at word "
                            f"{index}: release {format_word(ours)}, current {format_word(theirs)}{skipped}")
        elif words["compared"] == 0 and words["skipped"] == 0:
            failures.append("DAC words: neither side wrote a word")
        else:
            lines.append(f"DAC words: {words['compared']} compared, identical{skipped}")
    except CompareError as error:
        failures.append(f"DAC words: {error}")

    try:
        reads = compare_reads(read_accesses(release_dir / OUTPUTS["qspi_log"]),
                              read_accesses(current_dir / OUTPUTS["qspi_log"]), version_address)
        versions = "".join(f", VERSION {ours:08x} against {theirs:08x} not compared"
                           for ours, theirs in reads["versions"])
        if reads["first"] is not None:
            index, ours, theirs = reads["first"]
            failures.append(f"register reads: {reads['compared']} compared, first difference at read {index}: "
                            f"release {format_access(ours)}, current {format_access(theirs)}{versions}")
        else:
            lines.append(f"register reads: {reads['compared']} compared, identical{versions}")
    except CompareError as error:
        failures.append(f"register reads: {error}")

    return failures, lines


def plant(run_dir, kind):
    """Change one DAC word in the middle of a run's output, or remove the output."""
    path = run_dir / OUTPUTS["observed"]
    if kind == "missing":
        path.unlink(missing_ok=True)
        return f"planted: removed {path}"
    lines = path.read_text().splitlines(keepends=True)
    if not lines:
        return f"planted nothing: {path} has no words"
    index = len(lines) // 2
    stamp, word_i, word_q = lines[index].split()
    lines[index] = f"{stamp} {int(word_i, 16) ^ 1:04x} {word_q}\n"
    path.write_text("".join(lines))
    return f"planted: word {index} of {path} changed from {word_i} to {int(word_i, 16) ^ 1:04x}"


# simulation

def simulate(exe, tree, plusargs, run_dir, timeout):
    run_dir.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS.values():
        (run_dir / name).unlink(missing_ok=True)
    started = time.time()
    try:
        status = subprocess.run([str(exe)] + plusargs + ["+verilator+error+limit+1000"], cwd=tree,
                                capture_output=True, text=True, timeout=timeout)
        log, code = status.stdout + status.stderr, status.returncode
    except subprocess.TimeoutExpired:
        log, code = f"timed out after {timeout} s", "time-out"
    elapsed = time.time() - started
    (run_dir / "sim.log").write_text(log)
    asserts = len([line for line in log.splitlines() if re.search(r"assert|%Error|%Warning-", line, re.I)])
    return {"code": code, "seconds": elapsed, "asserts": asserts,
            "last": (log.strip().splitlines() or ["no output"])[-1]}


def side_plusargs(run, run_dir):
    """The release tree's stimulus files, with this side's outputs in its own folder."""
    folder = run["folder"].rstrip("/") + "/"
    result = []
    for plusarg in run["plusargs"]:
        name, _, value = plusarg.partition("=")
        if value.startswith(folder) and name.lstrip("+") in OUTPUTS:
            value = str(run_dir / value[len(folder):])
        result.append(f"{name}={value}")
    return result


def main(argv):
    if argv[:1] == ["side"]:
        return side_main(argv[1:])

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="commit of release 1.0")
    parser.add_argument("--case", action="append", default=[], help="top-level case of tests/cases/tb")
    parser.add_argument("--all", action="store_true", help="every top-level case of release 1.0")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "rtlcmp")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--current", type=pathlib.Path, default=ROOT, help="tree compared with release 1.0")
    parser.add_argument("--self", dest="against_self", action="store_true",
                        help="compare release 1.0 with itself")
    parser.add_argument("--plant", choices=("word", "missing"),
                        help="spoil the current side's DAC output of the first run before comparing")
    args = parser.parse_args(argv)
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must be 1 to 4")

    build = args.build.resolve()
    cpus = sorted(os.sched_getaffinity(0))[-args.jobs:]
    try:
        release_tree, commit = extract(args.release, build)
    except CompareError as error:
        print(f"FAIL {error}")
        return 1
    trees = {"release": release_tree, "current": release_tree if args.against_self else args.current.resolve()}
    if args.all:
        args.case += [path.stem for path in sorted((release_tree / "tests" / "cases" / "tb").glob("*.toml"))
                      if path.stem not in args.case]
    if not args.case:
        parser.error("no case given")
    print(f"release 1.0: {commit} in {release_tree}")
    print(f"current: {trees['current']}{' (release 1.0 against itself)' if args.against_self else ''}")

    # stimulus from both trees, and the simulations built
    failed = []
    plans = {}
    executables = {}
    for case in args.case:
        work = build / "cases" / case
        shutil.rmtree(work, ignore_errors=True)
        written = {}
        try:
            for side in SIDES:
                case_file = trees[side] / "tests" / "cases" / "tb" / f"{case}.toml"
                if not case_file.is_file():
                    raise CompareError(f"{side} tree has no {case_file.relative_to(trees[side])}")
                written[side] = on_side(trees[side], ["stimulus", "--case", str(case_file),
                                                      "--out", str(work / "stimulus" / side)], build, cpus)
        except CompareError as error:
            print(f"FAIL {case}: stimulus could not be written: {error}")
            failed.append(case)
            continue
        differences = stimulus_differences(written["release"]["runs"], written["current"]["runs"])
        if written["release"]["defines"] != written["current"]["defines"]:
            differences.append(f"defines {written['release']['defines']} against {written['current']['defines']}")
        if differences:
            print(f"FAIL {case}: the two trees write different stimulus")
            for text in differences:
                print(f"    {text}")
            failed.append(case)
            continue
        for run in written["release"]["runs"]:
            inputs = [item for item in stimulus_key(run) if item[1] == "input"]
            print(f"{run['variant']}: stimulus byte-identical from both trees ({len(inputs)} input files, "
                  f"digest {input_digest(run)})")
        plans[case] = written

        for side in SIDES:
            key = (trees[side], tuple(written[side]["defines"]))
            if key in executables:
                continue
            started = time.time()
            tb_build = build / ("tb-release" if trees[side] == release_tree else "tb-current")
            try:
                flags = sum((["--define", define] for define in key[1]), [])
                executables[key] = on_side(trees[side], ["build"] + flags, tb_build, cpus)["exe"]
                print(f"{side}: testbench built in {time.time() - started:.0f} s ({executables[key]})")
            except CompareError as error:
                executables[key] = None
                print(f"FAIL {side}: testbench build failed: {error}")

    # each side drives and samples the pins with its own testbench models
    models = {side: {path.name: sha256(path) for path in sorted((trees[side] / "tb" / "top").glob("*"))
                     if path.is_file()} for side in SIDES}
    changed = sorted(name for name in set(models["release"]) | set(models["current"])
                     if models["release"].get(name) != models["current"].get(name))
    print(f"testbench models (tb/top): {'differ in ' + ', '.join(changed) if changed else 'same in both trees'}")

    # simulations, at most one per job
    tasks = []
    for case, written in plans.items():
        for run in written["release"]["runs"]:
            for side in SIDES:
                exe = executables[(trees[side], tuple(written[side]["defines"]))]
                run_dir = build / "cases" / case / "runs" / run["variant"].replace("@", "_") / side
                tasks.append((case, run, side, exe, run_dir))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for case, run, side, exe, run_dir in tasks:
            if exe is None:
                continue
            plusargs = side_plusargs(run, run_dir)
            futures[pool.submit(simulate, exe, trees[side], plusargs, run_dir, run["timeout"])] = (run["variant"], side)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # comparison, run by run
    planted = False
    for case, written in plans.items():
        seconds = {side: 0.0 for side in SIDES}
        case_failed = False
        for run in written["release"]["runs"]:
            variant = run["variant"]
            folder = build / "cases" / case / "runs" / variant.replace("@", "_")
            failures, lines = [], []
            for side in SIDES:
                result = results.get((variant, side))
                if result is None:
                    failures.append(f"{side}: not simulated, its testbench did not build")
                    continue
                seconds[side] += result["seconds"]
                lines.append(f"{side}: simulated in {result['seconds']:.1f} s, {result['asserts']} assertion messages")
                if result["code"] != 0:
                    failures.append(f"{side}: simulation exited with {result['code']}: {result['last']}")
            assert_counts = [results[(variant, side)]["asserts"] for side in SIDES if (variant, side) in results]
            if len(set(assert_counts)) > 1:
                failures.append(f"assertion messages differ: {assert_counts[0]} against {assert_counts[1]}")
            if args.plant and not planted:
                lines.append(plant(folder / "current", args.plant))
                planted = True
            found, compared = compare_run(folder / "release", folder / "current", written["release"]["version"])
            failures += found
            lines += compared
            print(f"{'FAIL' if failures else 'PASS'} {variant}")
            for text in lines:
                print(f"    {text}")
            for text in failures:
                print(f"    FAIL {text}")
            case_failed = case_failed or bool(failures)
        print(f"{case}: {len(written['release']['runs'])} runs, simulation time release {seconds['release']:.0f} s, "
              f"current {seconds['current']:.0f} s")
        if case_failed:
            failed.append(case)

    passed = len(args.case) - len(set(failed))
    print(f"rtl-compare: {passed} cases identical, {len(set(failed))} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
