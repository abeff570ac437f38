#!/usr/bin/env python3
# ============================================================================
# clock_picture.py : the top's clock tree over its floorplan
# ============================================================================
import argparse
import re
from collections import Counter

import klayout.db as db

from picture_common import Design, Picture, connections, fail, read_lefs

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--root-gates", default=r"(g_slice_gate\[\d+\]\.u_gate|u_output_gate)\.u_gate",
                    help="instance names of the root clock gates")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

masters = read_lefs(args.lefs.split())
design = Design(args.def_file, wire_filter=lambda net: net.use == "CLOCK")
design.check_masters(masters)
drivers, loads, pins_of = connections(design, masters)

CLOCK_REPEATER = re.compile(r"^(BUF|INV|ICG|CKINV)")

# ----------------------------------------------------------------------------
# Tree from the clock pin
# ----------------------------------------------------------------------------
root_net = next((net.name for net in design.nets.values() if ("PIN", args.clock) in net.pins), None)
if root_net is None:
    fail(f"no net on the clock pin {args.clock}")

root_pattern = re.compile(args.root_gates + "$")
root_gates = sorted(name for name, inst in design.instances.items()
                    if root_pattern.match(name) and inst.master.startswith("ICG"))
if not root_gates:
    fail(f"no root clock gate matches {args.root_gates}")

# Each net of the tree, with the root gate above it, or None on the free side
above = {root_net: None}
parent = {root_net: None}
reached = set()
blocks = []
queue = [root_net]
while queue:
    net_name = queue.pop(0)
    for inst_name, pin in loads[net_name]:
        inst = design.instances[inst_name]
        master = masters[inst.master]
        if master.kind == "BLOCK":
            blocks.append((inst_name, above[net_name]))
            continue
        if not CLOCK_REPEATER.match(inst.master):
            continue
        gate = above[net_name]
        if inst_name in root_gates:
            gate = inst_name
            reached.add(gate)
        for out_pin in master.outputs:
            out_net = pins_of[inst_name].get(out_pin)
            if out_net is not None and out_net not in above:
                above[out_net] = gate
                parent[out_net] = net_name
                queue.append(out_net)

missing = sorted(set(root_gates) - reached)
if missing:
    fail(f"root gate {missing[0]} is not on the tree of {args.clock}")

# The trunk runs from the clock pin to the root gates
trunk = set()
for gate in root_gates:
    net_name = next(net for pin, net in pins_of[gate].items() if pin == "CLK")
    while net_name is not None and net_name not in trunk:
        trunk.add(net_name)
        net_name = parent.get(net_name)


def kind(net_name):
    if net_name in trunk:
        return "trunk"
    return "free" if above[net_name] is None else "gated"


slices = {name for name, inst in design.instances.items() if inst.master == "rmc_slice"}
ungated_slices = sorted(slices - {name for name, gate in blocks if gate is not None})
if ungated_slices:
    fail(f"slice {ungated_slices[0]} takes the clock from no root gate")

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
nets = Counter(kind(net) for net in above)
cells = Counter(kind(net) for net in above if net in drivers)
length = Counter()
for net_name in above:
    for layer, points in design.nets[net_name].wires:
        span = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
        length[kind(net_name), layer] += span / design.dbu
print(f"clock {args.clock}: {len(above)} nets, root gates {', '.join(root_gates)}")
for part in ("trunk", "gated", "free"):
    layers = "  ".join(f"{layer} {length[part, layer]:.0f}" for layer in sorted({key[1] for key in length})
                       if length[part, layer] >= 0.5)
    print(f"{part:<6} {nets[part]:>4} nets  {cells[part]:>4} drivers  wire um: {layers}")
if not any(length.values()):
    fail(f"no routed wire on the nets of {args.clock}")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
picture = Picture(design.die, design.dbu, args.width)
outline = picture.layer(0xF4F4F4, 0xB8B8B8)
picture.box(outline, design.die)
macro_outline = picture.layer(0xEBEBEB, 0xB8B8B8)
for inst in design.instances.values():
    if masters[inst.master].kind == "BLOCK":
        picture.box(macro_outline, inst.box(masters, design.dbu))

styles = {
    "free":  (picture.layer(0x2CA02C), 2, "free branch"),
    "gated": (picture.layer(0x1F77B4), 2, "gated branches"),
    "trunk": (picture.layer(0xD62728), 4, "trunk"),
}
for part in ("free", "gated", "trunk"):
    layer, pixels, _ = styles[part]
    for net_name in above:
        if kind(net_name) == part:
            for _, points in design.nets[net_name].wires:
                picture.wire(layer, points, pixels * picture.pixel)

gate_layer = picture.layer(0x000000)
for gate in root_gates:
    picture.cell(gate_layer, design.instances[gate].box(masters, design.dbu), pixels=7)

port_layer = picture.layer(0xFF7F0E)
if args.clock in design.ports:
    x, y = design.ports[args.clock]
    half = 4 * picture.pixel
    picture.box(port_layer, db.Box(x - half, y - half, x + half, y + half))

text_layer = picture.layer(0x606060)
for inst in design.instances.values():
    if masters[inst.master].name == "rmc_slice":
        box = inst.box(masters, design.dbu)
        picture.text(text_layer, inst.name, box.center().x - picture.text_width(inst.name) // 2,
                     box.top - 2 * picture.text_height)

picture.legend_entry(styles["trunk"][0], styles["trunk"][2])
picture.legend_entry(gate_layer, "root gates")
picture.legend_entry(styles["gated"][0], styles["gated"][2])
picture.legend_entry(styles["free"][0], styles["free"][2])
picture.legend_entry(port_layer, f"clock pin {args.clock}")
picture.legend_entry(macro_outline, "slices, SRAMs")
picture.save(args.output)
