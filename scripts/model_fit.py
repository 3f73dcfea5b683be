#!/usr/bin/env python3
# ============================================================================
# model_fit.py : setup and hold views from the written timing model
# ============================================================================
# write_timing_model leaves out the constraints' derates and writes each
# clock-to-output arc from the latest path only. Both views keep every arc
# of the written model. The setup and hold arcs of each port in the slack
# files are moved by the model's slack less flat slack, so that they carry
# the derates and the port's own wire under the constraints' driving cell.
# The hold view also moves each clock-to-output arc down to the earliest
# path, divided by the early cell derate that the chip applies to it.
#
# Usage: model_fit.py --sdc SDC RAW FLAT MODEL SETUP_VIEW HOLD_VIEW
# FLAT and MODEL are model_slack.tcl's files for the flat block and for RAW.

import argparse
import re
import sys

# Columns of model_slack.tcl's files after the port name
COLUMNS = {("setup", "rise"): 0, ("setup", "fall"): 1, ("hold", "rise"): 2, ("hold", "fall"): 3}

CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
EDGE_TYPES = ("rising_edge", "falling_edge")
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}

OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')


class FitError(Exception):
    pass


def read_slack(path):
    slack = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                raise FitError(f"{path}:{number}: unreadable line: {line.strip()}")
            slack[words[0]] = [None if word == "none" else float(word) for word in words[1:]]
    return slack


def early_cell_derate(path):
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["set_timing_derate"] and "-early" in words and "-cell_delay" in words:
                factors = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
                if len(factors) == 1 and len(words) == 4:
                    return float(factors[0])
                raise FitError(f"{path}: a derate on some objects only: {line.strip()}")
    raise FitError(f"{path} sets no early cell derate")


def shifted(line, shift):
    match = VALUES.match(line)
    if not match:
        raise FitError(f"unreadable values line: {line.strip()}")
    numbers = [float(word) for word in match.group(2).split(",")]
    text = ",".join(f"{number + shift:.5f}" for number in numbers)
    return f"{match.group(1)}{text}{match.group(3)}"


def fit(lines, flat, model, derate, hold_view):
    out = []
    stack = []
    pin = None
    timing = None
    arcs = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        opened = OPEN.match(line)
        if opened:
            stack.append(opened.group(1))
            if opened.group(1) == "pin" and "cell" in stack[:-1]:
                pin = opened.group(2)
            if opened.group(1) == "timing" and pin is not None:
                timing = [line]
                continue
        elif CLOSE.match(line):
            if not stack:
                raise FitError("a brace closes no group")
            group = stack.pop()
            if group == "timing" and timing is not None:
                timing.append(line)
                out.extend(fit_timing(pin, timing, flat, model, derate, hold_view, arcs))
                timing = None
                continue
            if group == "pin":
                pin = None
        if timing is not None:
            timing.append(line)
        else:
            out.append(line)
    if stack:
        raise FitError(f"unclosed groups: {stack}")

    missing = sorted(port for port in flat if not any(key[0] == port for key in arcs))
    if missing:
        raise FitError(f"ports timed flat with no arc in the model: {missing[:5]}")
    return out


def fit_timing(pin, lines, flat, model, derate, hold_view, arcs):
    attributes = {}
    for line in lines:
        match = ATTRIBUTE.match(line)
        if match:
            attributes[match.group(1)] = match.group(2)
    kind = attributes.get("timing_type", "combinational")
    if pin not in flat or kind not in CHECK_TYPES and kind not in EDGE_TYPES:
        return lines
    if pin not in model:
        raise FitError(f"{pin} is timed flat but not in the model's slack")
    key = (pin, kind)
    if key in arcs:
        raise FitError(f"{pin} has two {kind} arcs, which one slack can't tell apart")
    arcs[key] = attributes.get("related_pin")
    if kind in EDGE_TYPES and not hold_view:
        return lines

    check = CHECK_TYPES.get(kind, "hold")

    out = []
    table = None
    for line in lines:
        opened = OPEN.match(line)
        if opened:
            table = opened.group(1)
        if "values" in line and table in TABLE_EDGES:
            column = COLUMNS[(check, TABLE_EDGES[table])]
            first, second = flat[pin][column], model[pin][column]
            if first is None or second is None:
                raise FitError(f"{pin} {check} {TABLE_EDGES[table]}: timed on one side only")
            if kind in EDGE_TYPES:
                shift = (first - second) / derate
            else:
                shift = second - first
            line = shifted(line, shift)
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="constraints whose early cell derate the chip applies")
    parser.add_argument("raw")
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("setup_view")
    parser.add_argument("hold_view")
    arguments = parser.parse_args()

    try:
        derate = early_cell_derate(arguments.sdc)
        flat, model = read_slack(arguments.flat), read_slack(arguments.model)
        with open(arguments.raw, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
        setup = fit(lines, flat, model, derate, hold_view=False)
        hold = fit(lines, flat, model, derate, hold_view=True)
    except (OSError, ValueError, FitError) as error:
        print(f"model_fit.py: {error}", file=sys.stderr)
        return 1

    renamed = False
    for number, line in enumerate(hold):
        match = re.match(r"^library\s*\(\s*(\S+?)\s*\)\s*\{\s*$", line)
        if match:
            hold[number] = f"library ({match.group(1)}_hold) {{"
            renamed = True
            break
    if not renamed:
        print(f"model_fit.py: no library line in {arguments.raw}", file=sys.stderr)
        return 1

    for path, text in ((arguments.setup_view, setup), (arguments.hold_view, hold)):
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(text))
    print(f"model_fit.py: {arguments.setup_view} and {arguments.hold_view}, "
          f"{len(flat)} ports fitted, early cell derate {derate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
