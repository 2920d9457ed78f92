import re
import sys

import odb

UTILIZATION = (48.0, 56.0)
WIDER_THAN_TALL_UM = (17.0, 21.0)
LAYERS = ("M2", "M6")
SUPPLY_LAYER = "M6"
CHAINS = 4


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def loads(net):
    """The input pins that a net reaches, through the buffers that repair adds."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if is_buffer(inst):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += loads(output.getNet())
        else:
            found.append(iterm)
    return found


def ports(net):
    """The output ports that a net drives, through buffers."""
    found = {bterm.getName() for bterm in net.getBTerms()}
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found |= ports(output.getNet())
    return found


def inside(box, area):
    return (area.xMin() <= box.xMin() and box.xMax() <= area.xMax()
            and area.yMin() <= box.yMin() and box.yMax() <= area.yMax())


def main(database, config):
    failures = []
    passed = 0

    def expect(condition, message):
        nonlocal passed
        if condition:
            passed += 1
        else:
            failures.append(message)

    flow = settings(config)
    expect(flow.get("CORE_UTILIZATION") == "52", f"CORE_UTILIZATION is {flow.get('CORE_UTILIZATION')}, not 52")
    expect((flow.get("MIN_ROUTING_LAYER"), flow.get("MAX_ROUTING_LAYER")) == LAYERS,
           f"routing layers are {flow.get('MIN_ROUTING_LAYER')} to {flow.get('MAX_ROUTING_LAYER')}, not M2 to M6")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # size and utilization
    width = (core.xMax() - core.xMin()) / micron
    height = (core.yMax() - core.yMin()) / micron
    lower, upper = WIDER_THAN_TALL_UM
    expect(lower <= width - height <= upper, f"core {width:.1f} x {height:.1f} um is not 17 to 21 um wider than tall")
    instances = list(block.getInsts())
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances
                    if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = 100.0 * cell_area / core.area()
    expect(UTILIZATION[0] <= utilization <= UTILIZATION[1], f"utilization {utilization:.1f}% is outside {UTILIZATION}")

    # keep-outs: no macro, every cell placed inside the core
    macros = [inst.getName() for inst in instances if inst.getMaster().isBlock()]
    expect(not macros, f"the tile holds macros: {macros[:3]}")
    outside = [inst.getName() for inst in instances if not inst.isPlaced() or not inside(inst.getBBox(), core)]
    expect(not outside, f"{len(outside)} cells are unplaced or outside the core, such as {outside[:3]}")

    # pins: signals on the north edge, buses in bit order, clk at the centre, supplies on M6
    centre = (die.xMin() + die.xMax()) / 2
    buses = {}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        name = bterm.getName()
        if not boxes:
            failures.append(f"pin {name} is not placed")
            continue
        layers = {box.getTechLayer().getName() for box in boxes}
        if bterm.getSigType() in ("POWER", "GROUND"):
            expect(layers == {SUPPLY_LAYER}, f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER}")
            continue
        box = boxes[0]
        expect(box.yMax() == die.yMax(), f"pin {name} is not on the north edge")
        expect(all(int(layer[1:]) <= 6 for layer in layers), f"pin {name} is on {sorted(layers)}, above M6")
        if name == "clk":
            offset = abs((box.xMin() + box.xMax()) / 2 - centre) / micron
            expect(offset <= 1.0, f"clk stands {offset:.1f} um from the north edge's centre")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            buses.setdefault(bit[1], []).append((int(bit[2]), box.xMin()))
    for bus, bits in sorted(buses.items()):
        order = [x for _, x in sorted(bits)]
        expect(order == sorted(order), f"bus {bus} is not in bit order from west to east")

    # scan: every flop a scan flop on scan_en, every clock gate opened by test_mode, and
    # four chains from scan_in[k] to scan_out[k]
    flops = {inst.getName(): inst for inst in instances
             if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")}
    plain = [name for name, inst in flops.items() if not inst.getMaster().getName().startswith("SDFH")]
    expect(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    enabled = {iterm.getInst().getName() for iterm in loads(block.findBTerm("scan_en").getNet())
               if iterm.getMTerm().getName() == "SE"}
    loose = [name for name in flops if name not in enabled]
    expect(not loose, f"{len(loose)} scan flops are not enabled by scan_en, such as {loose[:3]}")
    opened = {iterm.getInst().getName() for iterm in loads(block.findBTerm("test_mode").getNet())
              if iterm.getMTerm().getName() == "SE"}
    gates = [inst.getName() for inst in instances if inst.getMaster().getName().startswith("ICG")]
    expect(len(gates) > 0, "the tile has no clock gate")
    forced = [name for name in gates if name not in opened]
    expect(not forced, f"{len(forced)} clock gates are not opened by test_mode, such as {forced[:3]}")
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        end = f"scan_out[{chain}]"
        length = 0
        while net is not None and end not in ports(net):
            following = [iterm.getInst() for iterm in loads(net)
                         if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in flops]
            if len(following) != 1 or following[0].getName() in seen:
                break
            seen.add(following[0].getName())
            length += 1
            net = following[0].findITerm("QN").getNet()
        expect(net is not None and end in ports(net) and length > 0,
               f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] ({length} flops traced)")
        lengths.append(length)
    expect(len(seen) == len(flops), f"chains hold {len(seen)} of {len(flops)} flops")
    expect(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one")

    print(f"core {width:.1f} x {height:.1f} um, utilization {utilization:.1f}%, {len(flops)} scan flops in chains of {lengths}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb CONFIG.mk")
    # openroad -python exits 0 on an uncaught exception, so a crash must fail here
    try:
        status = main(sys.argv[1], sys.argv[2])
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        status = 2
    sys.exit(status)
