#!/usr/bin/env python3
"""Fail a synthesis whose Yosys log shows a failed or aborted tool call: python3 tools/synth_log_check.py LOG."""

import argparse
import pathlib
import re
import sys

# Yosys goes on after ABC fails and maps with whatever ABC wrote before it stopped,
# so a run with any of these lines has a netlist that no script asked for.
FAILURES = [
    ("ABC call failed", re.compile(r"^Warning: ABC: execution of command .* failed")),
    ("ABC assertion", re.compile(r"^ABC: .*Assertion .* failed")),
    ("ABC aborted", re.compile(r"^ABC: .*\b(Aborted|Segmentation fault|core dumped)\b")),
    ("ABC error", re.compile(r"^ABC: .*\b[Ee]rror\b")),
    ("Yosys error", re.compile(r"^ERROR:")),
]
END = re.compile(r"^End of script\. Logfile hash: ")


def check(text):
    """Problems found in a log, as text lines; an empty list passes."""
    problems = []
    lines = text.splitlines()
    for number, line in enumerate(lines, 1):
        for name, pattern in FAILURES:
            if pattern.search(line):
                problems.append(f"line {number}: {name}: {line.strip()}")
                break
    if not any(END.search(line) for line in lines):
        problems.append("no 'End of script' line, so the run did not finish")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=pathlib.Path)
    args = parser.parse_args()
    if not args.log.is_file():
        print(f"synth_log_check: {args.log} is missing")
        return 1
    problems = check(args.log.read_text(errors="replace"))
    for problem in problems:
        print(f"synth_log_check: {problem}")
    if problems:
        print(f"synth_log_check: {args.log}: {len(problems)} problems")
        return 1
    print(f"synth_log_check: {args.log}: no failed tool call")
    return 0


if __name__ == "__main__":
    sys.exit(main())
