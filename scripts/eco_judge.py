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

    passed = True
    for name in args.checks.split(","):
        status = checks.get(name, {}).get("status", "not run")
        print(f"eco_judge: {name}: {status}")
        passed = passed and status == "pass"
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
