#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

usage: run_stage.py NAME OUTPUT INPUT... -- COMMAND...

The hash of every input file (directories are walked) and of the command
line is kept in build/stamps/NAME.sha256. The stage runs when the output is
missing or the hash differs, and the new hash is written only after the
command succeeds.
"""
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for path in paths:
        if os.path.isdir(path):
            files = sorted(os.path.join(root, name) for root, _, names in os.walk(path) for name in names)
        elif os.path.exists(path):
            files = [path]
        else:
            sys.exit(f"run_stage: input missing: {path}")
        for name in files:
            h.update(name.encode())
            with open(name, "rb") as handle:
                h.update(handle.read())
    return h.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("run_stage: usage: run_stage.py NAME OUTPUT INPUT... -- COMMAND...")
    split = sys.argv.index("--")
    head = sys.argv[1:split]
    command = sys.argv[split + 1:]
    if len(head) < 2 or not command:
        sys.exit("run_stage: usage: run_stage.py NAME OUTPUT INPUT... -- COMMAND...")
    name, output, inputs = head[0], head[1], head[2:]
    stamp = os.path.join("build", "stamps", name + ".sha256")
    value = digest(inputs, command)
    if os.path.exists(output) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == value:
                print(f"{name}: up to date")
                return
    print(f"{name}: running {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"{name}: failed with exit code {result.returncode}")
    if not os.path.exists(output):
        sys.exit(f"{name}: command succeeded but {output} is missing")
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value + "\n")


if __name__ == "__main__":
    main()
