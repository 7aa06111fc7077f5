#!/usr/bin/env python3
"""Let two syntheses' stages guide one equivalence search.

Each synthesis writes a hints.lec that names its middle netlists (cells, adders, mapped) and a
guide line that chains them into a ladder. Two such files in one job name the same middles
twice, and the checker then refuses both ladders. This keeps both sets of middles as hints
under distinct names, by prefixing the second file's, and drops both guide lines, so that the
search uses every middle netlist and follows no ladder. It fails on a file that holds anything
else, or no middle at all.
"""
import sys


def rewrite(path, prefix):
    kept = []
    middles = 0
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or line.startswith("#"):
                kept.append(line)
            elif fields[0] == "middle" and len(fields) == 4:
                fields[1] = prefix + fields[1]
                kept.append(" ".join(fields) + "\n")
                middles += 1
            elif fields[0] == "guide":
                continue
            else:
                sys.exit(f"merge_hints.py: {path}: unknown line: {line.rstrip()}")
    if middles == 0:
        sys.exit(f"merge_hints.py: {path}: no middle netlist")
    note = f"middles renamed with the prefix {prefix}, " if prefix else ""
    kept.insert(1 if kept and kept[0].startswith("#") else 0,
                f"# {note}guide dropped by tools/merge_hints.py\n")
    with open(path, "w") as stream:
        stream.writelines(kept)
    print(f"merge_hints.py: {path}: {middles} middle netlists{' as ' + prefix + '*' if prefix else ''}, no guide")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: merge_hints.py FIRST_HINTS SECOND_HINTS SECOND_PREFIX")
    first, second, prefix = sys.argv[1:]
    if not prefix:
        sys.exit("merge_hints.py: the second file's prefix is empty")
    rewrite(first, "")
    rewrite(second, prefix)


if __name__ == "__main__":
    main()
