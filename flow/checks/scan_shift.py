#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OWN_MODELS = ROOT / "flow/checks/scan_cells.v"
TESTBENCH = ROOT / "flow/checks/scan_shift_tb.sv"
MACRO_MODELS = ROOT / "tb/models"
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|\d+'[bh][0-9a-fA-FxXzZ]+)\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
SINGLE_NET = re.compile(r"^(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)$")


def fail(message):
    print(f"FAIL scan: {message}")
    return 1


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}: {' '.join(modules[:5])}")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]

    masters = {}
    pins = {}
    loads = {}
    aliases = {}
    for statement in body.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.setdefault(net_name(match.group(2)), []).append(net_name(match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {' '.join(statement.split())[:120]}")
        master, inst, connections = match.group(1), net_name(match.group(2)), match.group(3)
        masters[inst] = master
        pins[inst] = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if not SINGLE_NET.match(net):
                continue
            net = net_name(net)
            pins[inst][pin] = net
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((inst, pin))
    return masters, pins, loads, aliases


# CHAIN TRACE
def successors(net, masters, pins, loads, aliases, scan_outs):
    """Scan inputs and scan_out ports that the net reaches through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outs:
            found.append(("port", scan_outs[net], parity))
        for alias in aliases.get(net, []):
            frontier.append((alias, parity))
        for inst, pin in loads.get(net, []):
            master = masters[inst]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", inst, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins[inst]:
                frontier.append((pins[inst]["Y"], parity ^ bool(INVERTER.match(master))))
    return found


def trace_chain(index, masters, pins, loads, aliases, scan_outs, visited):
    net = f"scan_in[{index}]"
    chain = {"members": [], "parity": 0, "end": None, "fault": None}
    while True:
        found = successors(net, masters, pins, loads, aliases, scan_outs)
        if len(found) != 1:
            count = len(chain["members"])
            where = f"after {count} flops" if count else "at scan_in"
            what = "nothing" if not found else " and ".join(f"{kind} {target}" for kind, target, _ in found)
            chain["fault"] = f"{where} the chain reaches {what}"
            return chain
        kind, target, step = found[0]
        chain["parity"] ^= step
        if kind == "port":
            chain["end"] = target
            return chain
        if target in visited:
            chain["fault"] = f"flop {target} is reached a second time after {len(chain['members'])} flops"
            return chain
        visited.add(target)
        chain["members"].append(target)
        chain["parity"] ^= 1
        net = pins[target].get("QN")
        if net is None:
            chain["fault"] = f"flop {target} has no QN net"
            return chain


# CELL MODELS
def module_texts(text):
    text = re.sub(r"`ifdef _udp_def_.*?`endif", "", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*`(timescale|celldefine|endcelldefine).*$", "", text, flags=re.M)
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S)}


def family(cell):
    match = re.match(r"^([A-Z]+?)x\d", cell)
    return match.group(1) if match else cell


def write_models(used, kit, path):
    kit_models = {}
    stdcell = Path(kit) / "verilog/stdcell"
    for group in KIT_GROUPS:
        files = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not files:
            raise ValueError(f"no kit model for {group} under {stdcell}")
        kit_models.update(module_texts(files[-1].read_text()))
    kit_models.update(module_texts((stdcell / "empty.v").read_text()))

    own_models = {}
    for name, text in module_texts(OWN_MODELS.read_text()).items():
        cell = CELL_NAME.match(name).group(1)
        own_models[family(cell)] = (name, text)

    written = []
    missing = []
    for master in sorted(used):
        match = CELL_NAME.match(master)
        if not match:
            if not (MACRO_MODELS / f"{master}.sv").is_file():
                missing.append(master)
            continue
        cell = match.group(1)
        if family(cell) in own_models:
            name, text = own_models[family(cell)]
        elif f"{cell}_ASAP7_75t_R" in kit_models:
            name = f"{cell}_ASAP7_75t_R"
            text = kit_models[name]
        else:
            missing.append(master)
            continue
        written.append(re.sub(r"^module\s+" + name + r"\b", f"module {master}", text, count=1))
    if missing:
        raise ValueError(f"no model for {', '.join(missing)}")
    Path(path).write_text("\n\n".join(written) + "\n")
    return len(written)


# SIMULATION
def build(netlist, models, chains, out, timeout):
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-UNOPTFLAT",
               "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", "--Mdir", str(out / "obj"),
               "-o", "scan_shift", "-y", str(MACRO_MODELS), str(models), str(netlist), str(TESTBENCH)]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def simulate(out, cycles, timeout):
    trace = out / "shift.log"
    with open(out / "run.log", "w") as log:
        result = subprocess.run([str(out / "obj/scan_shift"), f"+cycles={cycles}", f"+log={trace}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or f"SHIFT_DONE {cycles}" not in (out / "run.log").read_text():
        return None
    return trace


def read_streams(trace, chains, cycles):
    inputs = [0] * chains
    outputs = [0] * chains
    lines = trace.read_text().split()
    if len(lines) != 2 * cycles:
        raise ValueError(f"{trace} holds {len(lines) // 2} cycles, expected {cycles}")
    for cycle in range(cycles):
        driven = int(lines[2 * cycle], 16)
        seen = int(lines[2 * cycle + 1], 16)
        for chain in range(chains):
            inputs[chain] |= ((driven >> chain) & 1) << cycle
            outputs[chain] |= ((seen >> chain) & 1) << cycle
    return inputs, outputs


def delay_of(output, pattern, cycles, window):
    """Cycles after which the output repeats the pattern, and whether it is inverted."""
    for delay in range(cycles - window + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = (output >> delay) ^ (pattern & mask)
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", default="build/anole_cxb/checks/scan")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--window", type=int, default=512, help="cycles compared beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # STRUCTURE
    started = time.time()
    try:
        masters, pins, loads, aliases = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        return fail(f"{args.netlist}: {error}")
    scan_outs = {f"scan_out[{index}]": index for index in range(args.chains)}
    total = sum(1 for master in masters.values() if SCAN_FLOP.match(master))
    visited = set()
    chains = [trace_chain(index, masters, pins, loads, aliases, scan_outs, visited) for index in range(args.chains)]
    print(f"scan: {len(masters)} instances, {total} scan flops, netlist read and traced in "
          f"{time.time() - started:.0f} s")

    # SIMULATION
    models = out / "cells.v"
    try:
        count = write_models(set(masters.values()), args.kit, models)
    except (OSError, ValueError) as error:
        return fail(f"cell models: {error}")
    started = time.time()
    try:
        code = build(args.netlist, models, args.chains, out, args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"verilator build passed its time-out of {args.timeout} s")
    if code != 0:
        tail = (out / "build.log").read_text().strip().splitlines()[-3:]
        return fail(f"verilator build stopped with code {code}: {' | '.join(tail)}")
    build_seconds = time.time() - started

    cycles = max([len(chain["members"]) for chain in chains] + [total // args.chains]) + args.window
    started = time.time()
    try:
        trace = simulate(out, cycles, args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"shift simulation passed its time-out of {args.timeout} s")
    if trace is None:
        return fail(f"shift simulation did not finish, see {out / 'run.log'}")
    try:
        inputs, outputs = read_streams(trace, args.chains, cycles)
    except ValueError as error:
        return fail(str(error))
    print(f"scan: {count} cell models, verilator build {build_seconds:.0f} s, "
          f"{cycles} shift cycles in {time.time() - started:.0f} s")

    # COMPARISON
    faults = 0
    on_chains = 0
    print(f"{'chain':>5} {'flops':>6} {'cycles':>6} {'netlist':>9} {'shifted':>9}")
    for index, chain in enumerate(chains):
        measured = delay_of(outputs[index], inputs[index], cycles, args.window)
        expected = "inverted" if chain["parity"] else "true"
        shifted = "-" if measured is None else ("inverted" if measured[1] else "true")
        length = "-" if measured is None else str(measured[0])
        print(f"{index:>5} {len(chain['members']):>6} {length:>6} {expected:>9} {shifted:>9}")
        on_chains += len(chain["members"])

        problems = []
        if chain["fault"]:
            problems.append(chain["fault"])
        elif chain["end"] != index:
            problems.append(f"scan_in[{index}] reaches scan_out[{chain['end']}] in the netlist")
        if measured is None:
            sources = [f"scan_in[{other}] after {found[0]} cycles" for other in range(args.chains)
                       if other != index
                       for found in [delay_of(outputs[index], inputs[other], cycles, args.window)] if found]
            problems.append(f"scan_out[{index}] does not repeat scan_in[{index}]"
                            + (f", it repeats {sources[0]}" if sources else ""))
        else:
            if measured[0] != len(chain["members"]):
                problems.append(f"{measured[0]} cycles for {len(chain['members'])} flops")
            if measured[1] != chain["parity"]:
                problems.append(f"shifted {shifted}, netlist gives {expected}")
        if problems:
            faults += 1
            print(f"FAIL scan chain {index}: {'; '.join(problems)}")

    if on_chains != total:
        faults += 1
        print(f"FAIL scan: {on_chains} of {total} scan flops lie on the chains")
    if faults:
        return 1
    print(f"PASS scan: {args.chains} chains, {total} flops, each shifted unchanged in as many cycles as it has flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
