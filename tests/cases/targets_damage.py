import os
import re
import sys

import odb

SLVT_LEF = "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"


def move_pin(block, name, layer, x, y, width, height):
    bterm = block.findBTerm(name)
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x, y, x + width, y + height)
    bpin.setPlacementStatus("PLACED")


def swap_to_slvt(db, cells, share):
    odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], SLVT_LEF))
    swapped = 0
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))

    # cells that the flow already gave SLVT count towards the share
    for inst in cells:
        if slvt + swapped >= share * len(cells):
            break
        # odb refuses to swap a dont_touch cell, such as a spare
        if inst.isDoNotTouch():
            continue
        name = re.sub(r"_ASAP7_75t_[RL]$", "_ASAP7_75t_SL", inst.getMaster().getName())
        master = db.findMaster(name)
        if master is not None and master != inst.getMaster() and inst.swapMaster(master):
            swapped += 1
    return swapped


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]


def first_flop_of(block, port):
    nets = [block.findBTerm(port).getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                return inst
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                nets += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
    sys.exit(f"targets_damage.py: {port} reaches no scan input")


def damage_chains(block, first_bit):
    # the second chain cut after its first flop, the first flop of the third off scan_en
    cut = first_flop_of(block, f"scan_in[{first_bit + 1}]").findITerm("QN").getNet()
    for iterm in cut.getITerms():
        if iterm.getMTerm().getName() == "SI":
            iterm.disconnect()
    first_flop_of(block, f"scan_in[{first_bit + 2}]").findITerm("SE").disconnect()


def damage_tile(db, block):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    tech = db.getTech()

    # core 20 um narrower: shape, utilization and placement
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - 20 * micron, core.yMax()))

    # scan_out[0] to the south edge on M7
    move_pin(block, "scan_out[0]", tech.findLayer("M7"), die.xCenter(), die.yMin(), 24 * micron // 1000, 192 * micron // 1000)

    # a supply pin on M7
    bpin = next(iter(block.findBTerm("VDD").getBPins()))
    odb.dbBox_create(bpin, tech.findLayer("M7"), die.xMin(), die.yMin(), die.xMin() + micron, die.yMin() + micron)

    damage_chains(block, 0)
    return swap_to_slvt(db, logic_cells(block), 0.3)


def move_macro(inst, orientation=None, dx=0):
    status = inst.getPlacementStatus()
    box = inst.getBBox()
    x, y = box.xMin(), box.yMin()
    inst.setPlacementStatus("PLACED")
    if orientation:
        inst.setOrient(orientation)
    inst.setLocation(x + dx, y)
    inst.setPlacementStatus(status)


def find_macro(block, pattern):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and re.search(pattern, inst.getName().replace("\\", "")):
            return inst
    sys.exit(f"targets_damage.py: no macro matches {pattern}")


def damage_top(db, block):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tech = db.getTech()

    # die 20 um wider: aspect and east channel
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 20 * micron, die.yMax()))

    # tile 5 turned as the south row, tile 3 moved 3 um east
    move_macro(find_macro(block, r"g_tile\[5\][./]u_tile$"), orientation="R0")
    move_macro(find_macro(block, r"g_tile\[3\][./]u_tile$"), dx=3 * micron)

    # window bank 1 no longer fixed, the staging SRAM mirrored, one cell beside bank 0
    find_macro(block, r"u_window1[./]").setPlacementStatus("PLACED")
    move_macro(find_macro(block, r"u_stage[./]"), orientation="MY")
    bank = find_macro(block, r"u_window0[./]").getBBox()
    cell = logic_cells(block)[0]
    cell.setLocation(bank.xMax() + micron // 4, (bank.yMin() + bank.yMax()) // 2)

    # in_tvalid to the north edge, clk up the west edge
    move_pin(block, "in_tvalid", tech.findLayer("M5"), die.xCenter(), die.yMax() - 240 * micron // 1000,
             24 * micron // 1000, 240 * micron // 1000)
    move_pin(block, "clk", tech.findLayer("M4"), die.xMin(), 100 * micron, 240 * micron // 1000, 24 * micron // 1000)

    damage_chains(block, 32)
    return swap_to_slvt(db, logic_cells(block), 0.3)


def main(level, source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    swapped = {"tile": damage_tile, "top": damage_top}[level](db, block)
    odb.write_db(db, target)
    print(f"targets_damage.py: {level} written to {target}, {swapped:,} cells swapped to SLVT")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("tile", "top"):
        print("usage: openroad -python -exit tests/cases/targets_damage.py tile|top SOURCE.odb DAMAGED.odb")
        sys.exit(2)
    try:
        main(*sys.argv[1:])
    except Exception as error:
        print(f"targets_damage.py: {error!r}")
        sys.exit(2)
