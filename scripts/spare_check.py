import math
import re
import sys

import odb

# contents of a group: kind, master and count
KINDS = (
    ("inv", "INVx2", 2), ("buf", "BUFx4f", 1), ("nand", "NAND2x1", 2), ("nor", "NOR2x1", 2),
    ("aoi", "AOI22x1", 1), ("oai", "OAI22x1", 1), ("xor", "XOR2x1", 1), ("ao", "AO22x1", 1),
    ("delay", "HB4xp67", 1), ("flop", "SDFHx1", 1), ("tiehi", "TIEHIx1", 1), ("tielo", "TIELOx1", 1),
)
GROUP_CELLS = sum(count for _, _, count in KINDS)
FLOP_PINS = ("CLK", "D", "SE", "SI")

# Groups and the largest distance from a standard cell's centre to the centre of the
# nearest group, both the plan's figures. The tile's 3 x 3 grid leaves no point of its
# core more than 19.4 um from a grid point, and placement moves a group by a fraction of
# a micron. The top's two spine rows of 14, one group at the spine's west end, one in each
# strip beside a window bank, two in each west channel and one in each other channel left
# no cell of a trial placement of the top more than 22.3 um from a group.
LEVELS = {
    "tile": {"groups": 9, "distance_um": 20.0},
    "top": {"groups": 43, "distance_um": 25.0},
}
NAME = re.compile(r"spare_g(\d+)_(\d+)_([a-z]+)(\d+)")


def is_physical(master):
    return master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def verdict(problems, measured):
    if problems:
        shown = "; ".join(problems[:3])
        more = f" and {len(problems) - 3} more" if len(problems) > 3 else ""
        return False, f"{measured}; {shown}{more}"
    return True, measured


class Spares:
    def __init__(self, database):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, database)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise ValueError(f"{database} holds no block")
        self.block = chip.getBlock()
        self.micron = self.block.getDbUnitsPerMicron()
        self.groups = {}
        self.strays = []
        self.cells = []
        for inst in self.block.getInsts():
            name = inst.getName()
            if name.startswith("spare_"):
                match = NAME.fullmatch(name)
                if match:
                    key = f"g{match[1]}_{match[2]}"
                    self.groups.setdefault(key, []).append((match[3], inst))
                else:
                    self.strays.append(name)
            elif not inst.getMaster().isBlock() and not is_physical(inst.getMaster()):
                self.cells.append(inst)
        if not self.cells:
            raise LookupError("no standard cell")

    def tie_nets(self, members):
        """The nets of the group's tie-high and tie-low outputs."""
        nets = {}
        for kind, inst in members:
            if kind in ("tiehi", "tielo"):
                for iterm in inst.getITerms():
                    if iterm.isOutputSignal():
                        nets[kind] = iterm.getNet()
        return nets.get("tiehi"), nets.get("tielo")

    def centre(self, members):
        boxes = [inst.getBBox() for _, inst in members]
        return ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)


def groups(spares, bars):
    problems = []
    if spares.strays:
        problems.append(f"{len(spares.strays)} spare_* cells named outside the groups, such as {spares.strays[0]}")
    if len(spares.groups) != bars["groups"]:
        problems.append(f"not {bars['groups']}")
    sizes = sorted({len(members) for members in spares.groups.values()})
    measured = (f"{len(spares.groups)} groups of {', '.join(str(size) for size in sizes) or 'no'} cells, "
                f"{sum(len(members) for members in spares.groups.values())} spare cells")
    return verdict(problems, measured)


def kinds(spares, bars):
    problems = []
    totals = {kind: 0 for kind, _, _ in KINDS}
    for key, members in sorted(spares.groups.items()):
        found = {}
        for kind, inst in members:
            found[kind] = found.get(kind, 0) + 1
            if kind in totals:
                totals[kind] += 1
            expected = next((master for name, master, _ in KINDS if name == kind), None)
            if expected is None:
                problems.append(f"{inst.getName()} is of no spare kind")
            elif inst.getMaster().getName() != f"{expected}_ASAP7_75t_R":
                problems.append(f"{inst.getName()} is {inst.getMaster().getName()}, not {expected}_ASAP7_75t_R")
        for kind, _, count in KINDS:
            if found.get(kind, 0) != count:
                problems.append(f"{key} holds {found.get(kind, 0)} {kind}, not {count}")
    measured = ", ".join(f"{totals[kind]} {master}" for kind, master, _ in KINDS) + f" (RVT, {GROUP_CELLS} a group)"
    return verdict(problems, measured)


