#!/usr/bin/env python3
"""SLVT share of the standard-cell instances in a netlist, against the specification's 28%."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.28
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    counts = {}
    for match in INSTANCE.finditer(Path(args.netlist).read_text()):
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    total = sum(counts.values())
    if not total:
        print(f"FAIL slvt_share: no ASAP7 cell found in {args.netlist}")
        return 1
    share = counts.get("SL", 0) / total
    detail = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {share:.1%} of {total} cells ({detail}), limit {args.limit:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
