#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

GROUPS = ["registers", "clock_gates", "srams"]
CORNERS = ["SS", "FF"]


def percentile(values, share):
    position = share * (len(values) - 1)
    lower = int(position)
    upper = min(lower + 1, len(values) - 1)
    return values[lower] + (values[upper] - values[lower]) * (position - lower)


def run_corner(odb, corner, spef, out, timeout):
    sinks = out / f"sinks_{corner}.txt"
    if sinks.exists():
        sinks.unlink()
    environment = dict(os.environ, SKEW_DB=str(odb), SKEW_CORNER=corner, SKEW_SPEF=spef or "", SKEW_OUT=str(sinks))
    log = out / f"skew_{corner}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", "flow/checks/clock_skew.tcl"],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    text = log.read_text()
    if result.returncode != 0 or f"SKEW_DONE {corner}" not in text or not sinks.is_file():
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise RuntimeError(f"openroad stopped at {corner} with code {result.returncode}: {tail}")
    return sinks


def read_sinks(path):
    arrivals = {}
    faults = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "NOPIN":
            faults.append(f"no timing pin {fields[2]}")
            continue
        if len(fields) != 6 or fields[0] != "SINK":
            faults.append(f"unread line '{line.strip()}'")
            continue
        _, group, clocks, pin, early, late = fields
        try:
            arrival = (float(early) + float(late)) / 2
        except ValueError:
            faults.append(f"{pin} has no clock arrival ({early}, {late})")
            continue
        if clocks == "-" or "+" in clocks:
            faults.append(f"{pin} is reached by '{clocks}'")
            continue
        arrivals.setdefault((clocks, group), []).append(arrival)
    return arrivals, faults


def parse_limits(texts):
    limits = {}
    for text in texts:
        key, _, value = text.partition("=")
        clock, _, group = key.rpartition(":")
        if group not in GROUPS or not value:
            raise SystemExit(f"FAIL skew: limit '{text}' is not [CLOCK:]GROUP=PS with GROUP one of {', '.join(GROUPS)}")
        limits[(clock or "*", group)] = float(value)
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of one corner; without it, placement estimates")
    parser.add_argument("--spread", action="append", default=[], metavar="[CLOCK:]GROUP=PS",
                        help="largest max minus min arrival; the group must exist")
    parser.add_argument("--require", action="append", default=[], metavar="[CLOCK:]GROUP",
                        help="a group that must exist, without a limit on its spread")
    parser.add_argument("--clocks", default="clk,axi_clk")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--out", default="build/anole_cxb/checks/skew")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    limits = parse_limits(args.spread)
    required = {key for key in parse_limits(f"{text}=inf" for text in args.require)}
    spefs = dict(text.split("=", 1) for text in args.spef)
    clocks = args.clocks.split(",")
    corners = args.corners.split(",")

    failures = []
    print(f"{'clock':<8} {'corner':<6} {'group':<12} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'spread':>7} {'p5-p95':>7}")
    for corner in corners:
        started = time.time()
        try:
            sinks = run_corner(args.odb, corner, spefs.get(corner), out, args.timeout)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            failures.append(str(error))
            continue
        arrivals, faults = read_sinks(sinks)
        failures += [f"{corner}: {fault}" for fault in faults[:10]]
        if len(faults) > 10:
            failures.append(f"{corner}: {len(faults) - 10} more pins like these")

        for clock in clocks:
            for group in GROUPS:
                limit = limits.get((clock, group), limits.get(("*", group)))
                values = sorted(arrivals.get((clock, group), []))
                if not values:
                    if limit is not None or {(clock, group), ("*", group)} & required:
                        failures.append(f"{clock} {corner} {group}: no pins")
                    continue
                spread = values[-1] - values[0]
                middle = percentile(values, 0.95) - percentile(values, 0.05)
                print(f"{clock:<8} {corner:<6} {group:<12} {len(values):>6} {values[0]:>7.1f} "
                      f"{sum(values) / len(values):>7.1f} {values[-1]:>7.1f} {spread:>7.1f} {middle:>7.1f}")
                if limit is not None and spread > limit:
                    failures.append(f"{clock} {corner} {group}: spread {spread:.1f} ps over {limit:.0f} ps")
        unknown = sorted({clock for clock, _ in arrivals} - set(clocks))
        if unknown:
            failures.append(f"{corner}: sinks of clocks not asked for: {', '.join(unknown)}")
        print(f"skew: {corner} in {time.time() - started:.0f} s, "
              f"{'SPEF ' + spefs[corner] if corner in spefs else 'placement estimates'}")

    for failure in failures:
        print(f"FAIL skew: {failure}")
    if failures:
        return 1
    shown = ", ".join(f"{clock}:{group} {limit:.0f} ps" for (clock, group), limit in sorted(limits.items()))
    print(f"PASS skew: every spread within its limit ({shown})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
