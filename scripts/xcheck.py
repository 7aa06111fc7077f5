#!/usr/bin/env python3
# Four-state reset check verdict

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="simulator log of tests/xcheck_tb.sv")
    parser.add_argument("--status", type=int, required=True, help="simulator exit status")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems = []
    counts = {}
    if not os.path.isfile(args.log):
        problems.append(f"missing log {args.log}")
    else:
        # Read the counts of each clock domain
        with open(args.log) as handle:
            for line in handle:
                match = re.match(r"xcheck: (core|ring) checked=(\d+) unknown=(\d+)\s*$", line)
                if match:
                    counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                elif line.startswith("xcheck: ") and "cycle" in line:
                    print(line.rstrip())
        for domain in ("core", "ring"):
            if domain not in counts:
                problems.append(f"no '{domain} checked' line in {args.log}")
            elif counts[domain][0] == 0:
                problems.append(f"no {domain} cycle was checked")
            elif counts[domain][1]:
                problems.append(f"{counts[domain][1]} of {counts[domain][0]} {domain} cycles had an unknown control output")
    if args.status != 0:
        problems.append(f"simulation ended with status {args.status}")

    # Report
    lines = [f"{domain}: {checked} cycles checked, {unknown} with an unknown control output"
             for domain, (checked, unknown) in sorted(counts.items())]
    lines += [f"problem: {problem}" for problem in problems]
    lines.append(f"xcheck: {'FAIL' if problems else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"xcheck: {line}" if not line.startswith("xcheck:") else line)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
