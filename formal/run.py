#!/usr/bin/env python3
"""Run every SymbiYosys proof in formal/: python3 formal/run.py [--replace RTL=COPY ...]."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
FORMAL = ROOT / "formal"
WORK = ROOT / "build" / "formal"
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yices-smt2")
TIME_LIMIT = 300


def sections(text):
    """Lines of each [section] of an .sby file."""
    found, name = {}, None
    for line in text.splitlines():
        header = re.fullmatch(r"\s*\[(\w+)\]\s*", line)
        if header:
            name = header.group(1)
            found.setdefault(name, [])
        elif name is not None:
            found[name].append(line)
    return found


def tasks_of(text):
    names = []
    for line in sections(text).get("tasks", []):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line.split()[0].rstrip(":"))
    return names


def staged_copy(sby, replace, work):
    """Write the .sby into the work folder with every source given an absolute path."""
    text = sby.read_text()
    lines, in_files, missing = [], False, []
    for line in text.splitlines():
        header = re.fullmatch(r"\s*\[(\w+)\]\s*", line)
        if header:
            in_files = header.group(1) == "files"
            lines.append(line)
            continue
        entry = line.split("#", 1)[0].split()
        if not in_files or not entry:
            lines.append(line)
            continue
        target, source = (entry[0], entry[1]) if len(entry) == 2 else (pathlib.Path(entry[0]).name, entry[0])
        path = (sby.parent / source).resolve()
        relative = path.relative_to(ROOT).as_posix() if path.is_relative_to(ROOT) else str(path)
        if relative in replace:
            path = replace.pop(relative)
        if not path.is_file():
            missing.append(str(path))
        lines.append(f"{target} {path}")
    copy = work / sby.name
    copy.write_text("\n".join(lines) + "\n")
    return copy, missing


def run_proof(sby, replace):
    """Run one .sby file and return [(task, passed, detail)]."""
    name = sby.stem
    tasks = tasks_of(sby.read_text()) or [None]
    labels = [f"{name}:{task}" if task else name for task in tasks]

    work = WORK / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    copy, missing = staged_copy(sby, replace, work)
    if missing:
        return [(label, False, "missing " + ", ".join(missing)) for label in labels]

    started = time.time()
    try:
        result = subprocess.run(["sby", "-f", copy.name], cwd=work, capture_output=True, text=True,
                                timeout=TIME_LIMIT)
        (work / "sby.log").write_text(result.stdout + result.stderr)
    except subprocess.TimeoutExpired as expired:
        (work / "sby.log").write_text(str(expired.stdout or ""))
        return [(label, False, f"timed out after {TIME_LIMIT} s") for label in labels]
    seconds = time.time() - started

    outcome = []
    for task, label in zip(tasks, labels):
        folder = work / (f"{name}_{task}" if task else name)
        status = folder / "status"
        if not status.is_file():
            outcome.append((label, False, f"no status in {folder.relative_to(ROOT)} (see sby.log)"))
            continue
        verdict = status.read_text().split()
        passed = bool(verdict) and verdict[0] == "PASS"
        word = verdict[0] if verdict else "empty status"
        outcome.append((label, passed, f"{word} in {seconds:.0f} s, {folder.relative_to(ROOT)}"))
    return outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="prove with COPY in place of the repository file RTL")
    args = parser.parse_args()

    replace = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        if not copy or not pathlib.Path(copy).is_file():
            print(f"FAIL --replace {item}: no such file")
            print("0 passed, 1 failed")
            return 1
        replace[pathlib.PurePosixPath(original).as_posix()] = pathlib.Path(copy).resolve()

    results = []
    absent = [tool for tool in TOOLS if shutil.which(tool) is None]
    proofs = sorted(FORMAL.glob("*.sby"))
    if absent:
        results.append(("tools", False, "missing " + ", ".join(absent)))
    elif not proofs:
        results.append(("proofs", False, "no .sby file in formal/"))
    else:
        for sby in proofs:
            results += run_proof(sby, replace)
        for original in replace:
            results.append((f"--replace {original}", False, "named by no proof"))

    for label, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
