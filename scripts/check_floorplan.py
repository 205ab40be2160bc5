import os
import re
import sys

import odb

# openroad -python exits without flushing a block-buffered stdout
sys.stdout.reconfigure(line_buffering=True)

# placement bound
# The core is sized for 53% after routing. The tree (about 250 buffers of 0.1 um2), the SRAM hold buffers
# (640 inputs with about five BUFx2 of 0.0875 um2 each, 280 um2) and hold buffers on the scan chains
# (about one for every four flops, 115 um2) add about 420 um2 after placement. That is 3.6 points of an
# 11,500 um2 core, so a placed slice above 49% won't route at 53%.
PLACED_LIMIT = 49.0
ROUTED_LIMIT = 53.0

HALO_X = 1.0
HALO_Y = 1.0
CHANNEL = 14.0
CHANNEL_DENSITY = 60.0
CHAINS = 8
TOP_LAYER = "M6"
ORIENTATIONS = ["MY", "R0", "MY", "R0"]

failures = []
notes = []


def fail(message):
    failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


if len(sys.argv) < 2:
    print("usage: openroad -python -no_init -no_splash scripts/check_floorplan.py DATABASE [--stage global|place|route]")
    os._exit(2)
path = sys.argv[1]
stage = "place"
if "--stage" in sys.argv:
    stage = sys.argv[sys.argv.index("--stage") + 1]
if stage not in ("global", "place", "route"):
    print(f"FAIL: unknown stage {stage}")
    os._exit(2)
if not os.path.exists(path):
    print(f"FAIL: {path} does not exist")
    os._exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2

# utilization
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
utilization = 100.0 * (cell_area + macro_area) / core_area
limit = ROUTED_LIMIT if stage == "route" else PLACED_LIMIT
notes.append(f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
notes.append(f"cells {len(cells)}, {cell_area:.1f} um2; memories {len(macros)}, {macro_area:.1f} um2")
notes.append(f"utilization {utilization:.1f}% (limit at {stage}: {limit:.0f}%)")
if utilization > limit:
    fail(f"utilization {utilization:.1f}% is above {limit:.0f}% at {stage}")
if abs(core.dx() / core.dy() - 2.0) > 0.05:
    fail(f"core aspect {core.dx() / core.dy():.3f} is not 2:1")

# memories: four columns of two, flush with the south edge, in the middle of the core
if len(macros) != 8:
    fail(f"{len(macros)} memories, not 8")
columns = {}
for inst in macros:
    columns.setdefault(inst.getBBox().xMin(), []).append(inst)
if len(columns) != 4 or any(len(stack) != 2 for stack in columns.values()):
    fail("the memories are not four columns of two")
else:
    lefts = sorted(columns)
    for index, left in enumerate(lefts):
        stack = sorted(columns[left], key=lambda inst: inst.getBBox().yMin())
        if stack[0].getBBox().yMin() != core.yMin():
            fail(f"column {'ABCD'[index]} is not flush with the south edge of the core")
        if stack[1].getBBox().yMin() != stack[0].getBBox().yMax():
            fail(f"column {'ABCD'[index]} is not two memories stacked")
        for inst in stack:
            if inst.getOrient() != ORIENTATIONS[index]:
                fail(f"{inst.getName()} in column {'ABCD'[index]} is {inst.getOrient()}, not {ORIENTATIONS[index]}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail(f"{inst.getName()} is not fixed")
    edges = [(columns[left][0].getBBox().xMin(), columns[left][0].getBBox().xMax()) for left in lefts]
    for first, second in ((0, 1), (2, 3)):
        channel = (edges[second][0] - edges[first][1]) / dbu
        if abs(channel - CHANNEL) > 0.1:
            fail(f"channel {'ABCD'[first]}-{'ABCD'[second]} is {channel:.3f} um, not {CHANNEL} um")
    if edges[2][0] != edges[1][1]:
        fail("columns B and C do not stand back to back")
    middle = (edges[0][0] + edges[3][1]) / 2
    if abs(middle - (core.xMin() + core.xMax()) / 2) > 1.0 * dbu:
        fail(f"the memory block is {abs(middle - (core.xMin() + core.xMax()) / 2) / dbu:.2f} um off the middle of the core")
    notes.append("channels " + ", ".join(f"{(edges[b][0] - edges[a][1]) / dbu:.3f} um" for a, b in ((0, 1), (2, 3))))

# keep-outs around the memories
halos = [(inst.getName(), (inst.getBBox().xMin() - round(HALO_X * dbu), inst.getBBox().yMin() - round(HALO_Y * dbu),
          inst.getBBox().xMax() + round(HALO_X * dbu), inst.getBBox().yMax() + round(HALO_Y * dbu))) for inst in macros]
for row in block.getRows():
    box = row.getBBox()
    for name, halo in halos:
        if overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), halo):
            fail(f"row {row.getName()} enters the keep-out of {name}")
            break
intruders = 0
for inst in cells if stage != "global" else []:
    box = box_of(inst)
    for name, halo in halos:
        if overlaps(box, halo):
            intruders += 1
            if intruders <= 3:
                fail(f"{inst.getName()} lies in the keep-out of {name}")
            break
if intruders > 3:
    fail(f"{intruders} cells in all lie in memory keep-outs")

