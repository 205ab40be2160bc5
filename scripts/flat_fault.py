#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    text = path.read_text()
    head, _, rest = text.partition("\n*D_NET ")
    nets = ["*D_NET " + block for block in rest.split("\n*D_NET ")]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", head, re.M))
    return head, nets, names


def write_spef(path, head, nets):
    path.write_text(head + "\n" + "\n".join(nets))


def net_key(block):
    return block.split(None, 2)[1]


def total(block):
    return float(block.split(None, 3)[2])


def merge_nets(head_names, nets, keep, drop, buffer):
    """Joins net drop into net keep where the buffer stood: the buffer's pins become nodes of keep,
    tied by a resistor of 1 mohm, and drop's nodes are renumbered into keep."""
    ids = {plain(name): key for key, name in head_names.items()}
    keep_id, drop_id, buffer_id = ids[keep], ids[drop], ids[buffer]
    blocks = {net_key(block): index for index, block in enumerate(nets)}
    keep_block, drop_block = nets[blocks[keep_id]], nets[blocks[drop_id]]
    numbers = [int(number) for number in re.findall(re.escape(keep_id) + r":(\d+)\b", keep_block)]
    offset = max(numbers, default=0) + 1000
    input_node, output_node = f"{keep_id}:{offset - 2}", f"{keep_id}:{offset - 1}"

    def renumber(text):
        text = re.sub(re.escape(drop_id) + r":(\d+)\b", lambda match: f"{keep_id}:{int(match[1]) + offset}", text)
        text = text.replace(f"{buffer_id}:A ", input_node + " ").replace(f"{buffer_id}:Y ", output_node + " ")
        return re.sub(re.escape(buffer_id) + r":(A|Y)$", lambda match: input_node if match[1] == "A" else output_node,
                      text, flags=re.M)

    def sections(block):
        found = {}
        current = None
        for line in block.splitlines()[1:]:
            if line.startswith("*") and line.split()[0] in ("*CONN", "*CAP", "*RES", "*END"):
                current = line.split()[0]
                found.setdefault(current, [])
            elif line.strip() and current:
                found[current].append(line)
        return found

    keep_parts, drop_parts = sections(keep_block), sections(drop_block)
    connections = [line for line in keep_parts["*CONN"] if not line.split()[1].startswith(buffer_id + ":")]
    connections += [line for line in drop_parts["*CONN"] if not line.split()[1].startswith(buffer_id + ":")]
    capacitances = []
    inner = set()
    for line in keep_parts.get("*CAP", []) + drop_parts.get("*CAP", []):
        fields = renumber(" ".join(line.split()[1:])).split()
        if len(fields) == 3 and all(node.startswith(keep_id + ":") for node in fields[:2]):
            # a coupling between the two joined nets is listed by both, and is now inside one net
            if frozenset(fields[:2]) in inner:
                continue
            inner.add(frozenset(fields[:2]))
        capacitances.append(" ".join(fields))
    resistances = [renumber(" ".join(line.split()[1:])) for line in keep_parts.get("*RES", []) + drop_parts.get("*RES", [])]
    resistances.append(f"{input_node} {output_node} 0.001")
    merged = [f"*D_NET {keep_id} {total(keep_block) + total(drop_block):g}", "*CONN", *connections, "*CAP"]
    merged += [f"{index} {line}" for index, line in enumerate(capacitances, 1)] + ["*RES"]
    merged += [f"{index} {line}" for index, line in enumerate(resistances, 1)] + ["*END", ""]
    nets[blocks[keep_id]] = "\n".join(merged)
    del nets[blocks[drop_id]]

    # coupling capacitances of other nets that name a node of the dropped net or of the buffer
    pattern = re.compile(re.escape(drop_id) + r":\d+\b|" + re.escape(buffer_id) + r":[AY]\b")
    for index, block in enumerate(nets):
        if pattern.search(block) and net_key(block) != keep_id:
            nets[index] = renumber(block)


def token(name):
    return re.compile(r"\\" + re.escape(name) + r" |(?<![\w\\.$\[])" + re.escape(name) + r"(?![\w\[])")


