import argparse
import os
import sys

import odb

# openroad -python exits without flushing a block-buffered stdout
sys.stdout.reconfigure(line_buffering=True)

SLVT_LIMIT = 35.0
UTILIZATION_LIMIT = 53.0


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu**2


def physical_only(master):
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP")


def load(path):
    if not os.path.exists(path):
        print(f"FAIL: {path} does not exist")
        os._exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL: {path} holds no design")
        os._exit(1)
    return chip.getBlock()


def mix(block):
    dbu = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "slvt": 0, "lvt": 0, "rvt": 0, "other": 0, "taps": 0, "fill": 0, "macros": 0,
               "cell_area": 0.0, "tap_area": 0.0, "macro_area": 0.0, "unplaced": 0, "blocks": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            figures["unplaced"] += 1
        if master.isBlock():
            figures["macros"] += 1
            figures["macro_area"] += area(master, dbu)
            figures["blocks"][master.getName()] = figures["blocks"].get(master.getName(), 0) + 1
        elif master.isFiller() or master.getType() == "CORE_SPACER":
            figures["fill"] += 1
        elif physical_only(master):
            figures["taps"] += 1
            figures["tap_area"] += area(master, dbu)
        else:
            figures["cells"] += 1
            figures["cell_area"] += area(master, dbu)
            name = master.getName()
            if name.endswith("_SL"):
                figures["slvt"] += 1
            elif name.endswith("_L"):
                figures["lvt"] += 1
            elif name.endswith("_R"):
                figures["rvt"] += 1
            else:
                figures["other"] += 1
    core = block.getCoreArea()
    figures["core_area"] = core.dx() * core.dy() / dbu**2
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--block", action="append", default=[], help="database of a hardened block the design places")
parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
parser.add_argument("--utilization-limit", type=float, default=UTILIZATION_LIMIT)
parser.add_argument("--judge", choices=["core", "free"], default="core",
                    help="core: cells, taps and macros over the core; free: cells and taps over the core less the macros")
args = parser.parse_args(sys.argv[1:])

failures = []
block = load(args.database)
figures = mix(block)
name = block.getName()
if figures["cells"] == 0 or figures["core_area"] <= 0:
    print(f"FAIL: {args.database} has no standard cells or no core")
    os._exit(1)
if figures["unplaced"]:
    failures.append(f"{figures['unplaced']} instances are not placed")
if figures["other"]:
    failures.append(f"{figures['other']} standard cells have no threshold suffix")

share = 100.0 * figures["slvt"] / figures["cells"]
utilization = 100.0 * (figures["cell_area"] + figures["tap_area"] + figures["macro_area"]) / figures["core_area"]
free = figures["core_area"] - figures["macro_area"]
density = 100.0 * (figures["cell_area"] + figures["tap_area"]) / free if free > 0 else float("inf")
print(f"{name}: {figures['cells']} standard cells ({figures['lvt']} LVT, {figures['rvt']} RVT, {figures['slvt']} SLVT), "
      f"{figures['taps']} taps, {figures['fill']} fill, {figures['macros']} macros")
print(f"{name}: SLVT share {share:.1f}% of standard cells (limit {args.slvt_limit:.1f}%)")
print(f"{name}: {figures['cell_area']:.1f} um2 of cells, {figures['tap_area']:.1f} um2 of taps, "
      f"{figures['macro_area']:.1f} um2 of macros in a core of {figures['core_area']:.1f} um2")
judged = utilization if args.judge == "core" else density
print(f"{name}: utilization {utilization:.1f}%" + (f" (limit {args.utilization_limit:.1f}%)" if args.judge == "core" else ""))
print(f"{name}: cells and taps over the core less the macros {density:.1f}%"
      + (f" (limit {args.utilization_limit:.1f}%)" if args.judge == "free" else ""))
if share > args.slvt_limit:
    failures.append(f"SLVT share {share:.1f}% is above {args.slvt_limit:.1f}%")
if judged > args.utilization_limit:
    kind = "utilization" if args.judge == "core" else "utilization outside the macros"
    failures.append(f"{kind} {judged:.1f}% is above {args.utilization_limit:.1f}%")

# with hardened blocks, the share over every standard cell of the chip
if args.block:
    cells = figures["cells"]
    slvt = figures["slvt"]
    for path in args.block:
        inner_block = load(path)
        inner = mix(inner_block)
        copies = figures["blocks"].get(inner_block.getName(), 0)
        if copies == 0:
            failures.append(f"{name} places no {inner_block.getName()}")
            continue
        inner_share = 100.0 * inner["slvt"] / inner["cells"]
        print(f"{inner_block.getName()}: {inner['cells']} standard cells, {inner['slvt']} SLVT ({inner_share:.1f}%), "
              f"placed {copies} times")
        cells += copies * inner["cells"]
        slvt += copies * inner["slvt"]
    whole = 100.0 * slvt / cells
    print(f"{name} with its blocks: SLVT share {whole:.1f}% of {cells} standard cells (limit {args.slvt_limit:.1f}%)")
    if whole > args.slvt_limit:
        failures.append(f"SLVT share with the blocks {whole:.1f}% is above {args.slvt_limit:.1f}%")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    os._exit(1)
print(f"PASS: {name} within {args.slvt_limit:.1f}% SLVT and {args.utilization_limit:.1f}% utilization")
os._exit(0)