# pin channels: the global placement density cap, read from the placed cells
if len(columns) == 4:
    for first, second in ((0, 1), (2, 3)):
        region = (edges[first][1] + round(HALO_X * dbu), core.yMin(), edges[second][0] - round(HALO_X * dbu),
                  core.yMin() + 2 * macros[0].getBBox().getDY())
        used = 0
        for inst in cells:
            box = box_of(inst)
            if overlaps(box, region):
                used += (min(box[2], region[2]) - max(box[0], region[0])) * (min(box[3], region[3]) - max(box[1], region[1]))
        density = 100.0 * used / ((region[2] - region[0]) * (region[3] - region[1]))
        notes.append(f"channel {'ABCD'[first]}-{'ABCD'[second]} density {density:.1f}%")
        if stage != "route" and density > CHANNEL_DENSITY + 5.0:
            fail(f"channel {'ABCD'[first]}-{'ABCD'[second]} is {density:.1f}% full, above the {CHANNEL_DENSITY:.0f}% cap")

# pin sides
sides = {"west": 0, "east": 0, "north": 0}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if name.startswith("ingress_"):
        side = "west"
    elif name.startswith("egress_") or name.startswith("client_"):
        side = "east"
    else:
        side = "north"
    pins = list(bterm.getBPins())
    if not pins:
        fail(f"pin {name} has no shape")
        continue
    for pin in pins:
        if pin.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"pin {name} is not fixed")
        for box in pin.getBoxes():
            found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                     "north": box.yMax() == die.yMax()}
            if not found[side]:
                fail(f"pin {name} is not on the {side} edge")
            elif box.getTechLayer().getRoutingLevel() > tech.findLayer(TOP_LAYER).getRoutingLevel():
                fail(f"pin {name} is on {box.getTechLayer().getName()}")
            else:
                sides[side] += 1
notes.append("pins west {west}, east {east}, north {north}".format(**sides))

# routing layers
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
notes.append(f"routing layers {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}, limit {top_level} ({TOP_LAYER})")
if block.getMaxRoutingLayer() == 0:
    fail("the database holds no routing layer setting")
elif block.getMaxRoutingLayer() > top_level:
    fail(f"the flow routes up to level {block.getMaxRoutingLayer()}, above {TOP_LAYER}")
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer() if not wire.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_level:
                fail(f"supply {net.getName()} has a wire on {layer.getName()}")
                break
    wire = net.getWire()
    if wire is not None:
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        while True:
            shape = odb.dbShape()
            if not shapes.next(shape):
                break
            if shape.isVia():
                continue
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                fail(f"net {net.getName()} has a wire on {layer.getName()}")
                break
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {TOP_LAYER}:
            fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not {TOP_LAYER}")

# scan chains
def follow(net, visited_nets):
    """SI pins and ports that a net reaches, through buffers and inverters."""
    found_si = []
    found_ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found_si.append(inst)
        elif re.match(r"(BUF|INV|HB)", master):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None and output.getNet().getName() not in visited_nets:
                    visited_nets.add(output.getNet().getName())
                    more_si, more_ports = follow(output.getNet(), visited_nets)
                    found_si += more_si
                    found_ports += more_ports
    return found_si, found_ports


def clock_root(inst):
    """The input port that clocks a register, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CLKBUF|HB)", master):
            net = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()][0].getNet()
        else:
            return None
    return None


scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in cells if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
if plain:
    fail(f"{len(plain)} registers have no scan, such as {plain[0]}")
enable = block.findBTerm("scan_enable")
seen = {}
lengths = []
for chain in range(CHAINS):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    if scan_in is None or scan_in.getNet() is None:
        fail(f"chain {chain} has no scan_in port net")
        continue
    net = scan_in.getNet()
    members = []
    roots = set()
    while True:
        found_si, found_ports = follow(net, {net.getName()})
        if not found_si:
            if scan_out not in found_ports:
                fail(f"chain {chain} stops after {len(members)} flops without reaching {scan_out}")
            break
        if len(found_si) != 1 or scan_out in found_ports:
            fail(f"chain {chain} forks after {len(members)} flops into {len(found_si)} SI pins and {scan_out}")
            break
        flop = found_si[0]
        if flop.getName() in seen:
            fail(f"{flop.getName()} is in chain {seen[flop.getName()]} and chain {chain}")
            break
        seen[flop.getName()] = chain
        members.append(flop)
        roots.add(clock_root(flop))
        net = flop.findITerm("QN").getNet()
        if net is None:
            fail(f"chain {chain} stops at {flop.getName()}, whose QN is open")
            break
    lengths.append(len(members))
    if None in roots:
        fail(f"chain {chain} has flops whose clock can't be traced to a port")
    if len(roots - {None}) > 1:
        fail(f"chain {chain} mixes the clocks {sorted(roots - {None})}")
    if members and "stage1_q" in members[-1].getName():
        fail(f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")
missing = sorted(set(scan_flops) - set(seen))
if missing:
    fail(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
if lengths:
    notes.append(f"chains {len(lengths)}: {sum(lengths)} flops of {len(scan_flops)}, {min(lengths)} to {max(lengths)} a chain")

# scan enable on every scan flop and clock gate
if enable is None or enable.getNet() is None:
    fail("scan_enable has no net")
else:
    reached = set()
    nets = [enable.getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if re.match(r"(BUF|INV|HB)", master):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
            elif iterm.getMTerm().getName() == "SE":
                reached.add(inst.getName())
    gates = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("ICG")}
    loose = sorted((set(scan_flops) | gates) - reached)
    if loose:
        fail(f"{len(loose)} scan flops or clock gates have SE off scan_enable, such as {loose[0]}")

for note in notes:
    print(note)
for message in failures[:40]:
    print(f"FAIL: {message}")
if failures:
    print(f"floorplan check failed: {len(failures)} findings")
    sys.stdout.flush()
    os._exit(1)
print("floorplan check passed")
sys.stdout.flush()
os._exit(0)