def bypass(options):
    netlist = Path(options.netlist).read_text()
    holds = {plain(name): dict((pin, plain(net)) for pin, net in CONNECTION.findall(body))
             for cell, name, body in INSTANCE.findall(netlist) if re.fullmatch(r"hold\d+", name) and cell.startswith("BUF")}
    by_output = {pins["Y"]: name for name, pins in holds.items()}
    uses = Counter(plain(name) for name in re.findall(r"\\\S+ |[\w$]+(?:\[\d+\])?", netlist))

    # the longest chain of hold buffers whose inner nets are declared, driven and read once
    def chain(end):
        found = [end]
        while holds[found[-1]]["A"] in by_output and uses[holds[found[-1]]["A"]] == 3:
            found.append(by_output[holds[found[-1]]["A"]])
        return found

    chains = sorted((chain(name) for name in holds), key=lambda found: (-len(found), int(found[0][4:])))
    ports = {plain(name) for name in re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\\\S+ |\S+?)\s*;",
                                                 netlist, re.M)}
    buffers = next(found for found in chains if not {holds[name]["A"] for name in found} & ports
                   and holds[found[0]]["Y"] not in ports)
    source, sink = holds[buffers[-1]]["A"], holds[buffers[0]]["Y"]
    loads = [f"{plain(name)}/{pin}" for cell, name, body in INSTANCE.findall(netlist)
             for pin, net in CONNECTION.findall(body) if plain(net) == sink and plain(name) != buffers[0]]

    head, nets, names = read_spef(Path(options.spef))
    for name in buffers:
        merge_nets(names, nets, holds[name]["A"], holds[name]["Y"], name)

    for name in buffers:
        netlist = re.sub(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(.*?\);\n", "", netlist, count=1, flags=re.M | re.S)
    dropped = {holds[name]["Y"] for name in buffers}
    netlist = re.sub(r"^\s*wire\s+(\\\S+ |\S+?)\s*;\n", lambda match: "" if plain(match[1]) in dropped else match[0],
                     netlist, flags=re.M)
    replacement = token(source).search(netlist)[0]
    for net in dropped:
        netlist = token(net).sub(lambda match: replacement, netlist)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "6_final.v").write_text(netlist)
    write_spef(out / "6_final.spef", head, nets)
    report = [f"bypassed {' '.join(reversed(buffers))}", f"net {sink} joined into {source}",
              f"loads now on {source}: {' '.join(loads)}"]
    (out / "fault.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def past_buffers(netlist, port):
    """The first net on the way from the port that does more than feed one buffer."""
    pins = {}
    for cell, name, body in INSTANCE.findall(netlist):
        for pin, net in CONNECTION.findall(body):
            pins.setdefault(plain(net), []).append((cell, plain(name), pin))
    net = port
    while True:
        loads = [entry for entry in pins.get(net, []) if entry[2] != "Y"]
        if len(loads) != 1 or not loads[0][0].startswith("BUF"):
            return net
        net = next(pin_net for pin_net, entries in pins.items() if (loads[0][0], loads[0][1], "Y") in entries)


def scale(options):
    head, nets, names = read_spef(Path(options.spef))
    ids = {plain(name): key for key, name in names.items()}
    if options.from_port:
        options.net = past_buffers(Path(options.netlist).read_text(), options.from_port)
    if options.net not in ids:
        sys.exit(f"{options.net} is not in {options.spef}")
    key = ids[options.net]
    for index, block in enumerate(nets):
        if net_key(block) != key:
            continue
        lines = block.splitlines()
        lines[0] = f"*D_NET {key} {total(block) * options.factor:g}"
        section = None
        for number, line in enumerate(lines[1:], 1):
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * options.factor:g}"
                lines[number] = " ".join(fields)
        nets[index] = "\n".join(lines) + "\n"
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_spef(out / "6_final.spef", head, nets)
    report = f"capacitance of {options.net} times {options.factor:g}"
    (out / "fault.txt").write_text(report + "\n")
    print(report)


def truncate(options):
    head, nets, _ = read_spef(Path(options.spef))
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_spef(out / "6_final.spef", head, nets[: len(nets) // 2])
    print(f"{len(nets) // 2} of {len(nets)} nets kept")


def swap_cell(options):
    netlist = Path(options.netlist).read_text()
    cell, name = next((cell, name) for cell, name, body in INSTANCE.findall(netlist) if re.fullmatch(r"hold\d+", name))
    flavour = re.sub(r"_(R|L|SL)$", "_SRAM", cell)
    netlist = re.sub(r"^(\s*)" + re.escape(cell) + r"(\s+" + re.escape(name) + r"\s*\()", r"\g<1>" + flavour + r"\2",
                     netlist, count=1, flags=re.M)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "6_final.v").write_text(netlist)
    report = f"{name} changed from {cell} to {flavour}"
    (out / "fault.txt").write_text(report + "\n")
    print(report)


def main():
    parser = argparse.ArgumentParser(description="damaged copies of the slice's final netlist and SPEF")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bypass-hold", help="the longest chain of hold buffers taken out, wires joined")
    command.add_argument("--netlist", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=bypass)
    command = commands.add_parser("scale-cap", help="every capacitance of one net multiplied")
    command.add_argument("--spef", required=True)
    target = command.add_mutually_exclusive_group(required=True)
    target.add_argument("--net")
    target.add_argument("--from-port", help="the net past the port's input buffers; needs --netlist")
    command.add_argument("--netlist")
    command.add_argument("--factor", type=float, default=10.0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scale)
    command = commands.add_parser("truncate", help="an extraction cut off after half of its nets")
    command.add_argument("--spef", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=truncate)
    command = commands.add_parser("swap-cell", help="the first hold buffer given a flavour whose Liberty is not read")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap_cell)
    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
