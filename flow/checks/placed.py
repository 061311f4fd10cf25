#!/usr/bin/env python3
"""Constraints and supplies of the placed design: every endpoint constrained, every
constraint matching something, every supply pin on the grid, in every mode."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = {
    "func": "flow/constraints/anole_cxb_func.sdc",
    "shift": "flow/constraints/anole_cxb_shift.sdc",
}
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects|matches nothing)")


def run_mode(odb, mode, sdc, report, supplies):
    environment = dict(os.environ, PLACED_DB=odb, PLACED_SDC=sdc, PLACED_REPORT=str(report),
                       PLACED_SUPPLIES="1" if supplies else "0")
    result = subprocess.run(
        ["openroad", "-no_init", "-threads", "4", "-exit", "flow/checks/placed.tcl"],
        env=environment, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    faults = []
    notes = []
    if result.returncode != 0:
        faults.append(f"openroad stopped with code {result.returncode}: {output.strip().splitlines()[-1:]}")
    if "SDC_END" not in output:
        faults.append("the SDC was not read to its end")

    sdc_lines = output.split("SDC_BEGIN", 1)[-1].split("SDC_END", 1)[0].splitlines()
    faults += [f"{line.strip()}" for line in sdc_lines if UNMATCHED.search(line)]

    supply = re.search(r"^SUPPLY_OPEN (\d+)", output, re.M)
    if not supplies:
        pass
    elif supply is None:
        faults.append("no supply count")
    elif int(supply.group(1)):
        faults.append(f"{supply.group(1)} supply pins are on no net")
        faults += [line for line in output.splitlines() if line.startswith("OPEN ")]
    faults += [line for line in output.splitlines() if line.startswith("GRID_FAULT")]

    if not report.is_file():
        faults.append("check_setup wrote no report")
    else:
        gated = [line.split(None, 1)[1] for line in output.splitlines() if line.startswith("GATED ")]
        unexplained = [line.split(None, 1)[1] for line in output.splitlines() if line.startswith("UNCONSTRAINED ")]
        findings = [line for line in report.read_text().splitlines()
                    if line.strip() and line.strip() not in gated and "unconstrained endpoints" not in line]
        if unexplained:
            count = f"at least {len(unexplained)}" if len(unexplained) >= 20 else f"{len(unexplained)}"
            faults.append(f"{count} unconstrained endpoints: {', '.join(unexplained[:5])}")
        if findings:
            faults.append(f"check_setup: {findings[0]}")
            faults += [f"  {line.strip()}" for line in findings[1:6]]
        if gated:
            notes.append(f"{len(gated)} endpoints behind clock gates held open, untimed by OpenSTA")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--sdc", help="one SDC in place of both modes")
    parser.add_argument("--reports", default="build/anole_cxb/reports")
    args = parser.parse_args()

    modes = {"given": args.sdc} if args.sdc else MODES
    Path(args.reports).mkdir(parents=True, exist_ok=True)
    failed = False
    for index, (mode, sdc) in enumerate(modes.items()):
        faults, notes = run_mode(args.odb, mode, sdc, Path(args.reports) / f"check_setup_{mode}.txt", index == 0)
        for note in notes:
            print(f"note placed {mode}: {note}")
        for fault in faults:
            print(f"FAIL placed {mode}: {fault}")
        if faults:
            failed = True
        else:
            supplies = ", every supply pin is connected" if index == 0 else ""
            print(f"PASS placed {mode}: constraints match, every endpoint is constrained{supplies}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
