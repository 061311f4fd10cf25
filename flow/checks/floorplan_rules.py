"""Floorplan and scan rules of a placed database: macros, keep-outs, pins, layers and chains.

Run under `openroad -python`.
"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import number, read_settings  # noqa: E402

ALLOWED_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
PLANNED_ORIENTATIONS = {
    "u_tagq0": "MY", "u_tagq1": "MY", "u_tags0": "R0", "u_tags1": "R0",
    "u_dbuf0": "MY", "u_dbuf1": "MY", "u_dbuf2": "R0", "u_dbuf3": "R0",
    "u_bias": "R0", "u_ctx0": "MY", "u_ctx1": "R0",
}
ROLE_NAMES = {role: role for role in PLANNED_ORIENTATIONS}
ROLE_NAMES.update({f"u_dbuf{bank}": rf"g_bank\[{bank}\]\.u_dbuf" for bank in range(4)})
NORTH_EDGE = {"north": ["u_bias", "u_ctx0", "u_ctx1"], "south": ["u_dbuf1", "u_dbuf3"]}
TAG_BLOCK = ["u_tagq0", "u_tagq1", "u_tags0", "u_tags1"]
DATA_BLOCK = ["u_dbuf0", "u_dbuf1", "u_dbuf2", "u_dbuf3"]
PIN_SIDES = [
    ("chi_*", "west"), ("cxl_*", "east"), ("s_axi_*", "north"), ("clk", "north"), ("axi_clk", "north"),
    ("rst_n", "north"), ("axi_rst_n", "north"), ("scan_*", "north"), ("test_mode", "north"),
]
M4_PITCH = 0.048
ROUTING_LAYERS = [f"M{number}" for number in range(2, 8)]
CLOCK_PORTS = {"clk", "axi_clk"}


def inside(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def overlap(first, second):
    return (min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin())
            and min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin()))


class Rules:
    def __init__(self, block, settings):
        self.block = block
        self.settings = settings
        self.units = block.getDbUnitsPerMicron()
        self.faults = []
        self.notes = []

    def microns(self, value):
        return value / self.units

    def fail(self, text):
        self.faults.append(text)

    # MACROS
    def macros(self):
        found = {}
        for inst in self.block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            name = inst.getName().replace("\\", "")
            role = next((role for role, pattern in ROLE_NAMES.items()
                         if re.search(rf"(^|[./])({pattern})([./]|$)", name)), None)
            if role is None:
                self.fail(f"macro {inst.getName()} has no place in the floorplan")
            elif role in found:
                self.fail(f"macros {found[role].getName()} and {inst.getName()} both claim {role}")
            else:
                found[role] = inst
        for role in PLANNED_ORIENTATIONS:
            if role not in found:
                self.fail(f"no macro for {role}")
        return found

    def check_macros(self, macros):
        core = self.block.getCoreArea()
        row_height = number(self.settings, "row_height")
        site_width = number(self.settings, "site_width")
        for role, inst in sorted(macros.items()):
            name = inst.getName()
            orientation = inst.getOrient()
            box = inst.getBBox()
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                self.fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
            if orientation not in ALLOWED_ORIENTATIONS:
                self.fail(f"macro {name} is in {orientation}")
            elif orientation != PLANNED_ORIENTATIONS[role]:
                self.fail(f"macro {name} is in {orientation}, planned {PLANNED_ORIENTATIONS[role]}")
            x_steps = self.microns(box.xMin() - core.xMin()) / site_width
            y_steps = self.microns(box.yMin() - core.yMin()) / row_height
            track_steps = self.microns(box.yMin()) / M4_PITCH
            if any(abs(steps - round(steps)) > 1e-3 for steps in (x_steps, y_steps, track_steps)):
                self.fail(f"macro {name} at ({self.microns(box.xMin()):.3f}, {self.microns(box.yMin()):.3f}) is off the placement grid")
            if not inside(core, box):
                self.fail(f"macro {name} is not inside the core")
        for edge, roles in NORTH_EDGE.items():
            for role in roles:
                if role not in macros:
                    continue
                box = macros[role].getBBox()
                gap = core.yMax() - box.yMax() if edge == "north" else box.yMin() - core.yMin()
                if not 0 <= self.microns(gap) < row_height:
                    self.fail(f"macro {macros[role].getName()} is {self.microns(gap):.3f} um from the {edge} core edge, not flush")
        insts = sorted(macros.values(), key=lambda inst: inst.getName())
        for index, first in enumerate(insts):
            for second in insts[index + 1:]:
                if overlap(first.getBBox(), second.getBBox()):
                    self.fail(f"macros {first.getName()} and {second.getName()} overlap")

    # KEEP-OUTS
    def check_keepouts(self, macros):
        halo = round(number(self.settings, "macro_halo") * self.units)
        zones = []
        for inst in macros.values():
            box = inst.getBBox()
            zones.append((inst.getName(), odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
        for row in self.block.getRows():
            row_box = row.getBBox()
            for name, zone in zones:
                if overlap(row_box, zone):
                    self.fail(f"row {row.getName()} enters the keep-out of {name}")
                    break
        intruders = 0
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for name, zone in zones:
                if overlap(box, zone):
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"cell {inst.getName()} sits in the keep-out of {name}")
                    break
        if intruders > 5:
            self.fail(f"{intruders} cells sit in macro keep-outs")

        if all(role in macros for role in TAG_BLOCK + DATA_BLOCK):
            tag_bottom = min(macros[role].getBBox().yMin() for role in TAG_BLOCK)
            data_top = max(macros[role].getBBox().yMax() for role in DATA_BLOCK)
            corridor = self.microns(tag_bottom - data_top)
            minimum = number(self.settings, "corridor_min")
            self.notes.append(f"corridor {corridor:.2f} um")
            if corridor < minimum:
                self.fail(f"corridor between the macro blocks is {corridor:.2f} um, under {minimum} um")
            for inst in macros.values():
                box = inst.getBBox()
                if box.yMax() > data_top and box.yMin() < tag_bottom:
                    self.fail(f"macro {inst.getName()} stands in the corridor")

    # PINS
    def check_pins(self):
        die = self.block.getDieArea()
        tolerance = self.units
        sides = {}
        for term in self.block.getBTerms():
            name = term.getName()
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes:
                self.fail(f"port {name} has no pin shape")
                continue
            box = boxes[0]
            if box.xMin() - die.xMin() <= tolerance:
                side = "west"
            elif die.xMax() - box.xMax() <= tolerance:
                side = "east"
            elif die.yMax() - box.yMax() <= tolerance:
                side = "north"
            elif box.yMin() - die.yMin() <= tolerance:
                side = "south"
            else:
                side = "inside"
            sides[name] = side
            layer = box.getTechLayer().getName()
            if layer not in ROUTING_LAYERS:
                self.fail(f"port {name} is on {layer}")
            planned = next((edge for pattern, edge in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
            if planned is None:
                self.fail(f"port {name} has no planned edge")
            elif side != planned:
                self.fail(f"port {name} is on the {side} edge, planned {planned}")
        clock = self.block.findBTerm("clk")
        if clock is not None and clock.getBPins():
            box = clock.getBPins()[0].getBoxes()[0]
            middle = (box.xMin() + box.xMax()) / 2
            offset = abs(middle - (die.xMin() + die.xMax()) / 2) / die.dx()
            if offset > 0.02:
                self.fail(f"clk is {offset:.1%} of the width away from the middle of the north edge")
        counts = {}
        for side in sides.values():
            counts[side] = counts.get(side, 0) + 1
        self.notes.append("pins " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))

    # ROUTING LAYERS
    def check_layers(self):
        tech = self.block.getDb().getTech()
        routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
        if routing != ["M1"] + ROUTING_LAYERS:
            self.fail(f"technology routing layers are {' '.join(routing)}")
        for name in ("signal_layers", "clock_layers"):
            low, _, high = self.settings.get(name, "").partition("-")
            if low not in ROUTING_LAYERS or high not in ROUTING_LAYERS:
                self.fail(f"{name} is '{self.settings.get(name)}', outside M2 to M7")
        if self.settings.get("signal_layers") != "M2-M7":
            self.fail(f"signal_layers is '{self.settings.get('signal_layers')}', planned M2-M7")

    # POWER GRID
    def check_grid_tracks(self):
        """Share of the M6 and M7 tracks that the supply straps take, along a cut through the core middle."""
        core = self.block.getCoreArea()
        for layer_name, limit_name in (("M6", "grid_share_max_m6"), ("M7", "grid_share_max_m7")):
            layer = self.block.getDb().getTech().findLayer(layer_name)
            horizontal = layer.getDirection() == "HORIZONTAL"
            grid = self.block.findTrackGrid(layer)
            if grid is None:
                self.fail(f"no track grid on {layer_name}")
                continue
            tracks = grid.getGridY() if horizontal else grid.getGridX()
            low, high = (core.yMin(), core.yMax()) if horizontal else (core.xMin(), core.xMax())
            tracks = [track for track in tracks if low <= track <= high]
            reach = layer.getWidth() // 2 + layer.getSpacing()
            straps = []
            for net_name in ("VDD", "VSS"):
                net = self.block.findNet(net_name)
                for wire in (net.getSWires() if net else []):
                    for box in wire.getWires():
                        if box.isVia() or box.getTechLayer().getName() != layer_name:
                            continue
                        straps.append((box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax()))
            if not straps:
                self.fail(f"no supply strap on {layer_name}")
                continue
            straps = sorted(set(straps))
            blocked = 0
            index = 0
            for track in tracks:
                while index < len(straps) and straps[index][1] + reach <= track:
                    index += 1
                if any(start - reach < track < end + reach for start, end in straps[index:index + 3]):
                    blocked += 1
            share = blocked / len(tracks)
            limit = number(self.settings, limit_name)
            self.notes.append(f"grid takes {share:.1%} of {layer_name} tracks")
            if share > limit:
                self.fail(f"grid takes {share:.1%} of the {layer_name} tracks, over {limit:.0%}")

    # SCAN CHAINS
    def clock_root(self, net):
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            for term in net.getBTerms():
                return term.getName()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            master = inst.getMaster().getName()
            pin = "CLK" if master.startswith("ICG") else "A"
            source = inst.findITerm(pin)
            if source is None:
                return None
            net = source.getNet()
        return None

    def scan_sinks(self, net, depth=0):
        """Scan inputs and scan-out ports reached from a net, through buffers and inverters."""
        found = []
        if net is None or depth > 8:
            return found
        for term in net.getBTerms():
            if term.getName().startswith("scan_out"):
                found.append(("port", term))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif re.match(r"^(BUF|HB|INV)", master):
                output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
                if output is not None:
                    found.extend(self.scan_sinks(output.getNet(), depth + 1))
        return found

    def check_chains(self):
        flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
        if not flops:
            self.fail("no scan flop in the design")
            return
        expected = int(number(self.settings, "scan_chain_count"))
        chains = []
        visited = set()
        for index in range(expected):
            start = self.block.findBTerm(f"scan_in[{index}]")
            end = f"scan_out[{index}]"
            if start is None:
                self.fail(f"no port scan_in[{index}]")
                continue
            chain = []
            net = start.getNet()
            while True:
                sinks = self.scan_sinks(net)
                if len(sinks) != 1:
                    names = ", ".join(item.getName() for _, item in sinks) or "nothing"
                    self.fail(f"chain {index} after {len(chain)} flops reaches {names}")
                    chain = None
                    break
                kind, item = sinks[0]
                if kind == "port":
                    if item.getName() != end:
                        self.fail(f"chain {index} ends on {item.getName()}")
                    break
                if item.getName() in visited:
                    self.fail(f"chain {index} reaches {item.getName()} a second time")
                    chain = None
                    break
                visited.add(item.getName())
                chain.append(item)
                net = item.findITerm("QN").getNet()
            if chain is not None:
                chains.append((index, chain))
        missing = len(flops) - len(visited)
        if missing:
            self.fail(f"{missing} scan flops are in no chain")

        lengths = {}
        for index, chain in chains:
            roots = {self.clock_root(flop.findITerm("CLK").getNet()) for flop in chain}
            if len(roots) != 1 or not roots <= CLOCK_PORTS:
                self.fail(f"chain {index} is clocked by {', '.join(sorted(str(root) for root in roots))}")
                continue
            lengths.setdefault(roots.pop(), []).append(len(chain))
        ceiling = math.ceil(len(flops) / expected)
        for root, values in sorted(lengths.items()):
            if max(values) - min(values) > 1:
                self.fail(f"chains on {root} range from {min(values)} to {max(values)} flops")
            self.notes.append(f"{len(values)} chains on {root} of {min(values)} to {max(values)} flops")
        longest = max((max(values) for values in lengths.values()), default=0)
        if longest > 1.1 * ceiling:
            self.fail(f"longest chain has {longest} flops, over 110% of an even share ({ceiling})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    rules = Rules(db.getChip().getBlock(), read_settings())
    macros = rules.macros()
    rules.check_macros(macros)
    rules.check_keepouts(macros)
    rules.check_pins()
    rules.check_layers()
    rules.check_grid_tracks()
    rules.check_chains()

    print("floorplan_rules: " + "; ".join(rules.notes))
    for fault in rules.faults:
        print(f"FAIL floorplan_rules: {fault}")
    if rules.faults:
        return 1
    print("PASS floorplan_rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
