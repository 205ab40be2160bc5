#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
SEQUENTIAL_DATE = "220123"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SRAM = "fakeregfile_128x64"
SRAM_MODEL = ROOT / "tb/models/fakeregfile_128x64.sv"
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"

SIGNATURE = 64
TIMEOUT = 3600

# clock-to-output delay of the generated flop models; the clock tree and the gates are zero-delay, so
# every flop samples before any of them changes
FLOP_DELAY_NS = 0.02


# netlist from a database
def write_netlist(database, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    if run.returncode != 0 or not netlist.exists():
        sys.exit(f"FAIL: openroad could not write {netlist} from {database}\n{run.stdout}{run.stderr}")


# structural Verilog
TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif constant:
            yield ("constant", constant)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def constant_bits(text):
    size, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    bits = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits is None:
        number = int(digits)
        return [f"const{(number >> i) & 1}" for i in reversed(range(int(size)))]
    out = []
    for digit in digits:
        if digit.lower() in "xz":
            out += ["constx"] * bits
        else:
            out += [f"const{bit}" for bit in format(int(digit, 16), f"0{bits}b")]
    return out[-int(size):]


def parse_netlist(path):
    stream = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token[1]!r} at token {position}")
        return token

    def expression(module):
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "constant":
            take()
            return constant_bits(value)
        kind, name = take()
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        width = module.width.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    while position < len(stream):
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                kind, value = take()
                if kind == "name":
                    module.ports.append(value)
            take(")")
        take(";")
        while peek()[1] != "endmodule":
            kind, value = take()
            if value in ("input", "output", "inout", "wire"):
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width:
                        module.width[name] = width
                    if value != "wire":
                        module.direction[name] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                cell = value
                instance = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = [] if peek()[1] == ")" else expression(module)
                    take(")")
                    pins[pin] = bits
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
        take("endmodule")
    return modules


# cell models from Liberty
def liberty_files(flavours):
    for flavour in sorted(flavours):
        vt = FLAVOURS[flavour]
        for group, date in LIBERTY_GROUPS.items():
            yield LIBERTY_DIR / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz"
        yield LIBERTY_DIR / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_{SEQUENTIAL_DATE}.lib"


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, wanted):
    cells = {}
    opener = gzip.open if path.suffix == ".gz" else open
    stack = []
    cell = None
    skip = 0
    with opener(path, "rt") as handle:
        for line in handle:
            if skip:
                skip += line.count("{") - line.count("}")
                continue
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if kind == "cell" and name not in wanted:
                    skip = line.count("{") - line.count("}")
                    continue
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": None}
                    cells[name] = cell
                elif cell is not None and stack and stack[-1][0] == "cell":
                    if kind == "pin":
                        cell["pins"][name] = {}
                    elif kind in ("ff", "latch"):
                        cell[kind] = {"states": [state.strip() for state in name.split(",")]}
                stack.append((kind, name))
            elif cell is not None and stack:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    owner, parent = stack[-1], stack[-2] if len(stack) > 1 else ("", "")
                    if owner[0] == "cell" and key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                    elif owner[0] == "pin" and parent[0] == "cell":
                        cell["pins"][owner[1]][key] = value
                    elif owner[0] in ("ff", "latch") and parent[0] == "cell":
                        cell[owner[0]][key] = value
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None
    return cells


def verilog_expression(function, states=()):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        return f"1'b{text.strip()}"
    if len(states) == 2:
        text = re.sub(rf"\b{states[1]}\b", f"(~{states[0]})", text)
    return text


