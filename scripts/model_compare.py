#!/usr/bin/env python3
# ============================================================================
# model_compare.py : timing model against flat timing, by port group
# ============================================================================
# Reads the port slack that model_slack.tcl wrote for the flat block and for
# its timing model at one corner, and prints for each group of ports the
# largest difference, model less flat, in setup and in hold slack. A
# positive difference means that the model is optimistic.
#
# Usage: model_compare.py CORNER FLAT MODEL
# Exit status 1 if a file is missing or has a line it can't read, or if the
# two name other ports or time a port on one side only.

import re
import sys

GROUPS = (
    ("rx1_*", r"rx1_"),
    ("rx2_*", r"rx2_"),
    ("ref*", r"ref[12]_"),
    ("out*", r"out[12]_"),
    ("ring_in_*", r"ring_in_"),
    ("ring_out_*", r"ring_out_"),
)


def read(path):
    slack = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            port, setup, hold = words
            slack[port] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    if not slack:
        raise ValueError(f"{path} names no port")
    return slack


def main():
    if len(sys.argv) != 4:
        print("usage: model_compare.py CORNER FLAT MODEL", file=sys.stderr)
        return 2
    corner = sys.argv[1]
    try:
        flat, model = read(sys.argv[2]), read(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"model_compare.py: {error}", file=sys.stderr)
        return 1
    if set(flat) != set(model):
        print(f"model_compare.py: the files name other ports: {sorted(set(flat) ^ set(model))[:5]}",
              file=sys.stderr)
        return 1

    faults = 0
    for group, pattern in GROUPS:
        ports = [port for port in flat if re.match(pattern, port)]
        if not ports:
            print(f"model_compare.py: no port in group {group}", file=sys.stderr)
            return 1
        worst = []
        for check in (0, 1):
            largest, where = None, "-"
            for port in ports:
                first, second = flat[port][check], model[port][check]
                if (first is None) != (second is None):
                    print(f"model_compare.py: {port} is timed on one side only", file=sys.stderr)
                    faults += 1
                    continue
                if first is None:
                    continue
                difference = second - first
                if largest is None or abs(difference) > abs(largest):
                    largest, where = difference, port
            worst.append("none" if largest is None else f"{largest:+.3f} ({where})")
        print(f"{corner:6s} {group:12s} setup {worst[0]:32s} hold {worst[1]}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
