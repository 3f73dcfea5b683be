#!/usr/bin/env python3
# ============================================================================
# check_lef.py : block abstract kept to the L outline
# ============================================================================
import argparse
import sys
from fractions import Fraction

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SOURCE", "SIZE",
                    "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                  "PROPERTY"}
PORT_STATEMENTS = {"CLASS"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens and statements
# ----------------------------------------------------------------------------
def tokens(text):
    words = []
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            words.append((word, line_number))
    return words


class Reader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def peek(self):
        if self.done():
            raise LefError("file ends inside a statement")
        return self.words[self.position][0]

    def line(self):
        if self.done():
            return self.words[-1][1] if self.words else 0
        return self.words[self.position][1]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        """Words up to the next semicolon, which is consumed."""
        line = self.line()
        found = []
        while self.peek() != ";":
            found.append(self.take())
        self.take()
        if not found:
            raise LefError(f"line {line}: empty statement")
        return found

    def expect_end(self, name):
        line = self.line()
        if self.take() != "END":
            raise LefError(f"line {line}: END {name} expected")
        if name and self.take() != name:
            raise LefError(f"line {line}: END {name} expected")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def number(word, line):
    try:
        return Fraction(word)
    except ValueError:
        raise LefError(f"line {line}: '{word}' is not a number") from None


def clipped_area(points, x0, y0, x1, y1):
    """Area of a polygon inside the rectangle (Sutherland-Hodgman)."""
    def clip(polygon, inside, cross):
        result = []
        for index, current in enumerate(polygon):
            previous = polygon[index - 1]
            if inside(current):
                if not inside(previous):
                    result.append(cross(previous, current))
                result.append(current)
            elif inside(previous):
                result.append(cross(previous, current))
        return result

    def at_x(x):
        return lambda a, b: (x, a[1] + (b[1] - a[1]) * (x - a[0]) / (b[0] - a[0]))

    def at_y(y):
        return lambda a, b: (a[0] + (b[0] - a[0]) * (y - a[1]) / (b[1] - a[1]), y)

    polygon = list(points)
    for inside, cross in ((lambda p: p[0] >= x0, at_x(x0)),
                          (lambda p: p[0] <= x1, at_x(x1)),
                          (lambda p: p[1] >= y0, at_y(y0)),
                          (lambda p: p[1] <= y1, at_y(y1))):
        if not polygon:
            return 0
        polygon = clip(polygon, inside, cross)
    area = 0
    for index, (x, y) in enumerate(polygon):
        px, py = polygon[index - 1]
        area += px * y - x * py
    return abs(area) / 2


def read_geometry(reader, owner, shapes):
    """Statements of a PORT or OBS section, up to its END."""
    layer = None
    while True:
        line = reader.line()
        word = reader.peek()
        if word == "END":
            reader.take()
            return
        words = reader.statement()
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "WIDTH" or (keyword in PORT_STATEMENTS and owner.startswith("PIN")):
            continue
        elif keyword in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] == ["ITERATE"] or len(values) % 2 or len(values) < 4:
                raise LefError(f"line {line}: {keyword} form not handled: {' '.join(words)}")
            if layer is None:
                raise LefError(f"line {line}: {keyword} before any LAYER")
            coordinates = [number(value, line) for value in values]
            points = list(zip(coordinates[0::2], coordinates[1::2]))
            if keyword == "RECT":
                if len(points) != 2:
                    raise LefError(f"line {line}: RECT needs two points")
                (ax, ay), (bx, by) = points
                points = [(min(ax, bx), min(ay, by)), (max(ax, bx), min(ay, by)),
                          (max(ax, bx), max(ay, by)), (min(ax, bx), max(ay, by))]
            shapes.append((owner, layer, keyword, line, points))
        else:
            # A VIA or PATH has an extent that this check cannot know
            raise LefError(f"line {line}: statement not handled in {owner}: {' '.join(words)}")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def read_macro(reader):
    name = reader.take()
    macro = {"name": name, "size": None, "origin": (0, 0), "pins": [], "shapes": []}
    while True:
        line = reader.line()
        word = reader.peek()
        if word == "END":
            reader.expect_end(name)
            return macro
        if word == "PIN":
            reader.take()
            pin = reader.take()
            macro["pins"].append(pin)
            while True:
                line = reader.line()
                word = reader.peek()
                if word == "END":
                    reader.expect_end(pin)
                    break
                if word == "PORT":
                    reader.take()
                    read_geometry(reader, f"PIN {pin}", macro["shapes"])
                    continue
                words = reader.statement()
                if words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
                    raise LefError(f"line {line}: statement not handled in PIN {pin}: {' '.join(words)}")
            continue
        if word == "OBS":
            reader.take()
            read_geometry(reader, "OBS", macro["shapes"])
            continue
        words = reader.statement()
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {line}: SIZE form not handled")
            macro["size"] = (number(words[1], line), number(words[3], line))
        elif words[0] == "ORIGIN":
            macro["origin"] = (number(words[1], line), number(words[2], line))
        elif words[0] not in MACRO_STATEMENTS:
            raise LefError(f"line {line}: statement not handled in MACRO {name}: {' '.join(words)}")


