#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")


def duration(lines, path):
    for line in lines:
        match = DURATION.match(line)
        if match:
            return int(match.group(1))
    sys.exit(f"saif_window: no DURATION in {path}")


def main():
    parser = argparse.ArgumentParser(description="Activity between two SAIF dumps of one run, both started at time zero.")
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Both dumps come from the same binary, so their lines match one for one.
    start = open(arguments.start).read().splitlines()
    end = open(arguments.end).read().splitlines()
    if len(start) != len(end):
        sys.exit("saif_window: the two dumps differ in length")
    window = duration(end, arguments.end) - duration(start, arguments.start)
    if window <= 0:
        sys.exit(f"saif_window: {arguments.end} does not end after {arguments.start}")

    # Verilator writes each package as a top instance of its own, which OpenSTA does not read, so only
    # the first top instance (the simulation top) is kept.
    nets = 0
    output = []
    depth = 0
    tops = 0
    for earlier, later in zip(start, end):
        opening = depth
        depth += later.count("(") - later.count(")")
        if opening == 1 and later.lstrip().startswith("(INSTANCE "):
            tops += 1
        if tops > 1 and (opening > 1 or (opening == 1 and later.strip() != ")")):
            continue
        later_match = NET.match(later)
        if DURATION.match(later):
            output.append(f"(DURATION {window})")
            continue
        if not later_match:
            if later != earlier:
                sys.exit(f"saif_window: the dumps differ at '{later.strip()}'")
            output.append(later)
            continue
        earlier_match = NET.match(earlier)
        if not earlier_match or earlier_match.group(2) != later_match.group(2):
            sys.exit(f"saif_window: no match for {later_match.group(2)} in {arguments.start}")
        values = [int(b) - int(a) for a, b in zip(earlier_match.groups()[2:], later_match.groups()[2:])]
        if min(values) < 0 or sum(values[:4]) != window:
            sys.exit(f"saif_window: {later_match.group(2)} does not add up over the window")
        indent, name = later_match.group(1), later_match.group(2)
        output.append(f"{indent}({name} (T0 {values[0]}) (T1 {values[1]}) (TZ {values[2]}) (TX {values[3]}) "
                      f"(TB {values[4]}) (TC {values[5]}))")
        nets += 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"saif_window: {nets} nets over {window} time units into {arguments.output}")


if __name__ == "__main__":
    main()
