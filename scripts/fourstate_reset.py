#!/usr/bin/env python3
import argparse
import json
import os
import re
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_SEQUENTIAL = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SRAM_MODEL = "tb/models/fakeregfile_128x64.sv"

LEVELS = {
    "slice": {"design": "designs/fmon_slice.json", "bench": "tests/fourstate/fmon_slice_fourstate.sv",
              "top": "fmon_slice_fourstate"},
    "top": {"design": "design.json", "bench": "tests/fourstate/fmon_top_fourstate.sv",
            "top": "fmon_top_fourstate"},
}

TIMEOUT = 1200
SLICES = 8

# COUNTER_LO of (slice 0, syn), (slice 7, in order) and (slice 3, untracked) after the run
COUNTER_READS = {0x110: 1, 0x488: 2, 0x2B8: 2}


# frames
def ones_complement(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def tcp_frame(source, destination, source_port, destination_port, sequence, flags, payload, bad_checksum=False):
    total_length = 20 + 20 + len(payload)
    ip = bytearray(struct.pack("!BBHHHBBH4s4s", 0x45, 0, total_length, 0x1234, 0x4000, 64, 6, 0, source,
                               destination))
    ip[10:12] = struct.pack("!H", 0xFFFF - ones_complement(bytes(ip)))
    tcp = bytearray(struct.pack("!HHIIBBHHH", source_port, destination_port, sequence, 0, 0x50, flags, 0xFFFF,
                                0, 0)) + payload
    pseudo = source + destination + struct.pack("!BBH", 0, 6, len(tcp))
    checksum = 0xFFFF - ones_complement(pseudo + bytes(tcp))
    if bad_checksum:
        checksum ^= 0x0101
    tcp[16:18] = struct.pack("!H", checksum)
    ethernet = bytes.fromhex("020000000001020000000002") + struct.pack("!H", 0x0800)
    return ethernet + bytes(ip) + bytes(tcp)


def frame_beats(frame):
    beats = []
    for offset in range(0, len(frame), 32):
        chunk = frame[offset:offset + 32]
        last = offset + 32 >= len(frame)
        beats.append((last, (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))
    return beats


SYN = 0x02
ACK = 0x10


def traffic(level):
    flow_a = (bytes([10, 0, 0, 1]), bytes([10, 0, 0, 2]), 40000, 80)
    flow_b = (bytes([10, 0, 1, 1]), bytes([10, 0, 1, 2]), 40001, 443)
    start = 1000
    payload = bytes(range(100))
    early = [
        tcp_frame(*flow_a, start, SYN, b""),
        tcp_frame(*flow_a, start + 1, ACK, payload),
    ]
    late = [
        tcp_frame(*flow_b, start, SYN, b""),
        tcp_frame(*flow_b, start + 1, ACK, payload),
        tcp_frame(*flow_b, start + 1 + len(payload), ACK, payload, bad_checksum=True),
    ]

    # The early frames fall in the table clear of the slice, and reach disabled slices at the top, where
    # the CONTROL write at hclk cycle 30 (clk cycle 68) enables them. The late frames follow the clear.
    if level == "slice":
        early_at, late_at, credits_at, end = 20, 200, [40, 44, 48, 52], 260
    else:
        early_at, late_at, credits_at, end = 30, 300, [50, 54, 58, 62], 360
    lines = [[0, 0, 0, 0, 0, 0, 0] for _ in range(end)]
    cycle = early_at
    for frame in early:
        for last, keep, data in frame_beats(frame):
            lines[cycle][:4] = [1, int(last), keep, data]
            cycle += 1
        cycle += 4
    cycle = late_at
    for frame in late:
        for last, keep, data in frame_beats(frame):
            lines[cycle][:4] = [1, int(last), keep, data]
            cycle += 1
        cycle += 4
    for credit in credits_at:
        lines[credit][4] = 1
    if level == "slice":
        sweep_set = 0
        for cycle in range(24, end, 16):
            lines[cycle][5] = 1
            lines[cycle][6] = sweep_set
            sweep_set += 1

    early_beats = sum(len(frame_beats(frame)) for frame in early)
    late_beats = sum(len(frame_beats(frame)) for frame in late)
    expected = {
        "packet": len(early) + len(late),
        "in_order": 2,
        "syn": 1,
        "untracked": 2,
        "not_tcp": 0,
        "no_credit": 0,
        "bad_checksum": 1,
        "egress": early_beats + late_beats,
        "client": late_beats,
        "tuser": 1,
    }
    text = "".join(f"{valid:x} {last:x} {keep:08x} {data:064x} {credit:x} {sweep:x} {sweep_set:02x}\n"
                   for valid, last, keep, data, credit, sweep, sweep_set in lines)
    return text, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--root", default=str(ROOT), help="tree that holds the RTL (a damaged copy for the fault run)")
    parser.add_argument("--netlist", default=None, help="database or netlist to run instead of the RTL")
    parser.add_argument("--block", action="append", default=[], help="with --netlist, a hardened block's database or netlist")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    level = LEVELS[args.level]
    source_root = Path(args.root).resolve()
    out = Path(args.out or ROOT / "build/checks/fourstate" / args.level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    if args.netlist:
        sys.path.insert(0, str(ROOT / "scripts"))
        import scan_shift
        netlists, modules, top_name, cells, model_file, problems = scan_shift.prepare(
            [Path(args.netlist).resolve()] + [Path(block).resolve() for block in args.block], out)
        if problems:
            print("\n".join(f"FAIL: {problem}" for problem in problems))
            return 1
        sources = netlists + [model_file, source_root / SRAM_MODEL, ROOT / level["bench"]]
    else:
        design = json.loads((ROOT / level["design"]).read_text())
        sources = [source_root / name for name in design["files"]]
        sources += [source_root / SRAM_MODEL, KIT_SEQUENTIAL, ROOT / level["bench"]]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        print("FAIL: missing " + ", ".join(missing))
        return 1

    stimulus, expected = traffic(args.level)
    (out / "stimulus.txt").write_text(stimulus)

    image = out / "bench.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", level["top"]] + [str(path) for path in sources],
                           capture_output=True, text=True)
    (out / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print(f"FAIL: iverilog exited with {build.returncode}")
        return 1

    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+stimulus={out / 'stimulus.txt'}"], capture_output=True,
                             text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"FAIL: the simulation ran longer than {TIMEOUT} s")
        return 1
    log = run.stdout + run.stderr
    (out / "vvp.log").write_text(log)

    lines = [line for line in log.splitlines() if line.startswith("fourstate:")]
    for line in lines:
        if re.match(r"fourstate: (unknown|error|egress beat|client beat)", line):
            print(line)
    if run.returncode != 0:
        failures.append(f"vvp exited with {run.returncode}")
    if "fourstate: done" not in lines:
        failures.append("the bench did not finish")

    summary = next((line for line in lines if line.startswith("fourstate: checked cycles")), None)
    counts = [line for line in lines if line.startswith("fourstate: counts")]
    if summary is None or len(counts) != (SLICES if args.level == "top" else 1):
        failures.append("the bench printed no summary or too few counts")
    else:
        for line in counts:
            print(line)
            fields = dict(re.findall(r"(\w+)=(\d+)", line))
            where = line.split("packet=")[0].replace("fourstate: counts", "").strip() or args.level
            for name, value in expected.items():
                if name not in fields:
                    failures.append(f"{where}: count {name} missing")
                elif int(fields[name]) != value:
                    failures.append(f"{where}: {name} {fields[name]} seen, {value} expected")
        print(summary)
        unknown = int(re.search(r"unknown (\d+)", summary).group(1))
        errors = int(re.search(r"data errors (\d+)", summary).group(1))
        if unknown:
            failures.append(f"{unknown} unknown control outputs after reset acted")
        if errors:
            failures.append(f"{errors} beats differ from the ingress")

    if args.level == "top":
        reads = {}
        for line in lines:
            match = re.match(r"fourstate: (read|write) (0x[0-9a-f]+)(?: = (\S+))? resp (\S+)", line)
            if match:
                print(line)
                kind, address, value, response = match.groups()
                if response != "0":
                    failures.append(f"{kind} of {address} answered {response}, not OKAY")
                if kind == "read":
                    reads[int(address, 16)] = value
        for address, wanted in COUNTER_READS.items():
            if reads.get(address) != str(wanted):
                failures.append(f"counter at 0x{address:03x} read {reads.get(address)}, {wanted} expected")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {args.level}, no control output unknown after reset acted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
