#!/usr/bin/env python3
import argparse
import concurrent.futures
import datetime
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# sign-off's port window for ASAP7: a share of the period, or a floor where that is larger
WINDOW_SHARE = 0.05
WINDOW_FLOOR_PS = 30.0

LINES = {
    "unloaded": re.compile(r"^unloaded port: (\S+)$"),
    "unannotated": re.compile(r"^unannotated driver: (\S+)$"),
    "partial": re.compile(r"^partially annotated driver: (\S+)$"),
    "annotation": re.compile(r"^annotation: (\d+) unannotated drivers, (\d+) partially annotated, (\d+) unloaded ports$"),
    "slack": re.compile(r"^(setup|hold): wns (\S+) ps, tns (\S+) ps, failing endpoints (\d+)$"),
    "path": re.compile(r"^(setup|hold) path: slack (\S+) ps, from (\S+) to (\S+)$"),
    "clock": re.compile(r"^clock (\S+): period (\S+) ps, registers (\d+), mean (\S+) ps$"),
    "port": re.compile(r"^port clock (\S+) (\S+): registers (\d+), min (\S+), max (\S+), mean (\S+), "
                       r"farthest (\S+) ps at (\S+)$"),
    "done": re.compile(r"^done$"),
}


def arguments():
    parser = argparse.ArgumentParser(description="flat timing of fmon_top with its slices")
    parser.add_argument("--top-netlist", default="build/flow/fmon_top/6_final.v")
    parser.add_argument("--top-spef", default="build/flow/fmon_top/6_final.spef")
    parser.add_argument("--slice-netlist", default="build/flow/fmon_slice/6_final.v")
    parser.add_argument("--slice-spef", default="build/flow/fmon_slice/6_final.spef",
                        help="read for the slice level and for every instance without --instance-spef")
    parser.add_argument("--instance-spef", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--slice-views", default="build/flow/fmon_slice/views")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--flat-only", action="store_true", help="leave out the port registers of each level")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    return parser.parse_args()


def slice_instances(netlist):
    return re.findall(r"^\s*fmon_slice\s+(u_slice\d+)\s*\(", netlist.read_text(), re.M)


def tcl_word(text):
    return "{" + str(text) + "}"


def run_session(session, settings, timeout):
    folder = session["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"set {key} {tcl_word(value)}" for key, value in settings.items()]
    lines.append(f"set report_dir {tcl_word(folder)}")
    lines.append(f"source {tcl_word(ROOT / 'scripts/flat_timing.tcl')}")
    (folder / "session.tcl").write_text("\n".join(lines) + "\n")
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "session.tcl"], cwd=folder,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            session["status"] = result.returncode
        except subprocess.TimeoutExpired:
            session["status"] = "time-out"
    return session


def parse_session(session, fails):
    name = session["name"]
    found = {"slack": {}, "paths": [], "clocks": {}, "ports": [], "unloaded": [], "annotation": None, "done": False}
    if session["status"] != 0:
        fails.append(f"{name}: sta ended with {session['status']} (see {session['folder']}/session.log)")
    unannotated = {}
    partial = []
    for line in (session["folder"] / "session.log").read_text().splitlines():
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LINES.items() if pattern.match(line)),
                           (None, None))
        if kind is None:
            what = "SPEF read warning" if ".spef" in line else "unparsed line"
            fails.append(f"{name}: {what}: {line.strip()}")
        elif kind == "unloaded":
            found["unloaded"].append(match[1])
        elif kind == "unannotated":
            group = match[1].split("/")[0] if re.match(r"u_slice\d+/", match[1]) else "top"
            unannotated.setdefault(group, []).append(match[1])
        elif kind == "partial":
            partial.append(match[1])
        elif kind == "annotation":
            found["annotation"] = tuple(int(value) for value in match.groups())
        elif kind == "slack":
            found["slack"][match[1]] = (float(match[2]), float(match[3]), int(match[4]))
        elif kind == "path":
            found["paths"].append((match[1], float(match[2]), match[3], match[4]))
        elif kind == "clock":
            found["clocks"][match[1]] = (float(match[2]), int(match[3]), float(match[4]))
        elif kind == "port":
            found["ports"].append((match[1], match[2], int(match[3]), *(float(value) for value in match.groups()[3:7]),
                                   match[8]))
        elif kind == "done":
            found["done"] = True

    for group, drivers in sorted(unannotated.items()):
        fails.append(f"{name}: {len(drivers)} unannotated drivers in {group}, first {drivers[0]}")
    if partial:
        fails.append(f"{name}: {len(partial)} partially annotated drivers, first {partial[0]}")

    required = ["annotation", "done"]
    if session["level"] == "flat":
        required += ["setup", "hold"]
    if session["port_clocks"]:
        required += ["clock clk", "port clock clk"]
    present = {"annotation": found["annotation"] is not None, "done": found["done"],
               "setup": "setup" in found["slack"], "hold": "hold" in found["slack"],
               "clock clk": "clk" in found["clocks"], "port clock clk": any(row[0] == "clk" for row in found["ports"])}
    for section in required:
        if not present[section]:
            fails.append(f"{name}: report section '{section}' missing")
    return found


