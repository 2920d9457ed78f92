#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
RAILS = ("VDD", "VSS")
WORKLOAD = "test=virus"
LAYOUT_SUFFIXES = (".gds", ".odb", ".lef", ".lib", ".spef")
PERCENT = re.compile(r"\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*%")


def read_level(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        return None, {}, f"{path} is missing"
    except (OSError, ValueError) as error:
        return None, {}, f"{path} unreadable ({error.__class__.__name__})"
    if not isinstance(report, dict):
        return None, {}, f"{path} is no report"

    # finished runs only
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN", "FAIL", "PARTIAL"):
        return report, {}, f"{path} has verdict {verdict}"
    checks = report.get("checks") or {}
    not_run = report.get("not_run") or []
    for name in ("power", "ir"):
        if name in not_run or name not in checks:
            return report, {}, f"{path}: {name} did not run"
    ir = checks["ir"]
    if ir.get("status") not in ("pass", "fail", "open"):
        return report, {}, f"{path}: ir is {ir.get('status')}"

    # a sustained run (-D workload=workload) reports a lower drop, so its report must not count
    totals = [item.get("text", "") for item in checks["power"].get("items", []) if item.get("name") == "total"]
    if not any(re.search(rf"\brun {WORKLOAD}(,|$)", text) for text in totals):
        return report, {}, f"{path}: power is not from {WORKLOAD}"

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = PERCENT.match(item.get("text", ""))

        # one unparsed item spoils the rail
        if match is None or drops.get(rail, 0.0) is None:
            drops[rail] = None
        else:
            drops[rail] = max(float(match.group(1)), drops.get(rail, 0.0))
    return report, drops, None


def layout_mismatch(tile, top):
    tile_inputs = tile.get("inputs") or {}
    top_inputs = top.get("inputs") or {}
    shared = [path for path in tile_inputs if path in top_inputs and path.endswith(LAYOUT_SUFFIXES)]
    if not shared:
        return "the top names none of the tile's layout files"
    changed = [path for path in shared if tile_inputs[path] != top_inputs[path]]
    if changed:
        return f"the top read another {changed[0]}"
    return None


def show(value):
    return "-" if value is None else f"{value:.4f}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_budget.py TILE_REPORT.json TOP_REPORT.json")
    tile_path, top_path = sys.argv[1:]

    tile, tile_drops, tile_problem = read_level(tile_path)
    top, top_drops, top_problem = read_level(top_path)
    common_problem = tile_problem or top_problem
    if not common_problem:
        common_problem = layout_mismatch(tile, top)

    print(f"{'rail':<5} {'tile_pct':>9} {'top_pct':>9} {'sum_pct':>9} {'x1.25_pct':>9}  verdict (limit {LIMIT_PCT:g}%)")
    failed = False
    for rail in list(RAILS) + sorted((set(tile_drops) | set(top_drops)) - set(RAILS)):
        tile_drop = tile_drops.get(rail)
        top_drop = top_drops.get(rail)
        total = scaled = None
        problem = common_problem
        if problem is None and tile_drop is None:
            problem = f"no drop/{rail} figure in {tile_path}"
        if problem is None and top_drop is None:
            problem = f"no drop/{rail} figure in {top_path}"
        if tile_drop is not None and top_drop is not None:
            total = tile_drop + top_drop
            scaled = total * POWER_FACTOR
        if problem:
            verdict = f"FAIL ({problem})"
        elif scaled > LIMIT_PCT:
            verdict = "FAIL"
        else:
            verdict = "PASS"
        failed = failed or verdict != "PASS"
        print(f"{rail:<5} {show(tile_drop):>9} {show(top_drop):>9} {show(total):>9} {show(scaled):>9}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
