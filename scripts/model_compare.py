#!/usr/bin/env python3
# ============================================================================
# model_compare.py : timing model against flat timing, by port group
# ============================================================================
# Reads the port slack that model_slack.tcl wrote for the flat block and for
# its timing model at one corner, and prints for each group of ports the
# largest difference, model less flat, in setup and in hold slack over both
# data edges. A positive difference means that the model is optimistic.
#
# Usage: model_compare.py [--optimistic NS --pessimistic NS] CORNER FLAT MODEL
# With the limits, every port and check past them is a FAIL line, and a last
# line says ok when there is none. Exit status 1 on a fault, on a file that
# is missing or has a line it can't read, or when the two name other ports
# or time a port on one side only.

import argparse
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

# Columns after the port name
CHECKS = (("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall"))


def read(path):
    slack = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 1 + len(CHECKS):
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            try:
                values = tuple(None if value == "none" else float(value) for value in words[1:])
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}") from None
            slack[words[0]] = values
    if not slack:
        raise ValueError(f"{path} names no port")
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--optimistic", type=float, help="largest optimism allowed, ns")
    parser.add_argument("--pessimistic", type=float, help="largest pessimism allowed, ns")
    parser.add_argument("corner")
    parser.add_argument("flat")
    parser.add_argument("model")
    arguments = parser.parse_args()
    limited = arguments.optimistic is not None or arguments.pessimistic is not None
    if limited and (arguments.optimistic is None or arguments.pessimistic is None):
        parser.error("--optimistic and --pessimistic go together")

    corner = arguments.corner
    try:
        flat, model = read(arguments.flat), read(arguments.model)
    except (OSError, ValueError) as error:
        print(f"FAIL model_compare.py: {error}")
        return 1
    if set(flat) != set(model):
        print(f"FAIL model_compare.py: the files name other ports: {sorted(set(flat) ^ set(model))[:5]}")
        return 1

    faults = []
    grouped = set()
    for group, pattern in GROUPS:
        ports = [port for port in flat if re.match(pattern, port)]
        grouped.update(ports)
        worst = {}
        for port in ports:
            for column, (check, edge) in enumerate(CHECKS):
                first, second = flat[port][column], model[port][column]
                if (first is None) != (second is None):
                    faults.append(f"{port} {check} {edge}: timed on one side only")
                    continue
                if first is None:
                    continue
                difference = second - first
                if limited and (difference > arguments.optimistic or -difference > arguments.pessimistic):
                    kind = "optimistic" if difference > 0 else "pessimistic"
                    faults.append(f"{port} {check} {edge}: model {kind} by {abs(difference):.3f} ns "
                                  f"(flat {first:+.3f}, model {second:+.3f})")
                if check not in worst or abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port)
        if not ports:
            continue
        cells = [f"{worst[check][0]:+.3f} ({worst[check][1]})" if check in worst else "none"
                 for check in ("setup", "hold")]
        print(f"{corner:6s} {group:12s} setup {cells[0]:32s} hold {cells[1]}")

    others = sorted(set(flat) - grouped)
    if others:
        faults.append(f"ports in no group: {others[:5]}")
    if not grouped:
        faults.append("no port in any group")

    for fault in faults:
        print(f"FAIL {corner}: {fault}")
    if faults:
        return 1
    if limited:
        print(f"ok {corner}: every port within {arguments.optimistic:.3f} ns optimistic "
              f"and {arguments.pessimistic:.3f} ns pessimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