def judge_flat(session, found, instances, fails):
    name = session["name"]
    for check, (wns, tns, count) in found["slack"].items():
        if wns < 0 or count:
            worst = next((path for path in found["paths"] if path[0] == check), None)
            where = f", worst {worst[1]:.1f} ps at {worst[3]}" if worst else ""
            fails.append(f"{name}: {check} wns {wns:.1f} ps, tns {tns:.1f} ps, {count} failing endpoints{where} "
                         f"(list in {session['folder']}/{check}_violators.txt)")
    if not session["port_clocks"]:
        return
    groups = {(row[0], row[1]) for row in found["ports"]}
    for clock, group in [("clk", instance) for instance in instances] + [("hclk", "top")]:
        if (clock, group) not in groups:
            fails.append(f"{name}: no port registers of {clock} found in {group}")
    for clock, group, count, low, high, mean, farthest, pin in found["ports"]:
        period = found["clocks"][clock][0]
        window = max(WINDOW_SHARE * period, WINDOW_FLOOR_PS)
        if farthest > window:
            fails.append(f"{name}: port register {pin} of {clock} lies {farthest:.1f} ps from the mean, "
                         f"beyond the {window:.1f} ps window")


def summary(sessions, results, inputs, fails, out):
    lines = [f"flat timing of fmon_top, {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}", "", "inputs:"]
    for label, path in inputs:
        stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M") \
            if path.exists() else "missing"
        lines.append(f"  {label:18} {path} ({stamp})")
    lines += ["", "setup and hold, flat (ps):",
              f"  {'mode':6} {'corner':8} {'setup wns':>10} {'tns':>10} {'fail':>6} {'hold wns':>10} {'tns':>10} {'fail':>6}"]
    for session in sessions:
        found = results.get(session["name"])
        if session["level"] != "flat" or not found:
            continue
        cells = []
        for check in ("setup", "hold"):
            wns, tns, count = found["slack"].get(check, (float("nan"),) * 2 + (0,))
            cells.append(f"{wns:10.1f} {tns:10.1f} {count:6d}")
        lines.append(f"  {session['mode']:6} {session['corner']:8} {' '.join(cells)}")
    lines += ["", "worst paths, flat:"]
    for session in sessions:
        found = results.get(session["name"])
        if session["level"] == "flat" and found:
            for check, slack, start, end in found["paths"]:
                lines.append(f"  {session['mode']} {session['corner']} {check} {slack:.1f} ps: {start} -> {end}")
    lines += ["", "port registers, insertion delay of clk and hclk (ps); distance from the mean of all registers:",
              f"  {'level':6} {'corner':7} {'clock':6} {'group':9} {'regs':>6} {'min':>7} {'max':>7} {'mean':>7} "
              f"{'all mean':>8} {'farthest':>8} {'window':>7}"]
    for session in sessions:
        found = results.get(session["name"])
        if not session["port_clocks"] or not found:
            continue
        for clock, group, count, low, high, mean, farthest, pin in found["ports"]:
            period, registers, reference = found["clocks"][clock]
            window = f"{max(WINDOW_SHARE * period, WINDOW_FLOOR_PS):7.1f}" if session["level"] == "flat" else "      -"
            lines.append(f"  {session['level']:6} {session['corner']:7} {clock:6} {group:9} {count:6d} {low:7.1f} "
                         f"{high:7.1f} {mean:7.1f} {reference:8.1f} {farthest:8.1f} {window}")
    unloaded = sorted({port for found in results.values() for port in found["unloaded"]})
    if unloaded:
        lines += ["", "ports that drive no pin and carry no parasitics: " + " ".join(unloaded)]
    lines += [""] + [f"FAIL: {fail}" for fail in fails]
    lines.append(f"FAIL: {len(fails)} problems" if fails else "PASS: flat timing and port registers")
    text = "\n".join(lines) + "\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text(text)
    print(text, end="")


