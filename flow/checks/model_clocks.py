#!/usr/bin/env python3
"""Hold the block's timing model to its clocks: AXI4-Lite pins on axi_clk, the other ports on clk."""

import argparse
import re
import sys
from pathlib import Path

# The axi_clk registers have a scan chain and a reset of their own.
AXI_PORTS = re.compile(r"^(s_axi_.*|axi_rst_n)$")
EITHER_CLOCK = re.compile(r"^scan_(in|out)\[\d+\]$")
CLOCKS = {"clk", "axi_clk"}


def pin_clocks(text):
    """{pin: set of related pins} for every pin of the model's cell."""
    pins = {}
    current = None
    for line in text.splitlines():
        opener = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if opener:
            current = opener.group(1)
            pins[current] = set()
            continue
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', line)
        if related and current:
            pins[current].add(related.group(1))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    args = parser.parse_args()

    pins = pin_clocks(Path(args.lib).read_text())
    faults = []
    counts = {"clk": 0, "axi_clk": 0, "none": 0}
    for name, related in sorted(pins.items()):
        if name in CLOCKS:
            continue
        clocks = related & CLOCKS
        if not clocks:
            counts["none"] += 1
            continue
        if len(clocks) > 1:
            faults.append(f"{name} has arcs on both clocks")
            continue
        clock = clocks.pop()
        counts[clock] += 1
        if EITHER_CLOCK.match(name):
            continue
        expected = "axi_clk" if AXI_PORTS.match(name) else "clk"
        if clock != expected:
            faults.append(f"{name} has arcs on {clock}, expected {expected}")
    if not counts["clk"] or not counts["axi_clk"]:
        faults.append(f"arcs on clk {counts['clk']} pins, on axi_clk {counts['axi_clk']} pins")

    for fault in faults:
        print(f"FAIL model_clocks: {fault}")
    if faults:
        return 1
    print(f"PASS model_clocks: {Path(args.lib).name}: {counts['clk']} pins on clk, {counts['axi_clk']} on axi_clk, "
          f"{counts['none']} without arcs (unused inputs, constant outputs, test pins, supplies)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
