#!/usr/bin/env python3
# ============================================================================
# check_pg_netlist.py : netlist with supplies elaborated on the kit's models
# ============================================================================
# The kit's Verilog models have no supply pins, so each cell of the kit's
# abstracts gets a shell with the abstract's supply pins around its model.
# The shells take their supply pins as inputs: as inouts, Icarus took 214 s
# to elaborate 40,000 fill cells, four times as long as for 20,000.
# The netlist is copied with every instance of such a cell renamed to its
# shell, elaborated with Icarus and run for 2 ns. Each shell checks that its
# power pins are 1 and its ground pins 0, and counts itself, so that every
# instance of the netlist is seen to elaborate with its supplies.
#
# Usage: check_pg_netlist.py --work DIR --lef LEF... --model V... NETLIST TOP
# Exit status 1 on any fault, and when a tool or file is missing.

import argparse
import os
import re
import shutil
import subprocess
import sys

TIMEOUT = 3600
SHOWN = 20

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")


class CheckError(Exception):
    pass


def supply_pins(paths):
    """Supply pins of each macro in the abstracts, as (pin, rail)."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pins[macro] = []
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "USE" and pin and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    pins[macro].append((pin, 1 if words[1] == "POWER" else 0))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not pins:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return pins


def model_ports(paths):
    """Ports of each module of the models, as (direction, range, name)."""
    modules = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            order = [word.strip() for word in header.split(",") if word.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(\[[^\]]+\]\s*)?([\w\s,]+);", body):
                for port in declaration.group(3).split(","):
                    directions[port.strip()] = (declaration.group(1), (declaration.group(2) or "").strip())
            if all(port in directions for port in order):
                modules.setdefault(name, [(directions[port][0], directions[port][1], port) for port in order])
            else:
                modules.setdefault(name, None)
    return modules


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def shell(cell, ports, supplies):
    names = [escaped(port) for _, _, port in ports] + [escaped(pin) for pin, _ in supplies]
    lines = [f"module pg_{cell} ({', '.join(names)});"]
    for direction, bits, port in ports:
        lines.append(f"  {direction} {bits + ' ' if bits else ''}{escaped(port)};")
    for pin, _ in supplies:
        lines.append(f"  input {escaped(pin)};")
    connections = ", ".join(f".{escaped(port)}({escaped(port)})" for _, _, port in ports)
    lines.append(f"  {cell} model ({connections});")
    lines.append("  initial begin")
    lines.append("    #1;")
    for pin, rail in supplies:
        lines.append(f"    if ({escaped(pin)} !== 1'b{rail}) "
                     f"$display(\"PGFAULT %m {pin} is %b, {rail} expected\", {escaped(pin)});")
    lines.append("    pg_check.powered = pg_check.powered + 1;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("netlist")
    parser.add_argument("top")
    arguments = parser.parse_args()
    label = arguments.netlist

    faults = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        for path in arguments.lef + arguments.model + [arguments.netlist]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        supplies = supply_pins(arguments.lef)
        ports = model_ports(arguments.model)

        # Shells of the cells that have both an abstract and a model
        os.makedirs(arguments.work, exist_ok=True)
        shells = sorted(cell for cell in supplies if cell in ports)
        unread = [cell for cell in shells if ports[cell] is None]
        if unread:
            raise CheckError(f"cannot read the ports of the models of {unread[:5]}")
        with open(os.path.join(arguments.work, "pg_shells.v"), "w", encoding="utf-8") as handle:
            for cell in shells:
                handle.write(shell(cell, ports[cell], supplies[cell]) + "\n\n")

        # Netlist with each instance on its shell; other cells keep their
        # name, so a cell outside the kit fails to elaborate
        instances = 0
        copy = os.path.join(arguments.work, "pg_netlist.v")
        with open(arguments.netlist, encoding="utf-8") as source, open(copy, "w", encoding="utf-8") as target:
            for line in source:
                match = INSTANCE.match(line)
                if match and match.group(2) not in KEYWORDS:
                    instances += 1
                    if match.group(2) in shells:
                        line = f"{match.group(1)}pg_{match.group(2)}{line[match.end(2):]}"
                target.write(line)
        if not instances:
            raise CheckError(f"{arguments.netlist} has no instance")

        bench = os.path.join(arguments.work, "pg_check.v")
        with open(bench, "w", encoding="utf-8") as handle:
            handle.write("module pg_check;\n"
                         "  integer powered = 0;\n"
                         "  wire power = 1'b1;\n"
                         "  wire ground = 1'b0;\n"
                         f"  {arguments.top} block (.{arguments.power}(power), .{arguments.ground}(ground));\n"
                         "  initial begin\n"
                         "    #2;\n"
                         "    $display(\"PGPOWERED %0d\", powered);\n"
                         "    $finish;\n"
                         "  end\n"
                         "endmodule\n")

        # Elaboration and the run
        program = os.path.join(arguments.work, "pg_check.vvp")
        compile_log = os.path.join(arguments.work, "iverilog.log")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "pg_check", "-o", program,
                   *arguments.model, os.path.join(arguments.work, "pg_shells.v"), copy, bench]
        with open(compile_log, "w", encoding="utf-8") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        with open(compile_log, encoding="utf-8", errors="replace") as handle:
            messages = handle.read().splitlines()
        if status != 0:
            errors = [line for line in messages if "error" in line.lower() and "error(s) during" not in line]
            for line in errors[:SHOWN]:
                unknown = re.search(r"Unknown module type: (\S+)", line)
                faults.append(f"cell {unknown.group(1)} has no model in the kit" if unknown
                              else f"elaboration: {os.path.basename(line)}")
            if not errors:
                faults.append(f"iverilog gave status {status} (see {compile_log})")
            if len(errors) > SHOWN:
                faults.append(f"and {len(errors) - SHOWN} more elaboration errors (see {compile_log})")
        else:
            run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=TIMEOUT)
            lines = run.stdout.splitlines()
            supply_faults = [line.split(" ", 1)[1] for line in lines if line.startswith("PGFAULT ")]
            for fault in supply_faults[:SHOWN]:
                faults.append(f"instance {fault.replace('pg_check.block.', '', 1)}")
            if len(supply_faults) > SHOWN:
                faults.append(f"and {len(supply_faults) - SHOWN} more supply faults")
            counts = [line.split()[1] for line in lines if line.startswith("PGPOWERED ")]
            if run.returncode != 0 or len(counts) != 1:
                faults.append(f"vvp gave status {run.returncode} and no count of instances")
            elif int(counts[0]) != instances:
                faults.append(f"{counts[0]} of {instances} instances elaborated with their supplies")
            elif not faults:
                print(f"ok {label}: {instances} instances of {len(shells)} kit cells elaborate, "
                      f"every supply pin on its rail")
    except (OSError, CheckError, subprocess.TimeoutExpired) as error:
        faults.append(f"cannot check: {error}")

    for fault in faults:
        print(f"FAIL {label}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
