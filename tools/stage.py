#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update(command.encode())
    for path in sorted(set(paths)):
        h.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        with open(path, "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: usage: stage.py NAME [--inputs F...] [--outputs F...] -- COMMAND...")
    split = argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamp-dir", default=os.path.join(os.environ.get("BUILD", "build"), "stamps"))
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command")
    text = " ".join(command)
    key = digest(args.inputs, text)
    stamp = os.path.join(args.stamp_dir, args.name + ".sha256")

    outputs_present = all(os.path.exists(p) for p in args.outputs)
    if outputs_present and os.path.isfile(stamp):
        with open(stamp) as f:
            if f.read().strip() == key:
                print(f"stage {args.name}: inputs unchanged, kept")
                return 0

    os.makedirs(args.stamp_dir, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        print(f"stage {args.name}: outputs missing after run: {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
