#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow/checks"))
from scan_shift import INSTANCE, net_name, read_netlist, trace_chain  # noqa: E402

SI_PIN = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def rewrite(text, changes):
    """Give the SI pin of each named instance the connection in changes."""
    parts = text.split(";")
    for number, part in enumerate(parts):
        match = INSTANCE.match(part)
        if match and net_name(match.group(2)) in changes:
            parts[number] = SI_PIN.sub(lambda _: f".SI({changes[net_name(match.group(2))]})", part, count=1)
    return ";".join(parts)


def connection(net):
    return f"\\{net} " if re.search(r"[^\w\[\]]", net) else net


def main():
    netlist, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = netlist.read_text()
    masters, pins, loads, aliases = read_netlist(netlist)
    scan_outs = {f"scan_out[{index}]": index for index in range(16)}
    chains = [trace_chain(index, masters, pins, loads, aliases, scan_outs, set())["members"] for index in range(16)]

    # CHAIN CUT
    # Flop 700 of chain 5 loses its scan input.
    cut = chains[5][700]
    (out / "chain_cut.v").write_text(rewrite(text, {cut: ""}))
    print(f"chain_cut.v: {cut} (chain 5, flop 700) has an open SI")

    # SCAN INPUTS SWAPPED
    # Flop 300 of chain 3 and flop 900 of chain 9 take each other's scan input, so
    # each chain carries on along the other from there.
    first, second = chains[3][300], chains[9][900]
    swapped = {first: connection(pins[second]["SI"]), second: connection(pins[first]["SI"])}
    (out / "flops_swapped.v").write_text(rewrite(text, swapped))
    print(f"flops_swapped.v: {first} (chain 3, flop 300) and {second} (chain 9, flop 900) swap SI")


if __name__ == "__main__":
    main()
