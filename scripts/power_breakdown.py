import json
import math
import os
import re
import sys
import tomllib

import odb

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE = "mf_tile"
TOP = "enschede_mf"
RUNS = (("virus", "", "virus"), ("sustained", "_sustained", "workload"))
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.005

REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
LIBRARY_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)")
CLOCK_NAMES = ("clkbuf_", "clkload", "clock_", "delaybuf_")
HOLD = re.compile(r"(hold_mend_|hold)\d+")
PORT = re.compile(r"(input|output|scan_in_buffer_|scan_out_buffer_)\d+")
TAP = re.compile(r"(bcast_tap_)\d+_\d+(w\d*)?")
REPAIR = re.compile(r"(place|wire|rebuffer|split|load_slew|max_length|max_cap|delaybuf|clone)\d*")
SYNTHESIS = re.compile(r"_\d+_")
SPARE = re.compile(r"spare_g\d+_\d+_[a-z]+\d+")

# class and the prefixes that it takes, where they are not read from the data
CLASSES = {"registers": "DFF*, SDF*, DHL*, DLL* cells", "clock gates": "ICG* cells", "clock buffers": None,
           "hold buffers": None, "port buffers": None, "broadcast taps": None, "other repair buffers": None,
           "logic": "every other standard cell", "SRAMs": "fakeram*, power.macro_mw included", "tiles": None,
           "spare cells": "spare_*, tied and unclocked for metal-only changes",
           "physical cells": None}


class BreakdownError(Exception):
    pass


def read_text(path, size=-1):
    try:
        with open(path, "rb") as handle:
            return handle.read(size)
    except OSError as error:
        raise BreakdownError(f"{path} is missing or unreadable ({error.strerror})")


