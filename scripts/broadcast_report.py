import math
import re
import sys

import odb

TILE = "mf_tile"
BUSES = ("chunk_data", "chunk_valid", "chunk_active", "chunk_first", "blk_data", "blk_valid")
BUFFER = re.compile(r"(BUF|HB)")


class ReportError(Exception):
    pass


def location(iterm, dbu):
    found, x, y = iterm.getAvgXY()
    if not found:
        inst = iterm.getInst()
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / dbu, y / dbu


def spanning_length(points):
    # rectilinear minimum spanning tree, Prim's algorithm
    if len(points) < 2:
        return 0.0
    distance = {index: math.inf for index in range(1, len(points))}
    current, total = 0, 0.0
    while distance:
        for index in distance:
            step = abs(points[index][0] - points[current][0]) + abs(points[index][1] - points[current][1])
            distance[index] = min(distance[index], step)
        current = min(distance, key=distance.get)
        total += distance.pop(current)
    return total


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        raise ReportError(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0]


def read_powers(path):
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers[fields[0]] = 1000.0 * float(fields[-1])
            except (ValueError, IndexError):
                raise ReportError(f"{path} line {number}: unparsed {line!r}")
    return powers


def main():
    if len(sys.argv) not in (2, 3):
        raise ReportError("usage: openroad -python -exit scripts/broadcast_report.py ODB [INSTANCES_TSV]")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    powers = read_powers(sys.argv[2]) if len(sys.argv) == 3 else None

    # each bit's tree, from the tile pins back through buffers to the driving logic
    bits = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != TILE:
            continue
        for iterm in inst.getITerms():
            bus = iterm.getMTerm().getName().split("[")[0]
            net = iterm.getNet()
            if bus not in BUSES or net is None:
                continue
            buffers, nets = [], [net]
            driver = driver_of(net)
            while BUFFER.match(driver.getInst().getMaster().getName()):
                buffers.append(driver.getInst())
                inputs = [term for term in driver.getInst().getITerms() if term.isInputSignal()]
                net = inputs[0].getNet()
                nets.append(net)
                driver = driver_of(net)
            key = (driver.getInst().getName(), driver.getMTerm().getName())
            bit = bits.setdefault(key, {"driver": driver, "pins": [], "buffers": {}, "nets": {}})
            bit["pins"].append(iterm)
            bit["buffers"].update((buffer.getName(), buffer) for buffer in buffers)
            bit["nets"].update((tree_net.getName(), tree_net) for tree_net in nets)
    if not bits:
        raise ReportError("no tile pin of the broadcast buses found")

    routed = any(net.getWire() is not None for bit in bits.values() for net in bit["nets"].values())
    rows = {}
    for bit in bits.values():
        bus = bit["pins"][0].getMTerm().getName().split("[")[0]
        group = "chunk" if bus.startswith("chunk") else "block"
        row = rows.setdefault(group, {"bits": 0, "pins": 0, "buffers": 0, "length": 0.0, "shortest": 0.0, "mw": 0.0})
        row["bits"] += 1
        row["pins"] += len(bit["pins"])
        row["buffers"] += len(bit["buffers"])
        terminals = [location(bit["driver"], dbu)] + [location(pin, dbu) for pin in bit["pins"]]
        row["shortest"] += spanning_length(terminals)
        for net in bit["nets"].values():
            if routed:
                wire = net.getWire()
                if wire is None:
                    raise ReportError(f"net {net.getName()} of a routed broadcast has no wire")
                row["length"] += wire.getLength() / dbu
            else:
                row["length"] += spanning_length([location(term, dbu) for term in net.getITerms()])
        if powers is not None:
            for name in bit["buffers"]:
                key = name.replace("\\", "")
                if key not in powers:
                    raise ReportError(f"{key} has no power in {sys.argv[2]}")
                row["mw"] += powers[key]

    kind = "routed" if routed else "estimated as spanning trees of each net (no routing)"
    print(f"broadcast trees of {sys.argv[1]}, wire length {kind}")
    print(f"{'group':<6} {'bits':>5} {'pins':>6} {'buffers':>8} {'wire_um':>10} {'shortest_um':>12} {'ratio':>6} {'buffer_mw':>10}")
    for group, row in sorted(rows.items()):
        power = f"{row['mw']:>10.3f}" if powers is not None else f"{'-':>10}"
        print(f"{group:<6} {row['bits']:>5} {row['pins']:>6} {row['buffers']:>8} {row['length']:>10.0f} "
              f"{row['shortest']:>12.0f} {row['length'] / row['shortest']:>6.2f} {power}")
    print("shortest: rectilinear minimum spanning tree of each bit's driver and tile pins")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL broadcast report: {error if isinstance(error, ReportError) else repr(error)}")
        sys.exit(1)
