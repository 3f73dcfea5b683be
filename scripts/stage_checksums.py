#!/usr/bin/env python3
# ============================================================================
# stage_checksums.py : stage databases against the recorded checksums
# ============================================================================
# Usage:
#   stage_checksums.py table  RESULTS
#   stage_checksums.py record RESULTS RECORD --run NAME
#   stage_checksums.py check  RESULTS RECORD [--files FILE,...]
# RESULTS is the flow's results folder of the design (holding base/, eco/,
# eco2/ and eco3/ where the closure made them). Exit status: 0 pass, 1 a
# checksum differs, 2 the check could not run.
#
# From global routing on, the database numbers pin access points in the
# order that the router's threads finish, so two equal layouts give other
# bytes. Those stages are compared as the DEF that OpenROAD writes from
# them. A GDS is compared with its BGNLIB and BGNSTR dates cleared, since
# the stream writer stamps the time of the run.

import argparse
import concurrent.futures
import hashlib
import os
import platform
import shutil
import subprocess
import sys
import tempfile

# Each stage's result in flow order, and the form that is compared
STAGE_FILES = {
    "base/1_2_yosys.v":           "bytes",
    "base/1_synth.odb":           "bytes",
    "base/2_1_floorplan.odb":     "bytes",
    "base/2_4_floorplan_pdn.odb": "bytes",
    "base/3_3_place_gp.odb":      "bytes",
    "base/3_4_place_resized.odb": "bytes",
    "base/3_5_place_dp.odb":      "bytes",
    "base/4_1_cts.odb":           "bytes",
    "base/5_1_grt.odb":           "def",
    "base/5_2_route.odb":         "def",
    "base/6_final.odb":           "def",
    "eco/6_final.odb":            "def",
    "eco2/6_final.odb":           "def",
    "eco3/6_final.odb":           "def",
    "eco/6_final.gds":            "gds",
    "eco2/6_final.gds":           "gds",
    "eco3/6_final.gds":           "gds",
}

# GDS record types whose data holds the dates
GDS_DATED = (0x01, 0x05)

# The flow's elapsed table prints the same 20 digits
DIGITS = 20


def fail(message):
    print(f"stage_checksums ERROR: {message}")
    sys.exit(2)


def checksum(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:DIGITS]


def gds_checksum(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if len(header) < 4:
                break
            length = int.from_bytes(header[:2], "big")
            if length == 0:
                break
            if length < 4:
                raise ValueError(f"{path}: GDS record of {length} bytes")
            data = handle.read(length - 4)
            if header[2] in GDS_DATED:
                data = bytes(len(data))
            digest.update(header)
            digest.update(data)
    return digest.hexdigest()[:DIGITS]


def def_checksum(path):
    openroad = shutil.which("openroad")
    if not openroad:
        raise RuntimeError("openroad not found")
    folder = tempfile.mkdtemp(prefix="stage_checksums_")
    try:
        script = os.path.join(folder, "write_def.tcl")
        output = os.path.join(folder, "stage.def")
        with open(script, "w", encoding="utf-8") as handle:
            handle.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_def {{{output}}}\n")
        result = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(output):
            raise RuntimeError(f"openroad could not write the DEF of {path}: {result.stdout[-400:]}{result.stderr[-400:]}")
        return checksum(output)
    finally:
        shutil.rmtree(folder, ignore_errors=True)


FORMS = {"bytes": checksum, "gds": gds_checksum, "def": def_checksum}


def built(results, names):
    if not os.path.isdir(results):
        fail(f"{results} is not a folder")
    jobs = {}
    workers = int(os.environ.get("CHECKSUM_JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for name in names:
            path = os.path.join(results, name)
            if os.path.isfile(path):
                jobs[name] = pool.submit(FORMS[STAGE_FILES[name]], path)
        found = {}
        for name, job in jobs.items():
            try:
                found[name] = job.result()
            except (OSError, RuntimeError, ValueError) as error:
                fail(str(error))
    return found


def machine():
    model = platform.processor() or "unknown processor"
    try:
        with open("/proc/cpuinfo", encoding="utf-8") as handle:
            for line in handle:
                if line.startswith("model name"):
                    model = line.split(":", 1)[1].strip()
                    break
    except OSError:
        pass
    return f"{model}, {os.cpu_count()} cores"


def read_record(record):
    if not os.path.isfile(record):
        fail(f"{record} is missing")
    entries = {}
    with open(record, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in STAGE_FILES or len(fields[1]) != DIGITS:
                fail(f"{record}:{number}: cannot read '{line.rstrip()}'")
            entries[fields[0]] = fields[1]
    if not entries:
        fail(f"{record} holds no checksum")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["table", "record", "check"])
    parser.add_argument("results")
    parser.add_argument("record", nargs="?")
    parser.add_argument("--run", help="name of the run that the record comes from")
    parser.add_argument("--files", help="comma-separated stage files to check or record (default: all)")
    arguments = parser.parse_args()

    names = list(STAGE_FILES)
    if arguments.files:
        names = arguments.files.split(",")
        unknown = [name for name in names if name not in STAGE_FILES]
        if unknown:
            fail(f"not a stage file: {', '.join(unknown)}")
    elif arguments.action == "check" and arguments.record:
        names = [name for name in STAGE_FILES if name in read_record(arguments.record)]
    found = built(arguments.results, names)

    if arguments.action == "table":
        print(f"{'file':28s} {'form':6s} sha1 [0:{DIGITS})")
        for name, value in found.items():
            print(f"{name:28s} {STAGE_FILES[name]:6s} {value}")
        return 0

    if not arguments.record:
        fail(f"{arguments.action} needs a record file")

    if arguments.action == "record":
        if not arguments.run:
            fail("record needs --run")
        if not found:
            fail(f"no stage file in {arguments.results}")
        with open(arguments.record, "w", encoding="utf-8") as handle:
            handle.write(f"# Generated by scripts/stage_checksums.py from run {arguments.run}; do not edit\n")
            handle.write(f"# Machine: {machine()}\n")
            handle.write("# Databases from global routing on as their DEF, GDS without its dates\n")
            for name, value in found.items():
                handle.write(f"{name:28s} {value}\n")
        print(f"stage_checksums: {len(found)} checksums of run {arguments.run} written to {arguments.record}")
        return 0

    recorded = read_record(arguments.record)
    names = arguments.files.split(",") if arguments.files else list(recorded)
    differ = 0
    for name in names:
        if name not in recorded:
            fail(f"{name} is not in {arguments.record}")
        if name not in found:
            fail(f"{name} was not built in {arguments.results}")
        if found[name] == recorded[name]:
            print(f"ok    {name:28s} {found[name]}")
        else:
            print(f"FAIL  {name:28s} {found[name]}, recorded {recorded[name]}")
            differ += 1
    if differ:
        print(f"stage_checksums: {differ} of {len(names)} stage files differ from {arguments.record}")
        return 1
    print(f"stage_checksums: {len(names)} of {len(names)} stage files equal {arguments.record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
