# ============================================================================
# picture_common.py : layout reading and drawing for the pictures
# ============================================================================
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Width of the README's picture, in pixels
SHOWN_WIDTH = 400


def fail(message):
    print(f"PICTURE FAIL: {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    return path


# ----------------------------------------------------------------------------
# LEF: sizes and pin directions
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = "CORE"
        self.outputs = set()
        self.inputs = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(need_file(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1].rstrip(";")
                    (master.outputs if direction == "OUTPUT" else master.inputs).add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        fail("no cell in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# DEF: outline, instances, ports, nets and routed wires
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, masters, dbu):
        master = masters[self.master]
        width = round(master.width * dbu)
        height = round(master.height * dbu)
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(self.x, self.y, self.x + width, self.y + height)


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.wires = []


def plain(name):
    return name.replace("\\", "")


def def_statements(lines):
    """Yields the words of each statement of a DEF section, up to its ';'."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def route_wires(words, start):
    """Polylines (layer, points) of a routed net, from the word after ROUTED."""
    wires = []
    points = []
    layer = None
    index = start
    while index < len(words):
        word = words[index]
        if word == "+":
            if words[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            index += 2
            word = "NEW"
            layer = None
        if word == "NEW":
            if len(points) > 1:
                wires.append((layer, points))
            points = []
            layer = words[index + 1]
            index += 2
            continue
        if layer is None:
            layer = word
            index += 1
            continue
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = words.index(")", index) + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
            continue
        index += 1
    if len(points) > 1:
        wires.append((layer, points))
    return wires


class Design:
    def __init__(self, path, wire_filter=None):
        self.dbu = 1000
        self.die = None
        self.instances = {}
        self.ports = {}
        self.nets = {}
        with open(need_file(path)) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] == "COMPONENTS":
                    self._read_components(lines)
                elif words[0] == "PINS":
                    self._read_pins(lines)
                elif words[0] == "NETS":
                    self._read_nets(lines, wire_filter)
        if self.die is None or not self.instances or not self.nets:
            fail(f"{path} lacks the die area, the components or the nets")

    def _read_components(self, lines):
        for words in def_statements(lines):
            name = plain(words[1])
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    self.instances[name] = Instance(name, words[2], int(words[at + 2]),
                                                    int(words[at + 3]), words[at + 5])
                    break

    def _read_pins(self, lines):
        for words in def_statements(lines):
            name = plain(words[1])
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    self.ports[name] = (int(words[at + 2]), int(words[at + 3]))

    def _read_nets(self, lines, wire_filter):
        for words in def_statements(lines):
            net = Net(plain(words[1]))
            index = 2
            while index < len(words) and words[index] == "(":
                net.pins.append((plain(words[index + 1]), words[index + 2]))
                index += 4
            while index < len(words):
                if words[index] == "+" and words[index + 1] == "USE":
                    net.use = words[index + 2]
                elif words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    if wire_filter is not None and wire_filter(net):
                        net.wires = route_wires(words, index + 2)
                    break
                index += 1
            self.nets[net.name] = net

    def check_masters(self, masters):
        missing = sorted({inst.master for inst in self.instances.values()} - set(masters))
        if missing:
            fail(f"no LEF for {len(missing)} masters, such as {missing[0]}")


def connections(design, masters):
    """Driver and loads of every net, and the nets of every instance by pin."""
    drivers = {}
    loads = {}
    pins_of = {}
    for net in design.nets.values():
        loads[net.name] = []
        for inst_name, pin in net.pins:
            if inst_name == "PIN":
                continue
            inst = design.instances.get(inst_name)
            if inst is None:
                continue
            pins_of.setdefault(inst_name, {})[pin] = net.name
            if pin in masters[inst.master].outputs:
                drivers[net.name] = (inst_name, pin)
            else:
                loads[net.name].append((inst_name, pin))
    return drivers, loads, pins_of


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def tint(colour, share):
    """The colour mixed with white, share being the part of white."""
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


class Picture:
    """A layout of boxes, wires and text drawn as one PNG, with a legend."""

    def __init__(self, die, dbu, width):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("PICTURE")
        self.die = die
        self.styles = []
        self.legend = []
        # Letters about 11 px high where the README shows the picture
        self.text_height = round(12 * die.width() / SHOWN_WIDTH)
        self.width = width
        self.pixel = round(die.width() * 1.06 / width)

    def layer(self, fill, frame=None, line=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, line))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def wire(self, layer, points, width):
        path = db.Path([db.Point(x, y) for x, y in points], width)
        self.top.shapes(layer).insert(path)

    def text(self, layer, string, x, y, height=None):
        height = height or self.text_height
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, height * self.layout.dbu / generator.dheight())
        self.top.shapes(layer).insert(region.moved(x, y))

    def text_width(self, string, height=None):
        generator = db.TextGenerator.default_generator()
        height = height or self.text_height
        return round(len(string) * height * generator.dwidth() / generator.dheight())

    def legend_entry(self, layer, label):
        self.legend.append((layer, label))

    def _draw_legend(self, text_layer):
        """Legend in columns below the die; returns the drawn area."""
        height = self.text_height
        swatch = height
        gap = height // 2
        column = max(swatch + gap + self.text_width(label) for _, label in self.legend) + 2 * height
        columns = max(1, self.die.width() // column)
        rows = (len(self.legend) + columns - 1) // columns
        top = self.die.bottom - 2 * height
        for number, (layer, label) in enumerate(self.legend):
            row, col = number % rows, number // rows
            x = self.die.left + col * column
            y = top - row * 2 * height
            self.box(layer, db.Box(x, y - swatch, x + swatch, y))
            self.text(text_layer, label, x + swatch + gap, y - height)
        return db.Box(self.die.left, top - rows * 2 * height, self.die.right, self.die.top)

    def cell(self, layer, box, pixels=2):
        """A cell's box, grown to at least pixels high and wide."""
        grow_x = max(0, (pixels * self.pixel - box.width()) // 2)
        grow_y = max(0, (pixels * self.pixel - box.height()) // 2)
        self.box(layer, box.enlarged(grow_x, grow_y))

    def save(self, path, text_colour=0x000000):
        width = self.width
        text_layer = self.layer(text_colour)
        area = self._draw_legend(text_layer) if self.legend else self.die
        margin = self.text_height
        area = area.enlarged(margin, margin)

        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, line in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, area.to_dtype(self.layout.dbu), False)
        size = os.path.getsize(path)
        print(f"wrote {path}: {width} x {height} px, {size // 1024} kB")
