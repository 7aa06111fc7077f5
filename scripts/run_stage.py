#!/usr/bin/env python3
# Flow stage runner
"""Run one stage of the physical flow unless the content of its inputs is unchanged.

The stamp holds a SHA-256 digest of every input file's content and of the settings. A checkout
that is laid anew gives every file a new date, so dates are never compared."""

import argparse
import hashlib
import os
import resource
import subprocess
import sys
import time


def digest(inputs, settings):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        if not os.path.isfile(name):
            sys.exit(f"run_stage.py: input {name} is missing")
        total.update(name.encode() + b"\0")
        with open(name, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    for setting in sorted(settings):
        total.update(b"setting\0" + setting.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level/stage, for messages")
    parser.add_argument("--stamp", required=True, help="file that keeps the inputs' digest")
    parser.add_argument("--log", required=True, help="log of the stage's run")
    parser.add_argument("--input", action="append", default=[], help="file the stage reads")
    parser.add_argument("--output", action="append", default=[], help="file the stage writes")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage depends on")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- command to run")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("run_stage.py: no command given")

    # Skip the stage if nothing it reads has changed
    current = digest(arguments.input, arguments.setting)
    outputs_present = all(os.path.isfile(name) for name in arguments.output)
    if outputs_present and os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as stream:
            if stream.read().strip() == current:
                print(f"{arguments.name}: up to date")
                return

    # Run it, with its output in the log
    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
    print(f"{arguments.name}: running, log in {arguments.log}")
    start = time.time()
    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    with open(arguments.log) as log:
        tail = log.readlines()[-25:]
    if result.returncode != 0:
        sys.stdout.write("".join(tail))
        sys.exit(f"{arguments.name}: failed after {elapsed:.0f} s, see {arguments.log}")
    missing = [name for name in arguments.output if not os.path.isfile(name)]
    if missing:
        sys.exit(f"{arguments.name}: finished without writing {' '.join(missing)}")

    # Record the run and its digest
    with open(os.path.splitext(arguments.stamp)[0] + ".run", "w") as record:
        record.write(f"wall_s {elapsed:.1f}\npeak_mb {peak_mb:.0f}\n")
    with open(arguments.stamp, "w") as stream:
        stream.write(current + "\n")
    print(f"{arguments.name}: done in {elapsed:.0f} s, peak {peak_mb:.0f} MB")


if __name__ == "__main__":
    main()
