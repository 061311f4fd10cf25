#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: no control output of anole_cxb may be X or Z after reset."""
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=OTHER, simulate OTHER in place of the RTL file")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--cells", action="append", default=[], help="cell models for a netlist")
    parser.add_argument("--out", default="build/reset_x")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    replacements = dict(item.split("=", 1) for item in args.replace)
    if args.netlist:
        sources = [args.netlist] + args.cells
    else:
        sources = [replacements.pop(name, name) for name in design["files"]]
    if replacements:
        sys.exit(f"reset_x_check: no such RTL file {sorted(replacements)}")
    sources += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.sv"))
    sources.append("tb/anole_cxb_reset_x_tb.sv")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    image = out / "reset_x.vvp"
    compile_cmd = ["iverilog", "-g2012", "-o", str(image), "-s", "anole_cxb_reset_x_tb"] + sources
    result = subprocess.run(compile_cmd, cwd=ROOT, capture_output=True, text=True, timeout=600)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("reset_x_check: FAIL, Icarus could not compile the design")

    result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (out / "run.log").write_text(log)
    lines = [line for line in log.splitlines() if line.startswith("XCHECK")]
    for line in lines[:12]:
        print(line)
    verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    if result.returncode != 0 or len(verdicts) != 1:
        sys.exit("reset_x_check: FAIL, the simulation gave no verdict")
    passed = verdicts[0] == "XCHECK PASS"

    if args.expect_fail:
        if passed:
            sys.exit("reset_x_check: FAIL, the bad input was not caught")
        print("reset_x_check: the bad input was caught, as expected")
        return
    if not passed:
        sys.exit("reset_x_check: FAIL, a control output is unknown after reset")
    print("reset_x_check: PASS")


if __name__ == "__main__":
    main()