def read_lef(path):
    with open(path, encoding="utf-8") as handle:
        reader = Reader(tokens(handle.read()))
    macros = []
    while not reader.done():
        line = reader.line()
        word = reader.peek()
        if word in HEADER_STATEMENTS:
            reader.statement()
            continue
        reader.take()
        if word == "MACRO":
            macros.append(read_macro(reader))
        elif word == "UNITS":
            while reader.peek() != "END":
                reader.statement()
            reader.expect_end("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            while reader.peek() != "END":
                reader.statement()
            reader.expect_end("PROPERTYDEFINITIONS")
        elif word == "END":
            if reader.take() != "LIBRARY":
                raise LefError(f"line {line}: END LIBRARY expected")
        else:
            raise LefError(f"line {line}: '{word}' is not part of a block abstract")
    return macros


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(path, macro_name, die, free_layers):
    macros = read_lef(path)
    found = [macro for macro in macros if macro["name"] == macro_name]
    if len(found) != 1:
        raise LefError(f"{len(found)} macros named {macro_name}, one expected")
    macro = found[0]
    if macro["size"] is None:
        raise LefError(f"MACRO {macro_name} has no SIZE")
    if macro["origin"] != (0, 0):
        raise LefError(f"MACRO {macro_name} has an ORIGIN other than 0 0, which this check does not handle")
    if not macro["pins"]:
        raise LefError(f"MACRO {macro_name} has no PIN")

    faults = []
    width, height = macro["size"]
    if die is not None and (width, height) != die:
        faults.append(f"SIZE {float(width)} BY {float(height)} differs from the die, "
                      f"{float(die[0])} by {float(die[1])}")

    notch = (width / 2, height / 2, width, height)
    for owner, layer, keyword, line, points in macro["shapes"]:
        where = f"line {line}: {owner} {layer} {keyword}"
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        overhang = max(-min(xs), -min(ys), max(xs) - width, max(ys) - height)
        if overhang > 0:
            faults.append(f"{where} lies outside the die by {float(overhang):g} um")
        if clipped_area(points, *notch) > 0:
            faults.append(f"{where} reaches into the notch")
        if layer in free_layers:
            faults.append(f"{where} is on {layer}, which is left to the chip")

    obstructed = sorted({layer for owner, layer, *_ in macro["shapes"] if owner == "OBS"})
    return macro, faults, obstructed


def print_faults(subject, faults, limit):
    """Print the first faults and a count of the rest; true if there are any."""
    for fault in faults[:limit]:
        print(f"FAIL {subject}: {fault}")
    if len(faults) > limit:
        print(f"FAIL {subject}: {len(faults) - limit} more faults")
    return bool(faults)


def main():
    parser = argparse.ArgumentParser(description="Check that an abstract leaves the notch free.")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="grodno_pimc")
    parser.add_argument("--die", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, which SIZE must equal")
    parser.add_argument("--free-layer", action="append", default=[],
                        help="layer that must carry no shape")
    arguments = parser.parse_args()

    die = None
    if arguments.die:
        die = tuple(Fraction(value) for value in arguments.die)
    try:
        macro, faults, obstructed = check(arguments.lef, arguments.macro, die, set(arguments.free_layer))
    except (LefError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL {arguments.lef}: cannot check: {error}")
        return 2

    width, height = macro["size"]
    if print_faults(arguments.lef, faults, 20):
        return 1
    print(f"ok   {arguments.lef}: {len(macro['pins'])} pins, {len(macro['shapes'])} shapes, "
          f"OBS on {' '.join(obstructed) or 'no layer'}; nothing outside the L, "
          f"notch from ({float(width / 2)}, {float(height / 2)}) free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