def cell_model(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']}: clock gate kind {cell['icg']} has no model")
        clock = next(name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true")
        enables = [name for name, pin in pins.items()
                   if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
        out = next(name for name, pin in pins.items() if pin.get("clock_gate_out_pin") == "true")
        lines += ["  reg open;",
                  f"  always @({' or '.join([clock] + enables)}) if (!{clock}) open <= {' | '.join(enables)};",
                  f"  assign {out} = {clock} & open;"]
    elif cell["ff"]:
        flop = cell["ff"]
        state = flop["states"][0]
        clock = flop["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        if any(key in flop for key in ("clear", "preset")):
            raise ValueError(f"{cell['name']}: flops with clear or preset have no model")
        lines += [f"  reg {state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= #{FLOP_DELAY_NS} {verilog_expression(flop['next_state'])};"]
        for name in outputs:
            lines.append(f"  assign {name} = {verilog_expression(pins[name]['function'], flop['states'])};")
    elif cell["latch"]:
        latch = cell["latch"]
        state = latch["states"][0]
        enable = verilog_expression(latch["enable"])
        lines += [f"  reg {state};",
                  f"  always @* if ({enable}) {state} <= #{FLOP_DELAY_NS} {verilog_expression(latch['data_in'])};"]
        for name in outputs:
            lines.append(f"  assign {name} = {verilog_expression(pins[name]['function'], latch['states'])};")
    else:
        for name in outputs:
            if "function" not in pins[name]:
                raise ValueError(f"{cell['name']}: output {name} has no function")
            lines.append(f"  assign {name} = {verilog_expression(pins[name]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# chain tracing
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            loads = {}
            drivers = {}
            for cell, instance, pins in module.instances:
                for pin, bits in pins.items():
                    for index, net in enumerate(bits):
                        if self.is_output(cell, pin):
                            drivers[net] = (instance, pin)
                        else:
                            loads.setdefault(net, []).append((cell, instance, pin, index, len(bits)))
            for left, right in module.assigns:
                loads.setdefault(right, []).append(("assign", left, "", 0, 1))
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers
        self.pins = {name: {instance: pins for cell, instance, pins in module.instances} for name, module in modules.items()}
        self.masters = {name: {instance: cell for cell, instance, pins in module.instances} for name, module in modules.items()}
        self.block_chains = {}

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "output"
        if cell in self.cells:
            return self.cells[cell]["pins"].get(pin, {}).get("direction") == "output"
        return False

    def kind(self, cell):
        if cell in self.modules:
            return "block"
        model = self.cells.get(cell)
        if model is None:
            return "other"
        if model["ff"] and "SI" in model["pins"]:
            return "scan"
        if model["ff"] or model["latch"]:
            return "sequential" if not model["icg"] else "gate"
        if model["icg"]:
            return "gate"
        outputs = [name for name, pin in model["pins"].items() if pin.get("direction") == "output"]
        inputs = [name for name, pin in model["pins"].items() if pin.get("direction") == "input"]
        if len(outputs) == 1 and len(inputs) == 1:
            function = model["pins"][outputs[0]].get("function", "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                return "inverter"
        return "other"

    def reach(self, module, net):
        # chain elements behind buffers, inverters and assigns, as (kind, name, pin bit, inversions)
        found = []
        pending = [(net, 0)]
        seen = set()
        ports = self.modules[module]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = current.split("[")[0]
            if ports.direction.get(port) == "output" and port.startswith("scan_out"):
                found.append(("out", current, None, inversions))
            for cell, instance, pin, index, width in self.loads[module].get(current, []):
                if cell == "assign":
                    pending.append((instance, inversions))
                    continue
                kind = self.kind(cell)
                if kind in ("buffer", "inverter"):
                    output = self.instance_pins(module, instance)
                    out_pin = next(name for name in output if self.is_output(cell, name))
                    pending.append((output[out_pin][0], inversions ^ (kind == "inverter")))
                elif kind == "scan" and pin == "SI":
                    found.append(("scan", instance, None, inversions))
                elif kind == "block" and pin == "scan_in":
                    high, low = self.modules[cell].width["scan_in"]
                    bit = high - index if high >= low else high + index
                    found.append(("block", instance, bit, inversions))
        return found

    def instance_pins(self, module, instance):
        return self.pins[module][instance]

    def instance_cell(self, module, instance):
        return self.masters[module][instance]

    def clock_root(self, module, net):
        for _ in range(64):
            if self.modules[module].direction.get(net.split("[")[0]) == "input":
                return net
            driver = self.drivers[module].get(net)
            if driver is None:
                return f"undriven net {net}"
            instance, pin = driver
            cell = self.instance_cell(module, instance)
            kind = self.kind(cell)
            pins = self.instance_pins(module, instance)
            if kind in ("buffer", "inverter"):
                net = next(bits[0] for name, bits in pins.items() if not self.is_output(cell, name))
            elif kind == "gate":
                clock = next(name for name, pin in self.cells[cell]["pins"].items()
                             if pin.get("clock_gate_clock_pin") == "true")
                net = pins[clock][0]
            else:
                return f"{cell} {instance}"
        return f"a clock path longer than 64 cells at {net}"

    def trace(self, module, chain):
        result = {"end": None, "length": 0, "inversions": 0, "flops": [], "clocks": set(), "last": None,
                  "problems": []}
        net = f"scan_in[{chain}]"
        visited = set()
        where = f"scan_in[{chain}]"
        while True:
            found = self.reach(module, net)
            if not found:
                result["problems"].append(f"chain {chain} breaks after {where}: it reaches no SI pin or scan_out")
                return result
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, bit, parity in found[:4])
                result["problems"].append(f"chain {chain} forks after {where}: {names}")
                return result
            kind, name, bit, parity = found[0]
            result["inversions"] ^= parity
            if kind == "out":
                result["end"] = int(name.split("[")[1].rstrip("]"))
                return result
            if name in visited:
                result["problems"].append(f"chain {chain} loops at {name}")
                return result
            visited.add(name)
            pins = self.instance_pins(module, name)
            if kind == "scan":
                result["length"] += 1
                result["inversions"] ^= 1
                result["flops"].append(name)
                result["clocks"].add(self.clock_root(module, pins["CLK"][0]))
                result["last"] = name
                net = pins["QN"][0]
                where = name
                continue
            block = self.instance_cell(module, name)
            inner = self.block_chain(block, bit)
            if inner["problems"]:
                result["problems"] += [f"{name}: {problem}" for problem in inner["problems"]]
                return result
            result["length"] += inner["length"]
            result["inversions"] ^= inner["inversions"]
            result["flops"].append(f"{name} ({inner['length']} flops)")
            for clock in inner["clocks"]:
                if clock in pins:
                    result["clocks"].add(self.clock_root(module, pins[clock][0]))
                else:
                    result["clocks"].add(f"{name}: {clock}")
            result["last"] = f"{name}/{inner['last']}"
            high, low = self.modules[block].width["scan_out"]
            outputs = pins["scan_out"]
            net = outputs[high - inner["end"]] if high >= low else outputs[inner["end"] - high]
            where = f"{name}.scan_out[{inner['end']}]"

    def block_chain(self, block, chain):
        if (block, chain) not in self.block_chains:
            self.block_chains[(block, chain)] = self.trace(block, chain)
        return self.block_chains[(block, chain)]

    def scan_flops(self, module):
        count = 0
        for cell, instance, pins in self.modules[module].instances:
            kind = self.kind(cell)
            if kind == "block":
                count += self.scan_flops(cell)
            elif kind == "scan":
                count += 1
        return count

    def sequential_off_scan(self, module):
        return [(cell, instance) for cell, instance, pins in self.modules[module].instances
                if self.kind(cell) == "sequential"]


def prepare(paths, out):
    netlists = []
    failures = []
    for index, path in enumerate(paths):
        if not path.exists():
            sys.exit(f"FAIL: {path} does not exist")
        if path.suffix == ".odb":
            netlist = out / f"netlist_{index}.v"
            write_netlist(path, netlist)
        else:
            netlist = path
        netlists.append(netlist)

    # Verilog keeps instances and nets in one name space, which the written netlist can break (a buffer
    # named like the net it drives), so such instances are renamed in a copy for the simulator
    parsed_netlists = []
    for index, netlist in enumerate(netlists):
        text = netlist.read_text()
        parsed = parse_netlist(netlist)
        parsed_netlists.append(parsed)
        nets = set()
        for module in parsed.values():
            nets.update(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", text, re.M))
            nets.update(module.direction)
        clashes = {instance for module in parsed.values() for cell, instance, pins in module.instances
                   if instance in nets and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance)}
        if clashes:
            text = re.sub(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)([A-Za-z_][A-Za-z0-9_$]*)(\s*\()",
                          lambda match: match.group(1) + match.group(2) + ("_instance" if match.group(2) in clashes else "")
                          + match.group(3), text, flags=re.M)
            netlists[index] = out / f"renamed_{index}.v"
            netlists[index].write_text(text)
            parsed_netlists[index] = parse_netlist(netlists[index])
            print(f"note: {len(clashes)} instances of {netlist.name} are named like a net "
                  f"(e.g. {sorted(clashes)[0]}) and were renamed for the simulator")

    modules = {}
    for parsed in parsed_netlists:
        modules.update(parsed)
    top_name = next(iter(parsed_netlists[0]))

    # models of the cells used
    used = set()
    unconnected = set()
    for module in modules.values():
        for cell, instance, pins in module.instances:
            if cell in modules or cell == SRAM:
                continue
            used.add(cell)
            if not any(pins.values()):
                unconnected.add(cell)
    flavours = set()
    for cell in used:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if match:
            flavours.add(match.group(1))
    cells = {}
    for path in liberty_files(flavours):
        if not path.exists():
            sys.exit(f"FAIL: missing {path}")
        cells.update(read_liberty(path, used))
    models = []
    for cell in sorted(used):
        if cell in cells:
            models.append(cell_model(cells[cell]))
        elif cell in unconnected:
            models.append(f"module {cell} ();\nendmodule\n")
        else:
            failures.append(f"no Liberty model for {cell}")
    model_file = out / "cells.v"
    model_file.write_text("`timescale 1ns/1ps\n" + "".join(models))

    return netlists, modules, top_name, cells, model_file, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or netlist (.v) with the scan chains stitched")
    parser.add_argument("--block", action="append", default=[],
                        help="database or netlist of a hardened block the design instantiates")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    design_path = Path(args.design).resolve()
    out = Path(args.out or ROOT / "build/checks/scan" / design_path.stem).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    netlists, modules, top_name, cells, model_file, problems = prepare([design_path] + [Path(block).resolve() for block in args.block], out)
    failures += problems
    top = {top_name: modules[top_name]}

    # chains from the netlist
    design = Design(modules, cells)
    scan_in = top[top_name].width.get("scan_in")
    if scan_in is None:
        print(f"FAIL: {top_name} has no scan_in bus")
        return 1
    chains = abs(scan_in[0] - scan_in[1]) + 1
    traced = []
    on_chains = 0
    with open(out / "chains.txt", "w") as report:
        for chain in range(chains):
            result = design.trace(top_name, chain)
            end, length, inversions = result["end"], result["length"], result["inversions"]
            failures += result["problems"]
            if end is not None and end != chain:
                failures.append(f"chain {chain} ends at scan_out[{end}]")
            if end is not None and len(result["clocks"]) != 1:
                failures.append(f"chain {chain} has flops on {', '.join(sorted(result['clocks']))}")
            if result["last"] and re.search(r"stage1_q\b", result["last"]):
                failures.append(f"chain {chain} ends on the first stage of a synchronizer, {result['last']}")
            traced.append((end, length, inversions))
            on_chains += length
            clocks = ", ".join(sorted(result["clocks"])) or "no clock"
            summary = (f"chain {chain}: {length} flops on {clocks}, {'inverting' if inversions else 'non-inverting'}, "
                       + (f"ends at scan_out[{end}]" if end is not None else "broken"))
            report.write(summary + "\n")
            report.writelines(f"  {flop}\n" for flop in result["flops"])
            print(summary)
    total = design.scan_flops(top_name)
    print(f"scan flops: {total}, on chains: {on_chains}")
    if on_chains != total:
        failures.append(f"{total - on_chains} scan flops are on no chain")
    for module in modules:
        for cell, instance in design.sequential_off_scan(module):
            failures.append(f"{module}/{instance} is a {cell}, which has no scan input")

    # shift simulation: a signature into each chain from cycle 0, zeros after it
    longest = max(length for end, length, inversions in traced)
    cycles = longest + SIGNATURE + 16
    generator = random.Random(2024)
    signatures = [[generator.getrandbits(1) for _ in range(SIGNATURE)] for _ in range(chains)]
    with open(out / "pattern.hex", "w") as pattern:
        for cycle in range(cycles):
            word = 0
            for chain in range(chains):
                if cycle < SIGNATURE and signatures[chain][cycle]:
                    word |= 1 << chain
            pattern.write(f"{word:x}\n")

    ports = top[top_name]
    clocks = [name for name in ("clk", "hclk") if ports.direction.get(name) == "input"]
    connections = []
    for name in ports.ports:
        direction = ports.direction.get(name)
        width = ports.width.get(name)
        bits = abs(width[0] - width[1]) + 1 if width else 1
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_enable":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({bits}'d0)")
        else:
            connections.append(f".{name}()")
    (out / "scan_dut.svh").write_text(f"  {top_name} u_dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

    image = out / "scan.vvp"
    sources = [str(BENCH), str(model_file), str(SRAM_MODEL)] + [str(path) for path in netlists]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", f"-I{out}",
                            f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}"] + sources,
                           capture_output=True, text=True)
    (out / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print((build.stdout + build.stderr)[-3000:])
        print(f"FAIL: iverilog exited with {build.returncode}")
        return 1
    trace_file = out / "scan_out.txt"
    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+pattern={out / 'pattern.hex'}", f"+trace={trace_file}"],
                             capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"FAIL: the shift simulation ran longer than {TIMEOUT} s")
        return 1
    (out / "vvp.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not trace_file.exists():
        print(f"FAIL: vvp exited with {run.returncode}")
        return 1

    samples = {}
    for line in trace_file.read_text().splitlines():
        edge, value = line.split()
        samples[int(edge)] = value[::-1]
    if len(samples) < cycles - 1:
        failures.append(f"the simulation stopped after {len(samples)} of {cycles} cycles")

    for chain, (end, length, inversions) in enumerate(traced):
        sent = signatures[chain] + [0] * (cycles - SIGNATURE)
        seen = [samples.get(edge, "x" * chains)[chain] for edge in range(cycles)]
        measured = None
        for delay in range(cycles - SIGNATURE):
            for parity in (0, 1):
                if all(seen[delay + i] == str(sent[i] ^ parity) for i in range(SIGNATURE)):
                    measured = (delay, parity)
                    break
            if measured:
                break
        found = f"signature after {measured[0]} edges{', inverted' if measured[1] else ''}" if measured else "no signature"
        if end is None:
            failures.append(f"chain {chain}: {found} at scan_out[{chain}] in {cycles} edges, "
                            f"value {seen[-1]} at the end")
            continue
        mismatches = [edge for edge in range(length, cycles) if seen[edge] != str(sent[edge - length] ^ inversions)]
        if mismatches:
            first = mismatches[0]
            failures.append(f"chain {chain}: scan_out[{chain}] is {seen[first]} after edge {first}, "
                            f"{sent[first - length] ^ inversions} expected from {length} flops ({found}, "
                            f"{len(mismatches)} cycles wrong)")
        else:
            print(f"chain {chain}: shift matches after {length} edges, {found}")

    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if len(failures) > 50:
        print(f"FAIL: {len(failures) - 50} more")
    if failures:
        return 1
    print(f"PASS: {chains} chains of {top_name} shift {SIGNATURE} bits through {on_chains} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