def ties(spares, bars):
    problems = []
    inputs = outputs = 0
    for key, members in sorted(spares.groups.items()):
        high, low = spares.tie_nets(members)
        if high is None or low is None:
            problems.append(f"{key} has no tie-high or tie-low net")
            continue
        names = {inst.getName() for _, inst in members}
        for net in (high, low):
            strangers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.getInst().getName() not in names]
            if strangers or net.getBTerms():
                problems.append(f"{net.getName()} reaches {(strangers or ['a port'])[0]} outside its group")
        for kind, inst in members:
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    if iterm.getNet() is None:
                        problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} has no supply")
                    continue
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isInputSignal():
                    inputs += 1
                    if iterm.getNet() not in (high, low):
                        problems.append(f"{pin} is not tied in its group")
                elif iterm.isOutputSignal() and kind not in ("tiehi", "tielo"):
                    outputs += 1
                    if iterm.getNet() is not None:
                        problems.append(f"{pin} drives {iterm.getNet().getName()}")
    measured = f"{inputs} spare inputs, each on its group's tie-high or tie-low net, {outputs} outputs open"
    return verdict(problems, measured)


def kept(spares, bars):
    problems = []
    fixed = touched = 0
    for key, members in sorted(spares.groups.items()):
        for kind, inst in members:
            if inst.getPlacementStatus() != "FIRM":
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            else:
                fixed += 1
            # a dont_touch flop stops the tree builder, so the flop alone stays free
            if inst.isDoNotTouch() != (kind != "flop"):
                problems.append(f"{inst.getName()} is {'' if inst.isDoNotTouch() else 'not '}dont_touch")
            else:
                touched += kind != "flop"
        for net in spares.tie_nets(members):
            if net is not None and not net.isDoNotTouch():
                problems.append(f"{net.getName()} is not dont_touch")
    count = sum(len(members) for members in spares.groups.values())
    measured = f"{fixed} of {count} spare cells fixed, {touched} gates and ties dont_touch, flops free"
    return verdict(problems, measured)


def scan_and_clock(spares, bars):
    problems = []
    flops = 0
    for key, members in sorted(spares.groups.items()):
        _, low = spares.tie_nets(members)
        for kind, inst in members:
            if kind != "flop":
                continue
            flops += 1
            for pin in FLOP_PINS:
                iterm = inst.findITerm(pin)
                if iterm is None or low is None or iterm.getNet() != low:
                    problems.append(f"{inst.getName()}/{pin} is not tied low")
            output = inst.findITerm("QN")
            if output is None or output.getNet() is not None:
                problems.append(f"{inst.getName()}/QN is not open")
    measured = f"{flops} spare flops with clock, D, SI and SE tied low and QN open, so none is clocked or on a chain"
    return verdict(problems, measured)


def distance(spares, bars):
    if not spares.groups:
        raise LookupError("no spare group")
    centres = [(key, *spares.centre(members)) for key, members in spares.groups.items()]
    worst = (0.0, None, None)
    over = 0
    for inst in spares.cells:
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        nearest = min(centres, key=lambda centre: math.hypot(centre[1] - x, centre[2] - y))
        gap = math.hypot(nearest[1] - x, nearest[2] - y) / spares.micron
        over += gap > bars["distance_um"]
        if gap > worst[0]:
            worst = (gap, inst, nearest[0])
    gap, inst, key = worst
    box = inst.getBBox()
    where = f"{inst.getName()} at {box.xMin() / spares.micron:.2f} {box.yMin() / spares.micron:.2f} um"
    measured = (f"largest {gap:.2f} um over {len(spares.cells):,} standard cells ({where}, nearest group {key}), "
                f"at most {bars['distance_um']:.1f} um, {over:,} cells farther")
    return gap <= bars["distance_um"], measured


CHECKS = (
    ("groups", groups),
    ("cells by kind", kinds),
    ("ties", ties),
    ("fixed and kept", kept),
    ("scan and clock", scan_and_clock),
    ("distance", distance),
)


def main(level, database):
    bars = LEVELS[level]
    try:
        spares = Spares(database)
    except Exception as error:
        print(f"FAIL {level} database: could not read ({error!r})")
        return 2
    failures = 0
    for name, measure in CHECKS:
        try:
            passed, measured = measure(spares, bars)
        except Exception as error:
            passed, measured = False, f"could not measure ({error!r})"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {measured}")
        failures += not passed
    print(f"spares {level}: {len(CHECKS) - failures} passed, {failures} failed ({database})")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in LEVELS:
        print("usage: openroad -python -exit scripts/spare_check.py tile|top DATABASE.odb")
        sys.exit(2)
    # openroad -python exits 0 on an uncaught exception, so a crash must fail here
    try:
        status = main(*sys.argv[1:])
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        status = 2
    sys.exit(status)
