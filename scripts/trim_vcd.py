#!/usr/bin/env python3
"""Trim a VCD to the variables of chosen scopes."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--scope", action="append", required=True,
                        help="dotted scope whose own variables are kept, such as port_trace.bench.dut")
    args = parser.parse_args()

    # Keep the header's lines of the chosen scopes, and the codes of their variables
    stack = []
    keep = set()
    header = []
    skipping = False
    with open(args.vcd) as source:
        for line in source:
            words = line.split()
            if not words:
                continue

            # Drop the date, so that the same run writes the same file
            if words[0] == "$date":
                skipping = True
            if skipping:
                skipping = words[-1] != "$end"
                continue

            if words[0] == "$scope":
                stack.append(words[2])
                header.append(line)
            elif words[0] == "$upscope":
                stack.pop()
                header.append(line)
            elif words[0] == "$var":
                if ".".join(stack) in args.scope:
                    keep.add(words[3])
                    header.append(line)
            elif words[0] == "$enddefinitions":
                header.append(line)
                break
            elif not stack:
                header.append(line)
        if not keep:
            sys.exit(f"trim_vcd: no variable in {args.scope}")
        print(f"trim_vcd: {len(keep)} variables kept of {len(args.scope)} scopes", flush=True)

        # Copy the value changes of kept variables, and every time stamp
        with open(args.output, "w") as output:
            output.writelines(header)
            for line in source:
                first = line[0]
                if first in "#$":
                    output.write(line)
                elif first in "01xzXZ":
                    if line[1:].strip() in keep:
                        output.write(line)
                elif first in "bBrR":
                    if line.split()[1] in keep:
                        output.write(line)
    print(f"trim_vcd: wrote {args.output}")


if __name__ == "__main__":
    main()
