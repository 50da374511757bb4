#!/usr/bin/env python3
"""First path of an OpenSTA report_checks report, for the run records.

Usage: timing_excerpt.py REPORT OUT --note TEXT

Writes a header line '# TEXT' and the first path of REPORT, from its first
'Startpoint:' line to its first 'slack' line. Fails if either is missing.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--note", required=True)
    args = parser.parse_args()
    lines = open(args.report).read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if start is None:
        sys.exit(f"timing_excerpt: no path in {args.report}")
    end = next((i for i in range(start, len(lines)) if lines[i].rstrip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
    if end is None:
        sys.exit(f"timing_excerpt: the first path of {args.report} has no slack line")
    with open(args.out, "w") as out:
        out.write(f"# {args.note}\n")
        out.write("\n".join(lines[start:end + 1]) + "\n")
    print(f"timing_excerpt: {args.out}: {end - start + 1} lines, {lines[end].strip()}")


if __name__ == "__main__":
    main()
