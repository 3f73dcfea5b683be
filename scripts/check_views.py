#!/usr/bin/env python3
# ============================================================================
# check_views.py : abstract against the GDS and the pin order
# ============================================================================
import argparse
import os
import re
import sys
import time
from fractions import Fraction

from check_lef import LefError, print_faults, read_lef

TOLERANCE = Fraction("0.005")
SUPPLY_USES = {"POWER", "GROUND"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DIE_LAYER = "prBoundary.boundary"
KIT_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Edges of the pin order: the side of a pin's box on the edge, and the edge's
# place as a fraction of the die
EDGES = {
    "west":        ("xmin", "width",  0),
    "south":       ("ymin", "height", 0),
    "east":        ("xmax", "width",  1),
    "north":       ("ymax", "height", 1),
    "notch_south": ("ymax", "height", Fraction(1, 2)),
    "notch_west":  ("xmax", "width",  Fraction(1, 2)),
}


class ViewError(Exception):
    pass


def um(value):
    return f"{float(value):.3f}"


def box_text(box):
    return "(" + " ".join(um(value) for value in box) + ")"


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_abstract(path, macro_name):
    """SIZE and pins of one macro: direction, use and rectangles by layer."""
    found = [macro for macro in read_lef(path) if macro["name"] == macro_name]
    if len(found) != 1:
        raise ViewError(f"{len(found)} macros named {macro_name} in {path}, one expected")
    macro = found[0]
    if macro["size"] is None or macro["origin"] != (0, 0):
        raise ViewError(f"MACRO {macro_name} needs a SIZE and the origin 0 0")

    # read_lef has already checked the syntax, so the pins' own statements
    # are taken from the text
    with open(path, encoding="utf-8") as handle:
        text = "\n".join(line.split("#", 1)[0] for line in handle.read().splitlines())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"\bUSE\s+(\w+)\s*;", body)
        if direction is None:
            raise ViewError(f"PIN {name} has no DIRECTION")
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": []}
    if sorted(pins) != sorted(macro["pins"]):
        raise ViewError(f"the PIN sections of {path} could not be read")

    for owner, layer, keyword, line, points in macro["shapes"]:
        if not owner.startswith("PIN "):
            continue
        if keyword != "RECT":
            raise ViewError(f"line {line}: {owner} has a {keyword}; rectangles only are handled")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        pins[owner[4:]]["shapes"].append((layer, line, (min(xs), min(ys), max(xs), max(ys))))

    for name, pin in pins.items():
        if not pin["shapes"]:
            raise ViewError(f"PIN {name} has no shape")
    return macro["size"], pins


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}


