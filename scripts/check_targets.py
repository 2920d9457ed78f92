import os
import re
import sys

import odb

SLVT_SHARE_PCT = 28.0
CHANNEL_UM = 12.0
CHAINS = 4
CLOCK_PORTS = {"clk": "clk", "lite_clk": "s_axil_aclk", "tck": "tck"}
ROW_UM = 0.27

# The 52% is the floorplan's: the synthesized netlist with its scan flops fills 52% of the
# core there. Repair and the clock tree add more later, which is printed and not judged.
TILE_UTILIZATION_PCT = (51.5, 52.5)
TILE_WIDER_THAN_TALL_UM = (17.0, 21.0)

# name pattern, orientation and the side that the pins face
SRAMS = (
    ("fakeram7_64x256", r"u_window0[./]", "MY", "east"),
    ("fakeram7_64x256", r"u_window1[./]", "R0", "west"),
    ("fakeram_256x64", r"u_stage[./]", "R0", "west"),
    ("fakeram7_256x32", r"u_result[./]", "MY", "east"),
)

TOP_PIN_GROUPS = (
    ("streams", r"(in|rec)_t\w+"),
    ("AXI4-Lite", r"s_axil_\w+"),
    ("JTAG", r"tck|tms|tdi|tdo|tdo_en|trst_n"),
    ("scan", r"scan_\w+|test_mode"),
)


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def plain_name(name):
    return name.replace("\\", "")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"layer {name} is not a metal layer")
    return int(match[1])


def is_physical(master):
    return master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_spare(inst):
    return inst.getName().startswith("spare_")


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


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def verdict(problems, measured):
    if problems:
        shown = "; ".join(problems[:3])
        more = f" and {len(problems) - 3} more" if len(problems) > 3 else ""
        return False, f"{measured}; {shown}{more}"
    return True, measured


