#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extraction.

Reads a routed DEF and a SPEF extracted from the same database, measures each
signal net's routed length on every routing layer and its via count on every
cut layer, and fits by least squares

    C(net) = sum over layers of c_layer * length
    R(net) = sum over layers of r_layer * length + sum over cuts of r_cut * vias

against the SPEF's total capacitance and summed resistance. Writes a Tcl file
of set_layer_rc and set_wire_rc commands that the flow's parasitic estimate
reads in place of the platform's values (LAYER_PARASITICS_FILE).

Usage: fit_layer_rc.py DEF SPEF OUT.tcl [--clock-nets PREFIX ...]
"""

import argparse
import re
import sys

import numpy as np

ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Return {net: (lengths per layer in um, vias per cut)} for routed nets."""
    nets = {}
    dbu = 1000.0
    name = None
    in_nets = False
    statement = []

    def finish(text):
        lengths = dict.fromkeys(ROUTING, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            if "SHAPE" in tokens[:4] or "RECT" in tokens:
                continue
            points = POINT.findall(part)
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                nx = previous[0] if x == "*" else float(x)
                ny = previous[1] if y == "*" else float(y)
                if layer in lengths:
                    lengths[layer] += (abs(nx - previous[0]) + abs(ny - previous[1])) / dbu
                previous = (nx, ny)
            tail = part.rsplit(")", 1)[-1].split()
            via = re.match(r"[Vv]ia(\d)", tail[0]) if tail else None
            if via and f"Via{via.group(1)}" in vias:
                vias[f"Via{via.group(1)}"] += 1
        return lengths, vias

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                statement = []
            statement.append(stripped)
            if stripped.endswith(";") and name is not None:
                text = " ".join(statement)
                if "USE SIGNAL" in text or "USE CLOCK" in text:
                    nets[name] = (finish(text), "USE CLOCK" in text)
                name = None
    return nets


def read_spef(path):
    """Return {net: (total capacitance in pF, summed resistance in kohm)}."""
    names = {}
    result = {}
    c_unit = 1.0
    r_unit = 1.0
    current = None
    section = None
    cap = 0.0
    res = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                current = names.get(key.lstrip("*"), key).replace("\\", "")
                cap = float(fields[2]) * c_unit
                res = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                if current is not None:
                    result[current] = (cap, res)
                current = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    res += float(fields[3]) * r_unit
            elif current is None and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                if index[1:].isdigit():
                    names[index[1:]] = name
    return result


def fit(rows, targets):
    matrix = np.array(rows)
    vector = np.array(targets)
    solution, *_ = np.linalg.lstsq(matrix, vector, rcond=None)
    predicted = matrix @ solution
    error = np.abs(predicted - vector) / np.maximum(vector, 1e-12)
    return solution, float(np.median(error)), float(np.percentile(error, 95))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("out")
    parser.add_argument("--source", default="",
                        help="the run that the extraction comes from, for the header")
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="nets shorter than this (um) are left out of the fit")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    parasitics = read_spef(args.spef_file)
    if not nets or not parasitics:
        sys.exit("fit_layer_rc: no routed nets or no SPEF nets read")

    sets = {False: ([], [], []), True: ([], [], [])}
    missing = 0
    for name, ((lengths, vias), clock) in nets.items():
        total = sum(lengths.values())
        if total < args.min_length:
            continue
        if name not in parasitics:
            missing += 1
            continue
        cap, res = parasitics[name]
        rows_c, rows_r, targets = sets[clock]
        rows_c.append([lengths[layer] for layer in ROUTING])
        rows_r.append([lengths[layer] for layer in ROUTING] + [vias[cut] for cut in CUTS])
        targets.append((cap, res))
    if missing > len(nets) // 100:
        sys.exit(f"fit_layer_rc: {missing} routed nets have no SPEF entry")

    rows_c, rows_r, targets = sets[False]
    caps, cap_median, cap_p95 = fit(rows_c, [t[0] for t in targets])
    ress, res_median, res_p95 = fit(rows_r, [t[1] for t in targets])
    if min(caps) <= 0 or min(ress[:len(ROUTING)]) <= 0:
        sys.exit(f"fit_layer_rc: a fitted value is not positive: {caps} {ress}")

    # Signal and clock wire RC for the placer and the tree: length-weighted
    # means over the layers that each kind of net uses
    def weighted(kind, values):
        rows = np.array(sets[kind][0])
        share = rows.sum(axis=0) / rows.sum()
        return float(share @ np.array(values))

    lines = [
        "# Per-layer wire parasitics for the flow's estimates, fitted by least",
        "# squares to a sign-off extraction of a routed database of this block"
        + (f" ({args.source})." if args.source else "."),
        f"# Generated by scripts/fit_layer_rc.py from {len(targets)} signal nets",
        f"# of at least {args.min_length:g} um; do not edit.",
        f"# Capacitance fit: median error {cap_median:.1%}, 95th percentile {cap_p95:.1%}",
        f"# Resistance fit: median error {res_median:.1%}, 95th percentile {res_p95:.1%}",
        "# Units: kohm/um and pF/um for layers, kohm per cut for vias.",
    ]
    # Metal1 carries only pin stubs, too short to fit: it takes Metal2's values
    lines.append(f"set_layer_rc -layer Metal1 -resistance {ress[0]:.5E} -capacitance {caps[0]:.5E}")
    for index, layer in enumerate(ROUTING):
        lines.append(f"set_layer_rc -layer {layer} -resistance {ress[index]:.5E} -capacitance {caps[index]:.5E}")
    for index, cut in enumerate(CUTS):
        value = max(float(ress[len(ROUTING) + index]), 1e-4)
        lines.append(f"set_layer_rc -via {cut} -resistance {value:.5E}")
    signal_r = weighted(False, ress[:len(ROUTING)])
    signal_c = weighted(False, caps)
    clock_kind = True if sets[True][0] else False
    clock_r = weighted(clock_kind, ress[:len(ROUTING)])
    clock_c = weighted(clock_kind, caps)
    lines.append(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock_r:.5E} -capacitance {clock_c:.5E}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