def supply_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES}


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def kit_layers(path):
    """(layer, datatype) of each named layer purpose of the kit's layer properties."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    pairs = re.findall(r"<name>\s*([^<\s]+)\s*</name>\s*<source>\s*(\d+)/(\d+)", text)
    numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}
    wanted = [DIE_LAYER] + [f"{metal}.{purpose}" for metal in METALS for purpose in ("drawing", "pin", "text")]
    missing = [name for name in wanted if name not in numbers]
    if missing:
        raise ViewError(f"{path} names no {', '.join(missing)}")
    return numbers


class TopCell:
    """The top cell's pin shapes and labels, and metal by layer."""

    def __init__(self, path, macro_name, numbers, supply_layers):
        import klayout.db as kdb
        self.kdb = kdb

        wanted = [DIE_LAYER] + [f"{metal}.{purpose}" for metal in METALS for purpose in ("pin", "text")]
        wanted += [f"{metal}.drawing" for metal in supply_layers]
        layer_map = kdb.LayerMap()
        for index, name in enumerate(wanted):
            layer_map.map(kdb.LayerInfo(*numbers[name]), index)
        options = kdb.LoadLayoutOptions()
        options.layer_map = layer_map
        options.create_other_layers = False

        self.layout = kdb.Layout()
        self.layout.read(path, options)
        self.scale = Fraction(self.layout.dbu).limit_denominator(10 ** 6)
        self.tops = [cell.name for cell in self.layout.top_cells()]
        if not self.layout.has_cell(macro_name):
            raise ViewError(f"{path} has no cell {macro_name} (top cells: {' '.join(self.tops) or 'none'})")
        self.top = self.layout.cell(macro_name)
        self.index = {name: self.layout.find_layer(*numbers[name]) for name in wanted}

        self.outline = []
        for shape in self.top.shapes(self.index[DIE_LAYER]).each():
            if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
                self.outline.append(shape.polygon)

        self.pin_boxes = {}
        self.labels = []
        for metal in METALS:
            boxes = []
            for shape in self.top.shapes(self.index[f"{metal}.pin"]).each():
                if shape.is_text():
                    continue
                polygon = shape.polygon
                if polygon is None or not polygon.is_box():
                    raise ViewError(f"a {metal} pin shape of {macro_name} is not a rectangle: {shape}")
                boxes.append(self.microns(polygon.bbox()))
            self.pin_boxes[metal] = boxes
            for shape in self.top.shapes(self.index[f"{metal}.text"]).each(kdb.Shapes.STexts):
                text = shape.text
                self.labels.append((text.string, metal, self.length(text.x), self.length(text.y)))

    def length(self, value):
        return value * self.scale

    def microns(self, box):
        return tuple(self.length(value) for value in (box.left, box.bottom, box.right, box.top))

    def uncovered(self, metal, box):
        """Area in um2 of a rectangle that the layer's metal, at any level, leaves open."""
        kdb = self.kdb
        area = kdb.Box(*(int(round(value / self.scale)) for value in box))
        metal_region = kdb.Region(self.top.begin_shapes_rec_touching(self.index[f"{metal}.drawing"], area))
        left = kdb.Region(area) - metal_region
        return Fraction(left.area()) * self.scale * self.scale


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def on_box(x, y, box):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def check_gds(lef_path, gds_path, macro_name, properties):
    size, pins = read_abstract(lef_path, macro_name)
    signals = signal_pins(pins)
    supplies = supply_pins(pins)
    numbers = kit_layers(properties)
    supply_layers = sorted({layer for pin in supplies.values() for layer, _, _ in pin["shapes"]})
    for layer in {layer for pin in pins.values() for layer, _, _ in pin["shapes"]}:
        if layer not in METALS:
            raise ViewError(f"the abstract has a pin on {layer}, which is not a metal of the kit")
    cell = TopCell(gds_path, macro_name, numbers, supply_layers)
    faults = []

    # Die
    if cell.tops != [macro_name]:
        faults.append(f"top cells are {' '.join(cell.tops)}, only {macro_name} expected")
    if not cell.outline:
        faults.append(f"{macro_name} has no die outline on {DIE_LAYER} {numbers[DIE_LAYER]}")
    else:
        boxes = [cell.microns(polygon.bbox()) for polygon in cell.outline]
        die = (min(box[0] for box in boxes), min(box[1] for box in boxes),
               max(box[2] for box in boxes), max(box[3] for box in boxes))
        if not same_box(die, (0, 0, size[0], size[1])):
            faults.append(f"die {box_text(die)} differs from SIZE {um(size[0])} BY {um(size[1])} at the origin")

    # Signal pins
    used_boxes = set()
    used_labels = set()

    def pin_shapes(metal, x, y):
        return [index for index, found in enumerate(cell.pin_boxes[metal]) if on_box(x, y, found)]

    for name, pin in sorted(signals.items()):
        for layer, line, box in pin["shapes"]:
            where = f"PIN {name} {layer}"
            source = f"(abstract line {line})"
            matches = [index for index, found in enumerate(cell.pin_boxes[layer]) if same_box(found, box)]
            if matches:
                used_boxes.update((layer, index) for index in matches)
                names = [index for index, (label, metal, x, y) in enumerate(cell.labels)
                         if metal == layer and on_box(x, y, box)]
                own = [index for index in names if cell.labels[index][0] == name]
                used_labels.update(own)
                if not own:
                    others = " ".join(sorted({cell.labels[index][0] for index in names}))
                    label = f"labelled {others}" if others else "without a label"
                    faults.append(f"{where} has a GDS pin shape {label} at {box_text(box)} {source}")
                continue

            seen = [index for index, (label, _, _, _) in enumerate(cell.labels) if label == name]
            if not seen:
                faults.append(f"{where} is missing from the GDS, pin {box_text(box)} {source}")
                continue
            used_labels.update(seen)
            _, metal, x, y = cell.labels[seen[0]]
            shapes = pin_shapes(metal, x, y)
            if shapes:
                used_boxes.update((metal, index) for index in shapes)
                found = cell.pin_boxes[metal][shapes[0]]
                faults.append(f"{where} is moved in the GDS to {metal} {box_text(found)}, off by "
                              f"({um(found[0] - box[0])}, {um(found[1] - box[1])}) um {source}")
            else:
                faults.append(f"{where} is missing from the GDS, which has only a {metal} label "
                              f"at ({um(x)}, {um(y)}) {source}")

    # Supply pins
    covered = 0
    for name, pin in sorted(supplies.items()):
        for layer, line, box in pin["shapes"]:
            where = f"PIN {name} {layer} {box_text(box)}"
            source = f"(abstract line {line})"
            matches = [index for index, found in enumerate(cell.pin_boxes[layer]) if same_box(found, box)]
            used_boxes.update((layer, index) for index in matches)
            if not matches:
                faults.append(f"{where} has no pin shape at its place in the GDS {source}")
            left = cell.uncovered(layer, box)
            if left:
                faults.append(f"{where} is not covered by {layer} metal in the GDS, "
                              f"{float(left):.3f} um2 open {source}")
            else:
                covered += 1

        labelled = False
        for index, (label, metal, x, y) in enumerate(cell.labels):
            if label != name:
                continue
            used_labels.add(index)
            if any(layer == metal and on_box(x, y, box) for layer, _, box in pin["shapes"]):
                labelled = True
            else:
                faults.append(f"label {name} on {metal} at ({um(x)}, {um(y)}) lies on no {name} shape of the abstract")
        if not labelled:
            faults.append(f"PIN {name} has no label on its shapes in the GDS")

    # Pins of the GDS that the abstract lacks
    for index, (label, metal, x, y) in enumerate(cell.labels):
        if index in used_labels:
            continue
        shapes = pin_shapes(metal, x, y)
        used_boxes.update((metal, shape) for shape in shapes)
        if label in signals:
            faults.append(f"label {label} on {metal} at ({um(x)}, {um(y)}) is a second label of the pin")
        else:
            faults.append(f"extra pin in the GDS: {label} on {metal} at ({um(x)}, {um(y)}), not in the abstract")
    for metal, boxes in cell.pin_boxes.items():
        for index, box in enumerate(boxes):
            if (metal, index) not in used_boxes:
                faults.append(f"extra pin shape in the GDS: {metal} {box_text(box)}, "
                              f"without a label and not in the abstract")

    shapes = sum(len(pin["shapes"]) for pin in supplies.values())
    summary = (f"die {um(size[0])} x {um(size[1])} um; {len(signals)} signal pins at their places with "
               f"their labels; {covered} of {shapes} supply shapes ({', '.join(sorted(supplies))}) on "
               f"{' '.join(supply_layers)} covered by metal; nothing extra")
    return faults, summary


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
def read_pin_order(path):
    die = None
    ports = []
    supplies = []
    columns = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                match = re.match(r"#\s*Die\s+([0-9.]+)\s+x\s+([0-9.]+)\s+um", text)
                if match:
                    die = (Fraction(match.group(1)), Fraction(match.group(2)))
                continue
            words = text.split()
            if words == ["edge", "order", "port", "direction", "layer", "x", "y"]:
                columns = True
                continue
            if not columns:
                raise ViewError(f"line {number}: entry before the column titles: {text}")
            try:
                if words[0] == "supply" and len(words) == 7 and words[1] == "-" and words[6] == "shapes":
                    supplies.append((number, words[2], words[3], words[4], int(words[5])))
                elif words[0] in EDGES and len(words) == 7:
                    edge, order, name, direction, layer, x, y = words
                    ports.append((number, edge, int(order), name, direction, layer, Fraction(x), Fraction(y)))
                else:
                    raise ValueError
            except ValueError:
                raise ViewError(f"line {number}: cannot read: {text}") from None
    if die is None:
        raise ViewError(f"{path} has no 'Die W x H um' line")
    if not ports:
        raise ViewError(f"{path} lists no pin")
    return die, ports, supplies


