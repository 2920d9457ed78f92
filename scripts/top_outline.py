#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_INSET = 1.08
MAX_CHANNEL = 12.0
MIN_CHANNEL = 4.0


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 3)


def tile_size(lef):
    try:
        with open(lef) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"no tile view: {error}")
    macro = re.search(r"MACRO\s+mf_tile\b(.*?)END\s+mf_tile", text, re.S)
    if macro is None:
        sys.exit(f"{lef}: no MACRO mf_tile")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return float(size.group(1)), float(size.group(2))


def outline(lef, spine, edge):
    # two tile rows around the spine set the height, and the width is twice that
    width, height = tile_size(lef)
    die_height = snap_up(2 * edge + 2 * height + spine, ROW_HEIGHT)
    die_width = snap_down(2 * die_height, SITE_WIDTH)
    channel = (die_width - 4 * width) / 5
    if not MIN_CHANNEL <= channel <= MAX_CHANNEL:
        sys.exit(f"tile {width} x {height} um leaves {channel:.2f} um channels")
    return die_width, die_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF of mf_tile")
    parser.add_argument("--spine", type=float, required=True, help="spine height in um")
    parser.add_argument("--edge", type=float, required=True, help="tile to die edge in um")
    parser.add_argument("area", choices=["die", "core"])
    args = parser.parse_args()
    width, height = outline(args.lef, args.spine, args.edge)
    if args.area == "die":
        print(f"0 0 {width:.3f} {height:.3f}")
    else:
        print(f"{CORE_INSET:.3f} {CORE_INSET:.3f} {width - CORE_INSET:.3f} {height - CORE_INSET:.3f}")


if __name__ == "__main__":
    main()
