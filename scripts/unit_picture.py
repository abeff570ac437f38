#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : placement of one level coloured by unit
# ============================================================================
import argparse
import re
from collections import Counter

from picture_common import PHYSICAL_CELL, Design, Picture, connections, fail, read_lefs, tint

# ----------------------------------------------------------------------------
# Units of each level
# ----------------------------------------------------------------------------
# Legend label, colour and the instance name patterns of the unit. A
# register of the level's own module keeps its RTL name without a unit
# prefix and ends in '$_' and the register type.
OWN_REGISTER = r"[A-Za-z][\w\[\]]*\$_.*"

UNITS = {
    "rmc_slice": [
        ("u_issue",          0x1F77B4, [r"u_issue\."]),
        ("u_update",         0xD62728, [r"u_update\."]),
        ("gen_lane[0:15]",   0x2CA02C, [r"gen_lane\[\d+\]\."]),
        ("u_min_tree",       0x9467BD, [r"u_min_tree\."]),
        ("u_result",         0xFF7F0E, [r"u_result\."]),
        ("u_retransmit",     0x17BECF, [r"u_retransmit\."]),
        ("bitmap SRAMs",     0x8C564B, [r"gen_bank\[\d\]\.gen_pair\["]),
        ("u_sequence",       0xE377C2, [r"gen_bank\[\d\]\.u_sequence\."]),
        ("u_clear",          0xBCBD22, [r"u_clear\."]),
        ("reset, clock gate", 0x393B79, [r"u_reset_sync\.", r"u_clock_gate\."]),
    ],
    "calella_rmc": [
        ("u_issue",          0x1F77B4, [r"u_issue\."]),
        ("spine logic",      0x393B79, [OWN_REGISTER, r"u_core_reset\.", r"u_ring_reset\.",
                                        r"g_slice_gate\[\d\]\.", r"u_output_gate\."]),
        ("u_credit_merge",   0xFF7F0E, [r"u_credit_merge\."]),
        ("g_rtx[0:3] queues", 0x2CA02C, [r"g_rtx\[\d\]\."]),
        ("u_rtx_output",     0xD62728, [r"u_rtx_output\."]),
        ("u_timer walker",   0x9467BD, [r"u_timer\."]),
        ("u_ring_node",      0x17BECF, [r"u_ring_node\."]),
        ("u_ring_regs",      0xE377C2, [r"u_ring_regs\."]),
        ("rmc_slice",        0xB0B0B0, [r"u_slice\d$"]),
    ],
}

NO_UNIT = 0x000000
CLOCK_TREE = 0xA0A0A0

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(UNITS))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

units = UNITS[args.level]
masters = read_lefs(args.lefs.split())
design = Design(args.def_file)
design.check_masters(masters)
drivers, loads, pins_of = connections(design, masters)

# ----------------------------------------------------------------------------
# Cells named after a unit
# ----------------------------------------------------------------------------
patterns = [(number, re.compile("|".join(f"(?:{pattern})" for pattern in patterns)))
            for number, (_, _, patterns) in enumerate(units)]


def named_unit(name):
    for number, pattern in patterns:
        if pattern.match(name):
            return number
    return None


macros = {}
cells = {}
for inst in design.instances.values():
    master = masters[inst.master]
    if master.kind == "BLOCK":
        macros[inst.name] = named_unit(inst.name)
    elif not PHYSICAL_CELL.match(inst.master):
        cells[inst.name] = named_unit(inst.name)

for name, unit in macros.items():
    if unit is None:
        fail(f"macro {name} is in no unit")

# Clock buffers and gates belong to the tree, which the clock picture shows
clock_cells = set()
for name in cells:
    for pin, net_name in pins_of.get(name, {}).items():
        if pin in masters[design.instances[name].master].outputs and design.nets[net_name].use == "CLOCK":
            clock_cells.add(name)
for name in clock_cells:
    cells.pop(name)

label = {name: unit for name, unit in cells.items() if unit is not None}
by_name = Counter(label.values())

