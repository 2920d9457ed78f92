#!/usr/bin/env python3
import hashlib
import json
import math
import os
import sys

WORKLOAD = "test=workload"


def fail(message):
    print(f"sustained_tile_power: {message}", file=sys.stderr)
    sys.exit(1)


def tile_power(report_path, odb_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        fail(f"{report_path} is missing; run make ir-sustained-tile first")
    except (OSError, ValueError) as error:
        fail(f"{report_path} unreadable ({error.__class__.__name__})")
    if not isinstance(report, dict):
        fail(f"{report_path} is no report")

    power = (report.get("checks") or {}).get("power") or {}
    if "power" in (report.get("not_run") or []) or power.get("status") != "pass":
        fail(f"{report_path}: power did not pass (status {power.get('status')})")
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if not any(f"on the run {WORKLOAD}," in text for text in totals):
        fail(f"{report_path}: power is not from {WORKLOAD}")

    # a report left from an earlier tile layout would carry a stale figure
    key = os.path.relpath(odb_path)
    recorded = (report.get("inputs") or {}).get(key)
    if recorded is None:
        fail(f"{report_path} does not list {key} among its inputs")
    try:
        with open(odb_path, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
    except OSError as error:
        fail(f"{odb_path} unreadable ({error.__class__.__name__})")
    if digest != recorded:
        fail(f"{report_path} was made on another {key}")

    milliwatts = (report.get("figures") or {}).get("power_mw")
    if isinstance(milliwatts, bool) or not isinstance(milliwatts, (int, float)) or not math.isfinite(milliwatts) or milliwatts <= 0:
        fail(f"{report_path}: power_mw is {milliwatts!r}, not a power above zero")
    return milliwatts


def main():
    if len(sys.argv) != 4:
        fail("usage: sustained_tile_power.py TILE_REPORT TILE_ODB OUT_TOML")
    report_path, odb_path, out_path = sys.argv[1:]

    # no earlier file may outlive a failed run
    if os.path.exists(out_path):
        os.remove(out_path)

    milliwatts = tile_power(report_path, odb_path)
    temporary = out_path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(f"# written by scripts/sustained_tile_power.py from {os.path.relpath(report_path)}\n")
        handle.write("[power.macro_mw]\n")
        handle.write(f"mf_tile = {milliwatts!r}\n")
    os.replace(temporary, out_path)
    print(f"mf_tile counts with {milliwatts:.4g} mW on {WORKLOAD}")


if __name__ == "__main__":
    main()
