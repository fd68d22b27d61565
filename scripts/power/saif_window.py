#!/usr/bin/env python3
"""Activity of one instance over a window of a run, from a SAIF up to its end and one up to its start."""

import argparse
import re
import sys

# Verilator counts every bit that is high when recording starts as one toggle, so a recording
# that starts in mid-run is wrong. Both files start at time zero instead, and we subtract them.
NET = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)$")


def window(line, lead_line, number):
    duration = DURATION.match(line)
    if duration:
        start = int(DURATION.match(lead_line).group(1))
        return f"(DURATION {int(duration.group(1)) - start})"
    net = NET.match(line)
    if not net:
        if line != lead_line:
            sys.exit(f"line {number}: the two recordings differ in structure")
        return line
    lead_net = NET.match(lead_line)
    if not lead_net or lead_net.group(1) != net.group(1):
        sys.exit(f"line {number}: the two recordings differ in structure")
    counts = [int(a) - int(b) for a, b in zip(net.groups()[1:], lead_net.groups()[1:])]
    if min(counts) < 0:
        sys.exit(f"line {number}: the window has negative activity")
    return "{} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))".format(net.group(1), *counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("whole", help="SAIF from time zero to the end of the window")
    parser.add_argument("lead", help="SAIF from time zero to the start of the window")
    parser.add_argument("output")
    parser.add_argument("--scope", default="sapote_nfe_tb/dut", help="instance to keep, with the path to it")
    args = parser.parse_args()
    scope = args.scope.split("/")

    # The open blocks, each with its instance path and whether it is written
    blocks = []
    nets = 0
    with open(args.whole) as whole, open(args.lead) as lead, open(args.output, "w") as output:
        for number, (line, lead_line) in enumerate(zip(whole, lead), 1):
            line = window(line.rstrip("\n"), lead_line.rstrip("\n"), number)
            path = blocks[-1][0] if blocks else []
            instance = INSTANCE.match(line)
            if instance:
                path = path + [instance.group(1)]
                kept = path == scope[:len(path)] or path[:len(scope)] == scope
                blocks.append((path, kept))
            elif line.strip() == "(NET":
                blocks.append((path, path[:len(scope)] == scope))
                kept = blocks[-1][1]
            elif line.strip() == ")" and blocks:
                kept = blocks.pop()[1]
            elif blocks:
                kept = blocks[-1][1]
                nets += kept
            else:
                kept = True
            if kept:
                output.write(line + "\n")
    print(f"{nets} nets of {args.scope} in the window")


if __name__ == "__main__":
    main()
