#!/usr/bin/env python3
"""Scope of the ECO slice's equivalence stand-in.

The BDD proof of make slice-eco-prove covers a fixed set of flow-hash registers. It stands in for the
sign-off run's equiv item 'registers' only if that item left exactly those registers undecided and
found none different, and every other equiv item passed. This script compares the two: the sign-off
run's report.json and its equiv folder's points.txt (every point that the check did not prove) against
the register list that the BDD proof wrote. Any file that is missing, any line it can't read, or any
difference fails.
"""
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_points(path):
    """Every point of points.txt as (item, name, state)."""
    if not path.is_file():
        fail(f"{path} does not exist")
    points = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = POINT.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        points.append((match["item"], match["name"], match["state"]))
    return points


# one point a line, as the check writes it: its state, the item it belongs to, and its name
POINT = re.compile(r"^(?P<state>undecided|different)\s+(?P<item>\S+)\s+(?P<name>\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--points", type=Path, help="points.txt, if not the run's own")
    parser.add_argument("--registers", required=True, type=Path, help="the BDD proof's register list")
    args = parser.parse_args()

    report_path = args.run / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} does not exist")
    report = json.loads(report_path.read_text())
    equiv = report.get("checks", {}).get("equiv")
    if equiv is None:
        fail(f"{report_path} has no equiv check")
    items = {item["name"]: item for item in equiv.get("items", [])}
    if "registers" not in items:
        fail(f"{report_path}: the equiv check has no item 'registers'")
    others = [name for name, item in items.items() if name != "registers" and item["status"] != "pass"]
    if others:
        fail(f"equiv items other than registers did not pass: {', '.join(others)}")
    text = items["registers"]["text"]
    match = re.match(r"(\d+) of (\d+) registers' next states are undecided", text)
    if items["registers"]["status"] == "pass" or not match:
        fail(f"equiv registers: '{text}' is not a list of undecided registers")
    undecided_count, total = int(match[1]), int(match[2])

    points = read_points(args.points or args.run / "equiv" / "points.txt")
    if not args.registers.is_file():
        fail(f"{args.registers} does not exist")
    proved = {line.strip() for line in args.registers.read_text().splitlines() if line.strip()}
    if not proved:
        fail(f"{args.registers} names no register")

    different = [name for item, name, state in points if state != "undecided"]
    if different:
        fail(f"{len(different)} points differ, which no stand-in covers: {', '.join(different[:5])}")
    registers = {name for item, name, state in points if item == "registers"}
    outside = sorted(f"{item} {name}" for item, name, state in points if item != "registers")
    if outside:
        fail(f"{len(outside)} undecided points are not registers: {', '.join(outside[:5])}")
    uncovered = sorted(registers - proved)
    if uncovered:
        fail(f"{len(uncovered)} undecided registers are not in the BDD proof: {', '.join(uncovered[:5])}")
    unused = sorted(proved - registers)
    if unused:
        fail(f"{len(unused)} registers of the BDD proof are not undecided in the run: {', '.join(unused[:5])}")
    if len(registers) != undecided_count:
        fail(f"points.txt lists {len(registers)} undecided registers, the report {undecided_count}")
    print(f"PASS: the {len(registers)} undecided registers of {total} are exactly the BDD proof's, none differ, "
          f"and every other equiv item passed ({report_path})")


if __name__ == "__main__":
    main()
