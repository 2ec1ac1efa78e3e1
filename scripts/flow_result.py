#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def slacks(log):
    found = {}
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"worst slack (max|min) (-?\d+(?:\.\d+)?)", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold a routed level's router violations and slack to zero.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True, help="the router's report of the last routing stage")
    parser.add_argument("--log", required=True, help="the final stage's log, with the extracted slack")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    drc = Path(args.drc)
    log = Path(args.log)
    for path in (drc, log, Path(args.pending)):
        if not path.is_file():
            print(f"FAIL input {path} is missing")
            return 1

    waived = pending_keys(args.pending)
    failures = 0

    # router violations
    violations = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type:"))
    key = f"{args.level}_router_drc"
    status = "pass" if violations == 0 else ("pending" if key in waived else "FAIL")
    print(f"{status} router_drc {violations} violations ({drc})")
    failures += status == "FAIL"

    # extracted slack of the final stage, in ps
    found = slacks(log)
    for kind, name in (("max", "setup"), ("min", "hold")):
        if kind not in found:
            print(f"FAIL {name} no 'worst slack {kind}' line in {log}")
            failures += 1
            continue
        key = f"{args.level}_routed_{name}"
        slack = found[kind]
        status = "pass" if slack >= 0 else ("pending" if key in waived else "FAIL")
        print(f"{status} {name} {slack:.2f} ps")
        failures += status == "FAIL"

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