class Design:
    def __init__(self, database, config):
        for path in (database, config):
            if not os.path.isfile(path):
                raise FileNotFoundError(path)
        self.flow = settings(config)
        self.path = database
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, database)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise ValueError(f"{database} holds no block")
        self.block = chip.getBlock()
        self.micron = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.instances = list(self.block.getInsts())
        self.macros = [inst for inst in self.instances if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.instances
                      if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
        registers = [inst for inst in self.cells if inst.getMaster().isSequential() and not is_clock_gate(inst)]
        # Spare flops wait for a metal-only change with their clock tied low and on no chain,
        # so they are a class of their own and are neither traced to a clock nor scanned.
        self.flops = {inst.getName(): inst for inst in registers if not is_spare(inst)}
        self.spare_flops = {inst.getName() for inst in registers if is_spare(inst)}

    def setting(self, name):
        if name not in self.flow:
            raise LookupError(f"{name} is not set in the configuration")
        return self.flow[name]

    def um(self, value):
        return value / self.micron

    def port(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None:
            raise LookupError(f"no port {name}")
        return bterm

    def signal_pins(self):
        found = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            found.append((bterm.getName(), boxes))
        if not found:
            raise LookupError("the block has no signal port")
        return found


# targets of both levels

def routing_layers(design, lowest, highest, power_only=()):
    problems = []
    layers = (design.setting("MIN_ROUTING_LAYER"), design.setting("MAX_ROUTING_LAYER"))
    if layers != (lowest, highest):
        problems.append(f"routing layers are {layers[0]} to {layers[1]}, not {lowest} to {highest}")
    pin_layers = set()
    for name, boxes in design.signal_pins():
        if not boxes:
            problems.append(f"{name} is not placed")
        pin_layers |= {box.getTechLayer().getName() for box in boxes}
    out_of_range = sorted(layer for layer in pin_layers
                          if not layer_number(lowest) <= layer_number(layer) <= layer_number(highest))
    if out_of_range:
        problems.append(f"signal pins on {', '.join(out_of_range)}")
    measured = f"{layers[0]} to {layers[1]} set, signal pins on {', '.join(sorted(pin_layers))}"

    # signal wires above the top layer are judged by sign-off's routing check
    if power_only:
        straps = {}
        for net in design.block.getNets():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    layer = sbox.getTechLayer()
                    if layer is None or layer.getName() not in power_only:
                        continue
                    if net.getSigType() in ("POWER", "GROUND"):
                        straps.setdefault(layer.getName(), set()).add(net.getName())
                    else:
                        problems.append(f"signal net {net.getName()} has straps on {layer.getName()}")
        for layer in power_only:
            nets = sorted(straps.get(layer, ()))
            if len(nets) < 2:
                problems.append(f"{layer} carries straps of {', '.join(nets) or 'no net'}, not of both supplies")
        measured += ", " + ", ".join(f"{layer} straps of {' and '.join(sorted(straps.get(layer, ())))}"
                                     for layer in power_only)
    return verdict(problems, measured)


def slvt_share(design):
    flavours = {}
    for inst in design.cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", inst.getMaster().getName())
        if not match:
            raise ValueError(f"no threshold voltage in cell name {inst.getMaster().getName()}")
        flavours[match[1]] = flavours.get(match[1], 0) + 1
    if not design.cells:
        raise LookupError("no standard cell")
    share = 100.0 * flavours.get("SL", 0) / len(design.cells)
    lvt = 100.0 * flavours.get("L", 0) / len(design.cells)
    return (share <= SLVT_SHARE_PCT,
            f"{share:.1f}% SLVT of {len(design.cells):,} cells ({lvt:.1f}% LVT), at most {SLVT_SHARE_PCT:.0f}%")


def clock_port(iterm):
    """The port that drives a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    while net is not None:
        names = [bterm.getName() for bterm in net.getBTerms()]
        if names:
            return names[0]
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if is_clock_gate(inst):
            inputs = [inst.findITerm("CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def clocks_of_flops(design):
    """Each flop's clock, and the flops that the flow leaves out of the chains."""
    names = {port: clock for clock, port in CLOCK_PORTS.items()}
    skipped = design.flow.get("SCAN_SKIP_CLOCKS", "").split()
    clocks = {}
    for name, inst in design.flops.items():
        port = clock_port(inst.findITerm("CLK"))
        if port not in names:
            raise LookupError(f"the clock of {name} is not traced to a clock port")
        clocks[name] = names[port]
    return clocks, {name for name, clock in clocks.items() if clock in skipped}


def scan_flops(design):
    problems = []
    if not design.flops:
        raise LookupError("no flop")
    _, skipped = clocks_of_flops(design)
    scanned = [name for name in design.flops if name not in skipped]
    plain = [name for name in scanned if not design.flops[name].getMaster().getName().startswith("SDFH")]
    if plain:
        problems.append(f"{plain[0]} is no scan flop")
    enabled = {iterm.getInst().getName() for iterm in loads(design.port("scan_en").getNet())
               if iterm.getMTerm().getName() == "SE"}
    loose = [name for name in scanned if name not in enabled]
    if loose:
        problems.append(f"{loose[0]} is not enabled by scan_en")
    enabled_spares = sorted(design.spare_flops & enabled)
    if enabled_spares:
        problems.append(f"spare flop {enabled_spares[0]} is enabled by scan_en")
    gates = [inst.getName() for inst in design.cells if is_clock_gate(inst)]
    opened = {iterm.getInst().getName() for iterm in loads(design.port("test_mode").getNet())
              if iterm.getMTerm().getName() == "SE"}
    forced = [name for name in gates if name not in opened]
    if forced:
        problems.append(f"{forced[0]} is not opened by test_mode")
    count = len(scanned)
    measured = (f"{count - len(plain):,} of {count:,} flops are scan flops, {count - len(loose):,} on scan_en, "
                f"{len(gates) - len(forced)} of {len(gates)} clock gates opened by test_mode")
    if skipped:
        measured += f", {len(skipped)} flops of {design.flow['SCAN_SKIP_CLOCKS']} left out"
    measured += f", {len(design.spare_flops)} spare flops left out (clock tied low, on no chain)"
    return verdict(problems, measured)


def scan_chains(design, first_bit):
    problems = []
    clocks, skipped = clocks_of_flops(design)
    seen = set()
    chains = []
    for chain in range(CHAINS):
        start = f"scan_in[{first_bit + chain}]"
        end = f"scan_out[{first_bit + chain}]"
        design.port(end)
        net = design.port(start).getNet()
        members = []
        while net is not None and end not in ports(net):
            spares = [iterm.getInst().getName() for iterm in loads(net)
                      if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in design.spare_flops]
            if spares:
                problems.append(f"{start} reaches spare flop {spares[0]}")
            following = [iterm.getInst() for iterm in loads(net)
                         if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in design.flops]
            if len(following) != 1 or following[0].getName() in seen:
                break
            seen.add(following[0].getName())
            members.append(following[0].getName())
            output = following[0].findITerm("QN") or following[0].findITerm("Q")
            net = output.getNet() if output is not None else None
        if net is None or end not in ports(net) or not members:
            problems.append(f"{start} does not reach {end} ({len(members)} flops traced)")
        chain_clocks = sorted({clocks[name] for name in members})
        if len(chain_clocks) > 1:
            problems.append(f"{start} mixes {' and '.join(chain_clocks)}")
        chains.append((len(members), "/".join(chain_clocks) or "none"))
    expected = len(design.flops) - len(skipped)
    if len(seen - skipped) != expected:
        problems.append(f"chains hold {len(seen - skipped):,} of {expected:,} flops")
    if seen & skipped:
        problems.append(f"chains hold {len(seen & skipped)} flops of {design.flow['SCAN_SKIP_CLOCKS']}")
    for clock in sorted({clock for _, clock in chains}):
        lengths = [length for length, chain_clock in chains if chain_clock == clock]
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chains on {clock} differ by {max(lengths) - min(lengths)} flops, at most 1")
    measured = f"{CHAINS} chains of " + ", ".join(f"{length} ({clock})" for length, clock in chains) + " flops"
    return verdict(problems, measured)


# tile

def core_utilization(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not is_physical(inst.getMaster()))
    return 100.0 * area / block.getCoreArea().area()


def tile_utilization(design):
    """Judged at the floorplan (TARGETS_FLOORPLAN_ODB, else the database given); later stages printed."""
    planned = float(design.setting("CORE_UTILIZATION"))
    floorplan = os.environ.get("TARGETS_FLOORPLAN_ODB")
    utilization = core_utilization(floorplan) if floorplan else core_utilization(design.path)
    lower, upper = TILE_UTILIZATION_PCT
    problems = []
    if planned != 52.0:
        problems.append(f"CORE_UTILIZATION is {planned:g}, not 52")
    if not lower <= utilization <= upper:
        problems.append(f"outside {lower:g} to {upper:g}%")
    later = []
    for stage in os.environ.get("TARGETS_LATER_ODBS", "").split():
        if os.path.isfile(stage):
            later.append(f"{os.path.basename(stage)} {core_utilization(stage):.1f}%")
    measured = f"{utilization:.1f}% of the core at the floorplan, {planned:g}% set, {lower:g} to {upper:g}% allowed"
    if later:
        measured += " (later: " + ", ".join(later) + ")"
    return verdict(problems, measured)


def tile_shape(design):
    width = design.um(design.core.dx())
    height = design.um(design.core.dy())
    lower, upper = TILE_WIDER_THAN_TALL_UM
    return (lower <= width - height <= upper,
            f"core {width:.2f} x {height:.2f} um, {width - height:.2f} um wider than tall, {lower:.0f} to {upper:.0f} um allowed")


def tile_keep_outs(design):
    problems = []
    if design.macros:
        problems.append(f"{len(design.macros)} macros, such as {design.macros[0].getName()}")
    outside = [inst.getName() for inst in design.instances
               if not inst.isPlaced() or not inside(inst.getBBox(), design.core)]
    if outside:
        problems.append(f"{len(outside):,} instances unplaced or outside the core, such as {outside[0]}")
    return verdict(problems, f"{len(design.instances) - len(outside):,} of {len(design.instances):,} instances placed inside the core")


def tile_pin_sides(design):
    problems = []
    die = design.die
    along = {}
    for name, boxes in design.signal_pins():
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        box = boxes[0]
        if box.yMax() != die.yMax():
            problems.append(f"{name} is off the north edge")
        layers = {pin_box.getTechLayer().getName() for pin_box in boxes}
        if layers != {"M5"}:
            problems.append(f"{name} is on {', '.join(sorted(layers))}, not M5")
        along[name] = design.um((box.xMin() + box.xMax()) / 2 - die.xMin())

    # group order along the edge, west to east
    def bus(prefix):
        bits = sorted((int(re.fullmatch(rf"{prefix}\[(\d+)\]", name)[1]), x) for name, x in along.items()
                      if re.fullmatch(rf"{prefix}\[\d+\]", name))
        if not bits:
            raise LookupError(f"no pin of {prefix}")
        order = [x for _, x in bits]
        if order != sorted(order):
            problems.append(f"{prefix} is not in bit order from west to east")
        return order

    leads = bus("run_lead")
    exits = bus("run_exit")
    chunk = bus("chunk_data")
    if "clk" not in along:
        raise LookupError("no pin clk")
    clock = along["clk"]
    width = design.um(die.dx())
    others = [x for name, x in along.items() if not name.startswith(("run_lead", "run_exit"))]
    if max(leads) >= min(others) or min(exits) <= max(others):
        problems.append("leads and exits are not the westmost and eastmost groups")
    if abs(leads[0] - 1.0) > 0.1 or abs(width - exits[-1] - 1.0) > 0.1:
        problems.append(f"leads start {leads[0]:.2f} um and exits end {width - exits[-1]:.2f} um from the ends, not 1 um")
    if abs(clock - width / 2) > 1.0:
        problems.append(f"clk is {abs(clock - width / 2):.2f} um from the centre of the edge")
    half = len(chunk) // 2
    if not max(chunk[:half]) < clock < min(chunk[half:]):
        problems.append("clk does not split chunk_data in halves")
    on_edge = sum(box.yMax() == die.yMax() for _, boxes in design.signal_pins() for box in boxes[:1])
    measured = (f"{on_edge} of {len(along)} signal pins on the north edge: leads {leads[0]:.2f} to {leads[-1]:.2f} um, "
                f"clk {clock:.2f} um, exits {exits[0]:.2f} to {exits[-1]:.2f} um of {width:.2f} um")
    return verdict(problems, measured)


def tile_supply_pins(design):
    layers = set()
    count = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            count += 1
            layers |= {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if count == 0:
        raise LookupError("no supply port")
    return layers == {"M6"}, f"{count} supply ports, pins on {', '.join(sorted(layers)) or 'no layer'} (M6 designed)"


TILE_TARGETS = (
    ("utilization", tile_utilization),
    ("core shape", tile_shape),
    ("keep-outs", tile_keep_outs),
    ("pin sides", tile_pin_sides),
    ("supply pins", tile_supply_pins),
    ("routing layers", lambda design: routing_layers(design, "M2", "M6")),
    ("scan flops", scan_flops),
    ("scan chains", lambda design: scan_chains(design, 0)),
    ("slvt share", slvt_share),
)


# top

def tiles(design):
    found = {}
    for inst in design.macros:
        match = re.search(r"g_tile\[(\d+)\][./]u_tile$", plain_name(inst.getName()))
        if inst.getMaster().getName() == "mf_tile" and match:
            found[int(match[1])] = inst
    if sorted(found) != list(range(8)):
        raise LookupError(f"tiles {sorted(found)} found, not 0 to 7")
    return found


def spine(design):
    """The spine's south and north edges in dbu: centred on the die, on the row grid."""
    height = float(design.setting("TOP_SPINE"))
    south = ROW_UM * round((design.um(design.die.dy()) - height) / 2 / ROW_UM)
    return (design.die.yMin() + round(south * design.micron),
            design.die.yMin() + round((south + height) * design.micron))


def top_aspect(design):
    width = design.um(design.die.dx())
    height = design.um(design.die.dy())
    aspect = width / height
    return abs(aspect - 2.0) <= 0.001, f"die {width:.2f} x {height:.2f} um, {aspect:.4f} to 1, 2 to 1 designed"


def top_channels(design):
    found = tiles(design)
    die = design.die
    south_edge, north_edge = spine(design)
    widths = {}
    for indices in (range(0, 4), range(4, 8)):
        row = sorted(indices, key=lambda index: found[index].getBBox().xMin())
        names = ["west edge"] + [f"T{index}" for index in row] + ["east edge"]
        edges = [die.xMin()] + [edge for index in row for edge in (found[index].getBBox().xMin(), found[index].getBBox().xMax())] + [die.xMax()]
        for gap in range(5):
            widths[f"{names[gap]} to {names[gap + 1]}"] = design.um(edges[2 * gap + 1] - edges[2 * gap])
    south = [found[index].getBBox() for index in range(0, 4)]
    north = [found[index].getBBox() for index in range(4, 8)]
    widths["south edge to T0-T3"] = design.um(min(box.yMin() for box in south) - die.yMin())
    widths["T0-T3 to spine"] = design.um(south_edge - max(box.yMax() for box in south))
    widths["spine to T4-T7"] = design.um(min(box.yMin() for box in north) - north_edge)
    widths["T4-T7 to north edge"] = design.um(die.yMax() - max(box.yMax() for box in north))
    problems = [f"{name} is {width:.2f} um" for name, width in widths.items() if not 0.0 <= width <= CHANNEL_UM]
    columns = list(widths.values())[:5]
    measured = (f"widest {max(widths.values()):.2f} um of {CHANNEL_UM:.0f}: south row from west "
                f"{', '.join(f'{width:.2f}' for width in columns)} um, rows to spine {widths['T0-T3 to spine']:.2f} "
                f"and {widths['spine to T4-T7']:.2f} um, die edges {widths['south edge to T0-T3']:.2f} "
                f"and {widths['T4-T7 to north edge']:.2f} um")
    return verdict(problems, measured)


def top_tile_rows(design):
    found = tiles(design)
    problems = []
    rows = {"south": (range(0, 4), "R0", 1), "north": (range(4, 8), "R180", -1)}
    for row, (indices, orientation, direction) in rows.items():
        row_y = {found[index].getLocation()[1] for index in indices}
        if len(row_y) != 1:
            problems.append(f"{row} row is not on one line")
        turned = [f"T{index} {found[index].getOrient()}" for index in indices if found[index].getOrient() != orientation]
        if turned:
            problems.append(f"{row} row has {', '.join(turned)}, not {orientation}")
        xs = [found[index].getBBox().xMin() * direction for index in indices]
        if xs != sorted(xs):
            problems.append(f"{row} row does not run {'west to east' if direction > 0 else 'east to west'}")
    # the north row is shifted by up to one M5 pitch so that its turned pins stay on the tracks
    offsets = [design.um(abs(found[column].getBBox().xMin() - found[7 - column].getBBox().xMin())) for column in range(4)]
    for column, offset in enumerate(offsets):
        if offset > 0.048:
            problems.append(f"T{column} and T{7 - column} are {offset:.3f} um apart in x")
    if found[4].getBBox().yMin() <= found[0].getBBox().yMax():
        problems.append("the north row is not above the south row")
    measured = (f"T0 to T3 {found[0].getOrient()} at y {design.um(found[0].getBBox().yMin()):.2f} um, "
                f"T4 to T7 {found[4].getOrient()} at y {design.um(found[4].getBBox().yMin()):.2f} um, "
                f"columns within {max(offsets):.3f} um")
    return verdict(problems, measured)


def top_macros(design):
    problems = []
    halo = (round(float(design.setting("MACRO_ROWS_HALO_X")) * design.micron),
            round(float(design.setting("MACRO_ROWS_HALO_Y")) * design.micron))
    for inst in design.macros:
        if not inst.isFixed():
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if not inside(inst.getBBox(), design.core):
            problems.append(f"{inst.getName()} is not inside the core")
    keep_outs = []
    for inst in design.macros:
        box = inst.getBBox()
        keep_outs.append(odb.Rect(box.xMin() - halo[0], box.yMin() - halo[1], box.xMax() + halo[0], box.yMax() + halo[1]))
    intruders = [inst.getName() for inst in design.instances if not inst.getMaster().isBlock()
                 and any(overlaps(inst.getBBox(), keep_out) for keep_out in keep_outs)]
    if intruders:
        problems.append(f"{len(intruders):,} cells in the keep-outs, such as {intruders[0]}")
    tile_count = sum(inst.getMaster().getName() == "mf_tile" for inst in design.macros)
    fixed = sum(inst.isFixed() and inside(inst.getBBox(), design.core) for inst in design.macros)
    measured = (f"{fixed} of {len(design.macros)} macros ({tile_count} tiles, {len(design.macros) - tile_count} SRAMs) fixed inside the core, "
                f"{len(intruders)} cells within the {design.um(halo[0]):.2f} x {design.um(halo[1]):.2f} um keep-outs")
    return verdict(problems, measured)


def top_srams(design):
    problems = []
    found = []
    for master, pattern, orientation, side in SRAMS:
        matches = [inst for inst in design.macros
                   if inst.getMaster().getName() == master and re.search(pattern, plain_name(inst.getName()))]
        if len(matches) != 1:
            raise LookupError(f"{len(matches)} instances of {master} match {pattern}")
        inst = matches[0]
        label = pattern.split("[")[0]
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]
        if not pins:
            raise LookupError(f"{label} has no connected signal pin")
        pin_x = sum((box.xMin() + box.xMax()) / 2 for box in pins) / len(pins)
        macro = inst.getBBox()
        facing = "east" if pin_x > (macro.xMin() + macro.xMax()) / 2 else "west"
        found.append(f"{label} {inst.getOrient()} pins {facing}")
        if inst.getOrient() != orientation or facing != side:
            problems.append(f"{label} is {inst.getOrient()} with pins {facing}, not {orientation} with pins {side}")
    srams = [inst for inst in design.macros if inst.getMaster().getName() != "mf_tile"]
    if len(srams) != len(SRAMS):
        problems.append(f"{len(srams)} SRAMs, not {len(SRAMS)}")
    return verdict(problems, ", ".join(found))


def top_pin_sides(design):
    problems = []
    die = design.die
    south_edge, north_edge = spine(design)
    counts = {group: 0 for group, _ in TOP_PIN_GROUPS}
    on_edge = 0
    pins = design.signal_pins()
    for name, boxes in pins:
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        box = boxes[0]
        if box.xMin() != die.xMin():
            problems.append(f"{name} is off the west edge")
            continue
        on_edge += 1
        group = next((group for group, pattern in TOP_PIN_GROUPS if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if group:
            counts[group] += 1
        if group in ("streams", "AXI4-Lite") and name != "s_axil_aclk":
            if not (south_edge <= box.yMin() and box.yMax() <= north_edge):
                problems.append(f"{name} is outside the spine")
    missing = [group for group, count in counts.items() if count == 0]
    if missing:
        problems.append(f"no {', '.join(missing)} pin on the west edge")
    groups = ", ".join(f"{group} {count}" for group, count in counts.items())
    measured = f"{on_edge} of {len(pins)} signal pins on the west edge ({groups}), streams and AXI4-Lite within the spine"
    return verdict(problems, measured)


def top_clock_entry(design):
    problems = []
    found = []
    for name in ("clk", "s_axil_aclk"):
        boxes = [box for bpin in design.port(name).getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise LookupError(f"{name} is not placed")
        box = boxes[0]
        height = design.um(box.yMin() - design.die.yMin())
        found.append(f"{name} at y {height:.2f} um")
        if box.xMin() != design.die.xMin() or height > CHANNEL_UM:
            problems.append(f"{name} is not within {CHANNEL_UM:.0f} um of the southwest corner")
    return verdict(problems, ", ".join(found) + " on the west edge")


TOP_TARGETS = (
    ("aspect", top_aspect),
    ("channels", top_channels),
    ("tile rows", top_tile_rows),
    ("macros", top_macros),
    ("sram orientation", top_srams),
    ("pin sides", top_pin_sides),
    ("clock entry", top_clock_entry),
    ("routing layers", lambda design: routing_layers(design, "M2", "M7", power_only=("M8", "M9"))),
    ("slvt share", slvt_share),
    ("scan flops", scan_flops),
    ("scan chains", lambda design: scan_chains(design, 8 * CHAINS)),
)


def main(level, database, config):
    targets = {"tile": TILE_TARGETS, "top": TOP_TARGETS}[level]
    try:
        design = Design(database, config)
    except Exception as error:
        print(f"FAIL {level} database: could not read ({error!r})")
        return 2
    failures = 0
    for name, measure in targets:
        try:
            passed, measured = measure(design)
        except Exception as error:
            passed, measured = False, f"could not measure ({error!r})"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {measured}")
        failures += not passed
    print(f"{level}: {len(targets) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("tile", "top"):
        print("usage: openroad -python -exit scripts/check_targets.py tile|top DATABASE.odb CONFIG.mk")
        sys.exit(2)
    # openroad -python exits 0 on an uncaught exception, so a crash must fail here
    try:
        status = main(*sys.argv[1:])
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        status = 2
    sys.exit(status)