def main():
    options = arguments()
    os.chdir(ROOT)
    out = Path(options.out)
    fails = []
    modes = options.modes.split(",")
    corners = options.corners.split(",")
    if set(modes) - set(MODES) or set(corners) - set(CORNERS):
        sys.exit(f"FAIL: modes are {MODES}, corners {CORNERS}")

    top_netlist = Path(options.top_netlist)
    slice_netlist = Path(options.slice_netlist)
    instances = slice_instances(top_netlist) if top_netlist.exists() else []
    spefs = {instance: Path(options.slice_spef) for instance in instances}
    for entry in options.instance_spef:
        instance, _, path = entry.partition("=")
        if instance not in spefs:
            fails.append(f"--instance-spef names {instance}, which the top netlist does not instantiate")
        spefs[instance] = Path(path)
    inputs = [("top netlist", top_netlist), ("top SPEF", Path(options.top_spef)),
              ("slice netlist", slice_netlist), ("slice SPEF", Path(options.slice_spef))]
    inputs += [(f"{instance} SPEF", path) for instance, path in spefs.items() if path != Path(options.slice_spef)]
    if not options.flat_only:
        inputs += [(f"slice view {corner}", Path(options.slice_views) / f"fmon_slice_{corner}.lib")
                   for corner in ("slow", "fast") if corner in corners]
    for label, path in inputs:
        if not path.is_file():
            fails.append(f"missing input: {label} {path}")
    if top_netlist.exists() and not instances:
        fails.append(f"{top_netlist} instantiates no fmon_slice")
    for tool in ("sta",):
        if shutil.which(tool) is None:
            fails.append(f"{tool} is not installed")
    if "FLOW_HOME" not in os.environ:
        fails.append("FLOW_HOME is not set")
    if fails:
        summary([], {}, inputs, fails, out)
        sys.exit(1)

    settings = {"project_root": ROOT, "top_netlist": top_netlist.resolve(), "top_spef": Path(options.top_spef).resolve(),
                "slice_netlist": slice_netlist.resolve(), "slice_spef": Path(options.slice_spef).resolve(),
                "slice_spefs": " ".join(f"{instance} {tcl_word(path.resolve())}" for instance, path in spefs.items())}
    sessions = [{"level": "flat", "mode": mode, "corner": corner} for mode in modes for corner in corners]
    if not options.flat_only:
        sessions += [{"level": level, "mode": "func", "corner": corner}
                     for level in ("slice", "top") for corner in ("slow", "fast") if corner in corners]
    for session in sessions:
        session["name"] = f"{session['level']} {session['mode']} {session['corner']}"
        session["folder"] = (out / f"{session['level']}_{session['mode']}_{session['corner']}").resolve()
        session["port_clocks"] = session["mode"] == "func" and session["corner"] in ("slow", "fast")
        shutil.rmtree(session["folder"], ignore_errors=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(options.jobs, 3)) as pool:
        jobs = []
        for session in sessions:
            values = dict(settings, level=session["level"], mode=session["mode"], corner=session["corner"])
            values["slice_view"] = (Path(options.slice_views) / f"fmon_slice_{session['corner']}.lib").resolve()
            jobs.append(pool.submit(run_session, session, values, options.timeout))
        for job in concurrent.futures.as_completed(jobs):
            session = job.result()
            print(f"{session['name']}: sta ended with {session['status']}", flush=True)
    for session in sessions:
        found = parse_session(session, fails)
        results[session["name"]] = found
        if session["level"] == "flat":
            judge_flat(session, found, instances, fails)

    summary(sessions, results, inputs, fails, out)
    sys.exit(1 if fails else 0)


if __name__ == "__main__":
    main()
