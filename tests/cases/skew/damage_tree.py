import sys
from pathlib import Path

import odb

CHAIN_LENGTH = 40


def main():
    source, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    buffer = db.findMaster("BUFx2_ASAP7_75t_L")

    # LATE REGISTER
    # One register of clk leaves its leaf net and hangs at the end of a chain of
    # buffers placed on top of it.
    register = next(inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("SDFH")
                    and inst.findITerm("CLK").getNet().getName().startswith("clknet_")
                    and "axi" not in inst.findITerm("CLK").getNet().getName())
    clock_pin = register.findITerm("CLK")
    net = clock_pin.getNet()
    clock_pin.disconnect()
    x, y = register.getLocation()
    for stage in range(CHAIN_LENGTH):
        inst = odb.dbInst_create(block, buffer, f"late_register_delay_{stage}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"late_register_clock_{stage}")
        inst.findITerm("Y").connect(net)
    clock_pin.connect(net)
    for inst in block.getInsts():
        if inst.getName().startswith("late_register_delay_"):
            for pin, supply in (("VDD", "VDD"), ("VSS", "VSS")):
                inst.findITerm(pin).connect(block.findNet(supply))
    odb.write_db(db, str(folder / "late_register.odb"))
    print(f"damage: {register.getName()} behind {CHAIN_LENGTH} buffers")


if __name__ == "__main__":
    main()