def check_pins(lef_path, order_path, macro_name):
    size, pins = read_abstract(lef_path, macro_name)
    die, ports, supplies = read_pin_order(order_path)
    width, height = size
    faults = []

    if die != size:
        faults.append(f"die {um(die[0])} x {um(die[1])} differs from SIZE {um(width)} BY {um(height)}")

    # Signal pins
    listed = {}
    along = {}
    for number, edge, order, name, direction, layer, x, y in ports:
        source = f"(line {number})"
        if name in listed:
            faults.append(f"{name} is listed again, first on line {listed[name]} {source}")
            continue
        listed[name] = number
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} is not a PIN of the abstract {source}")
            continue
        if pin["use"] in SUPPLY_USES:
            faults.append(f"{name} is a supply pin in the abstract {source}")
            continue
        if direction != pin["direction"].lower():
            faults.append(f"{name} is {direction}, the abstract has {pin['direction'].lower()} {source}")
        shapes = [box for shape_layer, _, box in pin["shapes"] if shape_layer == layer]
        if not shapes:
            layers = " ".join(sorted({shape_layer for shape_layer, _, _ in pin["shapes"]}))
            faults.append(f"{name} is on {layer}, the abstract has it on {layers} {source}")
            continue
        box = shapes[0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if abs(centre[0] - x) > TOLERANCE or abs(centre[1] - y) > TOLERANCE:
            faults.append(f"{name} is moved: listed at ({um(x)}, {um(y)}), the abstract has its centre at "
                          f"({um(centre[0])}, {um(centre[1])}), off by ({um(x - centre[0])}, "
                          f"{um(y - centre[1])}) um {source}")
            continue

        side, extent, fraction = EDGES[edge]
        place = fraction * (width if extent == "width" else height)
        value = {"xmin": box[0], "ymin": box[1], "xmax": box[2], "ymax": box[3]}[side]
        beside_notch = (edge != "notch_south" or centre[0] >= width / 2) and \
                       (edge != "notch_west" or centre[1] >= height / 2)
        if abs(value - place) > TOLERANCE or not beside_notch:
            faults.append(f"{name} does not lie on the {edge} edge {source}")
        along.setdefault(edge, []).append((order, centre[1] if side[0] == "x" else centre[0]))

    for edge, entries in along.items():
        positions = [position for _, position in entries]
        if positions != sorted(positions):
            faults.append(f"the {edge} edge is not listed in order of position")
        if [order for order, _ in entries] != list(range(1, len(entries) + 1)):
            faults.append(f"the {edge} edge is not numbered 1 to {len(entries)} down the file")

    for name in sorted(signal_pins(pins)):
        if name not in listed:
            faults.append(f"PIN {name} of the abstract is not in the pin order")

    # Supply pins
    counted = set()
    for number, name, direction, layer, count in supplies:
        where = f"supply {name} {layer}"
        source = f"(line {number})"
        pin = pins.get(name)
        if pin is None or pin["use"] not in SUPPLY_USES:
            faults.append(f"{where} is not a supply PIN of the abstract {source}")
            continue
        if (name, layer) in counted:
            faults.append(f"{where} is listed again {source}")
        counted.add((name, layer))
        if direction != pin["direction"].lower():
            faults.append(f"{where} is {direction}, the abstract has {pin['direction'].lower()} {source}")
        shapes = sum(1 for shape_layer, _, _ in pin["shapes"] if shape_layer == layer)
        if shapes != count:
            faults.append(f"{where} counts {count} shapes, the abstract has {shapes} {source}")
    for name, pin in sorted(supply_pins(pins).items()):
        for layer in sorted({shape_layer for shape_layer, _, _ in pin["shapes"]}):
            if (name, layer) not in counted:
                faults.append(f"PIN {name} on {layer} of the abstract is not in the pin order")

    edges = ", ".join(f"{len(entries)} {edge}" for edge, entries in along.items())
    summary = (f"{len(listed)} signal pins ({edges}) and {len(supplies)} supply lines agree with "
               f"{os.path.basename(lef_path)} within {um(TOLERANCE)} um")
    return faults, summary


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the abstract.")
    parser.add_argument("--macro", default="grodno_pimc")
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="abstract against the GDS: die, pins and supply metal")
    gds.add_argument("lef")
    gds.add_argument("gds")
    gds.add_argument("--layer-properties", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_PROPERTIES),
                     help="the kit's KLayout layer properties, for GDS layer numbers")
    order = commands.add_parser("pins", help="pin order file against the abstract")
    order.add_argument("lef")
    order.add_argument("pins")
    arguments = parser.parse_args()

    start = time.time()
    subject = arguments.gds if arguments.command == "gds" else arguments.pins
    try:
        if arguments.command == "gds":
            faults, summary = check_gds(arguments.lef, arguments.gds, arguments.macro, arguments.layer_properties)
        else:
            faults, summary = check_pins(arguments.lef, arguments.pins, arguments.macro)
    except ImportError:
        print(f"FAIL {subject}: cannot check: the klayout Python module is missing (use PYTHON_EXE)")
        return 2
    except (ViewError, LefError, OSError, RuntimeError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL {subject}: cannot check: {error}")
        return 2

    if print_faults(subject, faults, 40):
        return 1
    print(f"ok   {subject}: {summary}, in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
