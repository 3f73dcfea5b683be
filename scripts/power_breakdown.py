#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : the sign-off command's power by part of the block
# ============================================================================
# Gives the power table of the integration notes. It reads the table of
# power by instance that the sign-off command's power check writes
# (power/instances.tsv in the run's folder) and sums it into parts:
#
#   banks          cells RM_IHPSG13_*
#   registers      flip-flops and latches (sg13g2_*df*, sg13g2_dlh*, sg13g2_dll*)
#   clock network  the tree's buffers and loads (instances named clk*) and
#                  the clock gates (sg13g2_*lgcp*)
#   combinational  every other cell, repair and port buffers among them
#
# Usage: power_breakdown.py RUN_FOLDER
# Exit status 1 if the table is missing, empty or has a line it can't read.

import csv
import re
import sys
from pathlib import Path

PARTS = ("clock network", "registers", "combinational", "banks")


def part_of(instance, cell):
    """Part of the block that an instance belongs to."""
    if cell.startswith("RM_IHPSG13"):
        return "banks"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "registers"
    if instance.startswith("clk") or re.match(r"sg13g2_s?lgcp", cell):
        return "clock network"
    return "combinational"


def main():
    if len(sys.argv) != 2:
        print("usage: power_breakdown.py RUN_FOLDER", file=sys.stderr)
        return 2
    table = Path(sys.argv[1]) / "power" / "instances.tsv"
    if not table.is_file():
        print(f"power_breakdown.py: no table at {table}", file=sys.stderr)
        return 1
    total = dict.fromkeys(PARTS, 0.0)
    count = dict.fromkeys(PARTS, 0)
    leakage = 0.0
    rows = 0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power = float(row["total_w"])
                leak = float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                print(f"power_breakdown.py: unreadable line {rows + 2}: {row}", file=sys.stderr)
                return 1
            part = part_of(row["instance"], row["cell"])
            total[part] += power
            if power > 0:
                count[part] += 1
            leakage += leak
            rows += 1
    if not rows:
        print(f"power_breakdown.py: {table} is empty", file=sys.stderr)
        return 1
    print(f"{'part':16s} {'instances':>10s} {'power (mW)':>11s}")
    for part in PARTS:
        print(f"{part:16s} {count[part]:10d} {total[part] * 1e3:11.2f}")
    print(f"{'total':16s} {rows:10d} {sum(total.values()) * 1e3:11.2f}")
    print(f"{'leakage, in it':16s} {'':10s} {leakage * 1e3:11.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