# ----------------------------------------------------------------------------
# Cells without a unit name
# ----------------------------------------------------------------------------
# Synthesis flattens the level, and only registers keep their hierarchical
# names. Each other cell joins the unit whose named cells it drives, layer by
# layer back from them, by the most cells driven. A cell left over, such as
# a port buffer, joins the unit of most of its neighbours on its nets.
# Clock, supply and high-fanout nets join no units, and macros pass no unit
# on.
def usable(net_name):
    net = design.nets[net_name]
    return net.use not in ("CLOCK", "POWER", "GROUND") and len(net.pins) <= 64


def spread(neighbours):
    frontier = sorted(label)
    while frontier:
        votes = {}
        for name in frontier:
            for other in neighbours(name):
                if other in cells and other not in label:
                    votes.setdefault(other, Counter())[label[name]] += 1
        for other, count in votes.items():
            label[other] = min(count, key=lambda unit: (-count[unit], unit))
        frontier = sorted(votes)


def drivers_of(name):
    for pin, net_name in pins_of.get(name, {}).items():
        if net_name in drivers and pin not in masters[design.instances[name].master].outputs and usable(net_name):
            yield drivers[net_name][0]


def nets_of(name):
    for net_name in pins_of.get(name, {}).values():
        if usable(net_name):
            if net_name in drivers:
                yield drivers[net_name][0]
            for other, _ in loads[net_name]:
                yield other


spread(drivers_of)
by_driving = Counter(label.values()) - by_name
spread(nets_of)
by_neighbour = Counter(label.values()) - by_name - by_driving

# ----------------------------------------------------------------------------
# Cells of each unit
# ----------------------------------------------------------------------------
print(f"{args.level}: {len(cells)} cells, {len(clock_cells)} clock tree cells, {len(macros)} macros")
print(f"{'unit':<20} {'named':>7} {'driving':>8} {'nearby':>7} {'cells':>7} {'macros':>6}")
empty = []
for number, (name, _, _) in enumerate(units):
    macro_count = sum(1 for unit in macros.values() if unit == number)
    total = by_name[number] + by_driving[number] + by_neighbour[number]
    print(f"{name:<20} {by_name[number]:>7} {by_driving[number]:>8} {by_neighbour[number]:>7} "
          f"{total:>7} {macro_count:>6}")
    if total + macro_count == 0:
        empty.append(name)
unplaced = len(cells) - len(label)
print(f"{'no unit':<20} {'':>7} {'':>8} {'':>7} {unplaced:>7}")
if empty:
    fail(f"no cell in unit {', '.join(empty)}")
if unplaced * 2 > len(cells):
    fail(f"{unplaced} of {len(cells)} cells are in no unit")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
picture = Picture(design.die, design.dbu, args.width)
die_layer = picture.layer(0xF4F4F4, 0x808080)
picture.box(die_layer, design.die)

macro_layers = [picture.layer(tint(colour, 0.6), tint(colour, 0.2), line=2) for _, colour, _ in units]
for name, unit in macros.items():
    picture.box(macro_layers[unit], design.instances[name].box(masters, design.dbu))

cell_layers = [picture.layer(colour) for _, colour, _ in units]
no_unit_layer = picture.layer(NO_UNIT)
clock_layer = picture.layer(CLOCK_TREE)
for name in clock_cells:
    picture.cell(clock_layer, design.instances[name].box(masters, design.dbu), pixels=1)
for name in cells:
    layer = cell_layers[label[name]] if name in label else no_unit_layer
    picture.cell(layer, design.instances[name].box(masters, design.dbu))

# Block macros carry their instance name
text_layer = picture.layer(0x000000)
for name, unit in macros.items():
    inst = design.instances[name]
    if masters[inst.master].name.startswith("fakeram"):
        continue
    box = inst.box(masters, design.dbu)
    picture.text(text_layer, name, box.center().x - picture.text_width(name) // 2,
                 box.center().y - picture.text_height // 2)

# A unit of macros alone shows the macros' colour
with_cells = set(label.values())
for number, (name, _, _) in enumerate(units):
    picture.legend_entry(cell_layers[number] if number in with_cells else macro_layers[number], name)
picture.legend_entry(clock_layer, "clock tree")
if unplaced:
    picture.legend_entry(no_unit_layer, "no unit")
picture.save(args.output)
