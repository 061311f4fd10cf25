"""Damaged copies of the placed database, one fault each, for the checks to refuse.

Run under `openroad -python` with the placed database and the output folder.
"""

import sys
from pathlib import Path

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def macro_off_grid(block):
    inst = next(inst for inst in block.getInsts() if "u_tagq0" in inst.getName() and inst.getMaster().isBlock())
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 10, y)
    inst.setPlacementStatus("FIRM")


def pin_wrong_edge(block):
    term = block.findBTerm("chi_rxreq_flitv")
    die = block.getDieArea()
    for pin in term.getBPins():
        box = pin.getBoxes()[0]
        layer = box.getTechLayer()
        centre = (box.yMin() + box.yMax()) // 2
        odb.dbBox.destroy(box)
        odb.dbBox.create(pin, layer, die.xMax() - 200, centre - 12, die.xMax(), centre + 12)


def chain_mixed_clocks(block):
    def root(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(8):
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
            pin = "CLK" if driver.getInst().getMaster().getName().startswith("ICG") else "A"
            net = driver.getInst().findITerm(pin).getNet()
        return None

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    axi = next(inst for inst in flops if root(inst) == "axi_clk")
    core = next(inst for inst in flops if root(inst) == "clk")
    axi_in, core_in = axi.findITerm("SI"), core.findITerm("SI")
    axi_net, core_net = axi_in.getNet(), core_in.getNet()
    axi_in.disconnect()
    core_in.disconnect()
    axi_in.connect(core_net)
    core_in.connect(axi_net)


def supply_open(block):
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("NAND2"))
    inst.findITerm("VDD").disconnect()


def outline_stretched(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + die.dy() // 5))


def main():
    placed, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    for damage in (macro_off_grid, pin_wrong_edge, chain_mixed_clocks, supply_open, outline_stretched):
        db, block = load(placed)
        damage(block)
        odb.write_db(db, str(folder / f"{damage.__name__}.odb"))
        print(f"damage: {damage.__name__}")


if __name__ == "__main__":
    main()
