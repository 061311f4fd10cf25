#!/usr/bin/env python3
"""Hold the cut technology LEF to the kit's: routing layers M1 to M7, nothing else changed."""

import argparse
import importlib.machinery
import importlib.util
import re
import sys
from pathlib import Path

EXPECTED_ROUTING = [f"M{number}" for number in range(1, 8)]


def load_setup():
    path = Path(__file__).resolve().parent.parent / "setup"
    loader = importlib.machinery.SourceFileLoader("flow_setup", str(path))
    spec = importlib.util.spec_from_loader("flow_setup", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def routing_layers(blocks):
    names = []
    for kind, name, lines in blocks:
        if kind == "LAYER" and any(re.match(r"^\s*TYPE\s+ROUTING\s*;", line) for line in lines):
            names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_lef")
    parser.add_argument("cut_lef")
    args = parser.parse_args()

    setup = load_setup()
    removed = set(setup.REMOVED_LAYERS)
    kit = setup.lef_blocks(Path(args.kit_lef).read_text())
    cut = setup.lef_blocks(Path(args.cut_lef).read_text())
    faults = []

    # ROUTING LAYERS
    found = routing_layers(cut)
    if found != EXPECTED_ROUTING:
        faults.append(f"routing layers are {' '.join(found)}, expected {' '.join(EXPECTED_ROUTING)}")

    # NOTHING ABOVE M7
    for kind, name, lines in cut:
        if kind == "LAYER" and name in removed:
            faults.append(f"layer {name} is still defined")
        if kind in ("VIA", "VIARULE") and setup.block_layers(lines) & removed:
            faults.append(f"{kind} {name} still uses {' '.join(sorted(setup.block_layers(lines) & removed))}")

    # EVERYTHING ELSE UNCHANGED
    expected = [
        block for block in kit
        if not (block[0] == "LAYER" and block[1] in removed)
        and not (block[0] in ("VIA", "VIARULE") and setup.block_layers(block[2]) & removed)
    ]
    expected_statements = [(kind, name, "".join(lines)) for kind, name, lines in expected if kind != "text"]
    cut_statements = [(kind, name, "".join(lines)) for kind, name, lines in cut if kind != "text"]
    expected_text = [line for kind, _, lines in expected if kind == "text" for line in lines if line.strip()]
    cut_text = [line for kind, _, lines in cut if kind == "text" for line in lines if line.strip()]
    if len(expected_statements) != len(cut_statements):
        faults.append(f"{len(cut_statements)} statements, expected {len(expected_statements)}")
    for (kind, name, text), (cut_kind, cut_name, cut_body) in zip(expected_statements, cut_statements):
        if (kind, name) != (cut_kind, cut_name):
            faults.append(f"{cut_kind} {cut_name} stands where {kind} {name} should")
        elif text != cut_body:
            faults.append(f"{kind} {name} differs from the kit")
    if expected_text != cut_text:
        faults.append("lines outside the statements differ from the kit")

    for fault in faults:
        print(f"FAIL stack_cut: {fault}")
    if faults:
        return 1
    print(f"PASS stack_cut: routing layers {' '.join(found)}, {len(cut_statements)} statements equal to the kit's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
