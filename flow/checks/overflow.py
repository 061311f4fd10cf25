#!/usr/bin/env python3
"""Global route overflow by layer, read from the router's final congestion report in its log."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"FAIL overflow: cannot read {args.log}: {error}")
        return 1

    starts = [index for index, line in enumerate(lines) if "GRT-0096" in line]
    if not starts:
        print("FAIL overflow: no final congestion report (GRT-0096) in the log")
        return 1

    row = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
    layers = {}
    total = None
    for line in lines[starts[-1] + 1:]:
        if line.startswith("Layer") or set(line.strip()) <= {"-"}:
            if total is not None:
                break
            continue
        match = row.match(line)
        if not match:
            print(f"FAIL overflow: unparsed line in the congestion report: {line!r}")
            return 1
        name, usage, overflow = match.group(1), float(match.group(4)), int(match.group(7))
        if name == "Total":
            total = (usage, overflow)
            break
        layers[name] = (usage, overflow)
    if total is None or not layers:
        print("FAIL overflow: the congestion report has no Total line")
        return 1

    for name, (usage, overflow) in layers.items():
        print(f"overflow: {name:<4} usage {usage:6.2f}%  overflow {overflow}")
    # A layer's overflow counts even where the total line disagrees with it.
    overflow = max(total[1], sum(overflow for _, overflow in layers.values()))
    status = "PASS" if overflow == 0 else "FAIL"
    print(f"{status} overflow: total usage {total[0]:.2f}%, overflow {overflow}")
    return 0 if overflow == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