def read_figures(path, workload):
    try:
        report = json.loads(read_text(path))
        power = report["checks"]["power"]
        figures = {name: float(report["figures"][name]) for name in ("power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path} holds no power figures ({error.__class__.__name__})")
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if not any(f"on the run test={workload}," in text for text in totals):
        raise BreakdownError(f"{path}: power is not from test={workload}")
    return figures


def read_instances(path):
    lines = read_text(path).decode(errors="replace").splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise BreakdownError(f"{path}: the header is not {' '.join(COLUMNS)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or fields[0] in instances:
                raise ValueError
            milliwatts = 1000.0 * float(fields[5])
            if not math.isfinite(milliwatts):
                raise ValueError
        except ValueError:
            raise BreakdownError(f"{path} line {number}: unparsed {line!r}")
        instances[fields[0]] = (fields[1], milliwatts)
    return instances


def macro_adders(name):
    # sign-off adds power.macro_mw to each SRAM
    adders = {}
    for path in (f"signoff/{name}.limits.toml", f"signoff/{name}.toml"):
        try:
            config = tomllib.loads(read_text(os.path.join(REPOSITORY, path)).decode())
        except ValueError as error:
            raise BreakdownError(f"{path} unparsed ({error})")
        adders.update(config.get("power", {}).get("macro_mw", {}))
    return adders


def classify(inst):
    name = inst.getName().replace("\\", "")
    leaf = name.rsplit("/", 1)[-1]
    master = inst.getMaster()
    cell = master.getName()
    kind = master.getType()

    if kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
        return "physical cells", re.match(r"[A-Z]*", cell)[0] + "*"
    if kind == "BLOCK" and cell == TILE:
        return "tiles", None
    if kind == "BLOCK" and cell.startswith("fakeram"):
        return "SRAMs", None
    if not LIBRARY_CELL.fullmatch(cell):
        raise BreakdownError(f"{name} ({cell}, {kind}) fits no class")
    # spare gates, buffers, flops and ties draw only leakage until a change uses them
    if SPARE.fullmatch(leaf):
        return "spare cells", None
    if REGISTER.match(cell):
        return "registers", None
    if cell.startswith("ICG"):
        return "clock gates", None
    if master.isSequential():
        raise BreakdownError(f"{name} ({cell}) is sequential, but neither a register nor a clock gate")
    if not BUFFER.match(cell):
        return "logic", None

    # dummy loads of the tree builder drive no net, so they go by name
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
    on_clock = any(net is not None and net.getSigType() == "CLOCK" for net in outputs)
    named = next((prefix for prefix in CLOCK_NAMES if name.startswith(prefix) or leaf.startswith(prefix)), None)
    if on_clock or named:
        return "clock buffers", f"{named}*" if named else "others on a clock net"
    for label, pattern in (("hold buffers", HOLD), ("port buffers", PORT), ("broadcast taps", TAP),
                           ("other repair buffers", REPAIR)):
        match = pattern.fullmatch(leaf)
        if match:
            return label, match[1] + "*"
    if SYNTHESIS.fullmatch(leaf):
        return "logic", None
    raise BreakdownError(f"buffer {name} ({cell}) fits no class")


def breakdown(build, name, tile_powers):
    folders = [f"{build}/signoff/{name}{suffix}" for _, suffix, _ in RUNS]
    figures = [read_figures(f"{folder}/report.json", workload) for folder, (_, _, workload) in zip(folders, RUNS)]
    powers = [read_instances(f"{folder}/power/instances.tsv") for folder in folders]

    path = f"{folders[0]}/layout/final.odb"
    # read_db aborts the whole process on a file that is no database
    if read_text(path, 8) != b"EHTABDAN":
        raise BreakdownError(f"{path} is no OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise BreakdownError(f"{path} holds no block")

    rows = {label: {"count": 0, "mw": [0.0, 0.0], "prefixes": set()} for label in CLASSES}
    adders = macro_adders(name)
    instances = database.getChip().getBlock().getInsts()
    for inst in instances:
        instance = inst.getName().replace("\\", "")
        cell = inst.getMaster().getName()
        if any(power.get(instance, (None,))[0] != cell for power in powers):
            raise BreakdownError(f"{instance} ({cell}) of {path} lacks a power in one of the runs")
        label, prefix = classify(inst)
        row = rows[label]
        row["count"] += 1
        row["prefixes"] |= {prefix} - {None}
        for index, power in enumerate(powers):
            row["mw"][index] += power[instance][1] + (adders.get(cell, 0.0) if label == "SRAMs" else 0.0)
    if any(len(power) != len(instances) for power in powers):
        raise BreakdownError(f"{path} holds {len(instances)} instances, the runs {len(powers[0])} and {len(powers[1])}")

    # Sign-off counts a tile at the power of its virus run unless power.macro_mw names another
    # figure. The run is found from the macro power, so that a sustained top that counted its
    # tiles at the virus power shows as such.
    tiles = rows["tiles"]
    if tiles["count"]:
        counted = []
        for index, (run, _, _) in enumerate(RUNS):
            each = (figures[index]["macro_power_mw"] - rows["SRAMs"]["mw"][index]) / tiles["count"]
            found = [tile_run for tile_run, power in tile_powers.items()
                     if abs(power - each) * tiles["count"] < TOLERANCE_MW]
            if not found:
                raise BreakdownError(f"the {run} run of {name} counts {each:.4f} mW a tile, which no {TILE} run gave")
            tiles["mw"][index] = tiles["count"] * tile_powers[found[0]]
            counted.append(found[0])
        tiles["prefixes"] = {f"{TILE}, each at its {counted[0]} run's power, sustained at its {counted[1]} run's"}

    totals = [sum(row["mw"][index] for row in rows.values()) for index in range(2)]
    for index, (run, _, _) in enumerate(RUNS):
        if abs(totals[index] - figures[index]["power_mw"]) > TOLERANCE_MW:
            raise BreakdownError(f"the classes of {name} add up to {totals[index]:.4f} mW in the {run} run, "
                                 f"sign-off gives {figures[index]['power_mw']:.4f} mW")

    lines = [f"{name}: sign-off power by cell class, runs {folders[0]} (test=virus) and {folders[1]} (test=workload)",
             f"{'class':<21} {'count':>7} {'virus_mw':>9} {'sust_mw':>9} {'virus_%':>7} {'sust_%':>7}  prefixes"]
    for label in CLASSES:
        row = rows[label]
        if row["count"] or label not in ("SRAMs", "tiles"):
            shares = [100.0 * row["mw"][index] / totals[index] for index in range(2)]
            prefixes = CLASSES[label] or ", ".join(sorted(row["prefixes"])) or "-"
            lines.append(f"{label:<21} {row['count']:>7} {row['mw'][0]:>9.3f} {row['mw'][1]:>9.3f} "
                         f"{shares[0]:>7.1f} {shares[1]:>7.1f}  {prefixes}")
    lines.append(f"{'total':<21} {len(instances):>7} {totals[0]:>9.3f} {totals[1]:>9.3f} {100.0:>7.1f} {100.0:>7.1f}  "
                 f"sign-off gives {figures[0]['power_mw']:.3f} and {figures[1]['power_mw']:.3f} mW")
    return lines, rows


def main():
    if len(sys.argv) != 3:
        raise BreakdownError("usage: openroad -python -exit scripts/power_breakdown.py BUILD OUT")
    build, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    for stale in [f"{out}/{name}.txt" for name in (TILE, TOP) if os.path.exists(f"{out}/{name}.txt")]:
        os.remove(stale)

    tile_powers = {run: read_figures(f"{build}/signoff/{TILE}{suffix}/report.json", workload)["power_mw"]
                   for run, suffix, workload in RUNS}
    tile_lines, tile_rows = breakdown(build, TILE, tile_powers)
    top_lines, top_rows = breakdown(build, TOP, tile_powers)
    for name, lines in ((TILE, tile_lines), (TOP, top_lines)):
        with open(f"{out}/{name}.txt", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines) + "\n")

    copies = top_rows["tiles"]["count"]
    tile_holds, top_holds = tile_rows["hold buffers"]["count"], top_rows["hold buffers"]["count"]
    print(f"hold buffers over both levels: {copies} x {tile_holds} + {top_holds} = {copies * tile_holds + top_holds}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL power breakdown: {error if isinstance(error, BreakdownError) else repr(error)}")
        sys.exit(1)
