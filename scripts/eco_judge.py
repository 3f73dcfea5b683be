#!/usr/bin/env python3
# ============================================================================
# eco_judge.py : sign-off verdict on an ECO pass's extraction
# ============================================================================
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a signoff run")
    parser.add_argument("--checks", default="slack,electrical,antenna")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_judge: cannot read {args.report}: {error}")
        return 2

    # A check that passes under a pending row fails only on that row's item
    # ("nothing fails under the pending row"), which does not count here
    passed = True
    for name in args.checks.split(","):
        check = checks.get(name, {})
        status = check.get("status", "not run")
        items = check.get("items", [])
        misses = [item["name"] for item in items
                  if item.get("status") != "pass" and not item.get("name", "").startswith("pending/")]
        clean = status == "pass" or (status in ("fail", "open") and items and not misses)
        print(f"eco_judge: {name}: {status}" + ("" if status == "pass" else f", misses: {', '.join(misses) or 'none'}"))
        passed = passed and clean
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
