#!/usr/bin/env python3
"""Holds a layout to a reference layout's die, pins, rows and top power straps."""

import argparse
import sys
from collections import Counter
from pathlib import Path

SECTIONS_SKIPPED = ("COMPONENTS", "NETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS")
# statements outside the sections that the checks do not need
IGNORED = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "TECHNOLOGY", "HISTORY", "TRACKS",
           "GCELLGRID", "END")
ROUTE_OPTIONS = (["SHAPE"], ["STYLE"], ["MASK"])
# Transforms of a pin's shapes about its placement point, by DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, text, where):
        self.words = text.split()
        self.position = 0
        self.where = where

    def more(self):
        return self.position < len(self.words)

    def peek(self):
        return self.words[self.position] if self.more() else None

    def take(self, expected=None):
        if not self.more():
            raise ParseError(f"{self.where}: ends early" + (f", expected {expected}" if expected else ""))
        word = self.words[self.position]
        if expected is not None and word != expected:
            raise ParseError(f"{self.where}: expected {expected}, found {word!r}")
        self.position += 1
        return word

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise ParseError(f"{self.where}: expected a number, found {word!r}") from None

    def point(self, previous=None):
        """( x y [extension] ), where * repeats the previous coordinate."""
        self.take("(")
        values = []
        for axis in range(2):
            word = self.take()
            if word == "*" and previous is not None:
                values.append(previous[axis])
                continue
            try:
                values.append(int(word))
            except ValueError:
                raise ParseError(f"{self.where}: bad coordinate {word!r}") from None
        if self.peek() != ")":
            self.number()
        self.take(")")
        return tuple(values)


class Layout:
    def __init__(self, path, top_layers):
        self.path = path
        self.top_layers = set(top_layers)
        self.units = None
        self.design = None
        self.die = None
        self.rows = Counter()
        self.pins = {}
        self.straps = {}
        self.sections = set()
        self._read()

    def microns(self, value):
        return round(value / self.units, 6)

    def _read(self):
        section = None
        buffer = []
        with open(self.path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                if section in SECTIONS_SKIPPED:
                    if head == "END" and len(words) > 1 and words[1] == section:
                        section = None
                    continue
                if section in ("PINS", "SPECIALNETS"):
                    if head == "END" and len(words) > 1 and words[1] == section and not buffer:
                        self.sections.add(section)
                        section = None
                        continue
                    buffer.append(line)
                    if ";" in line:
                        statement = "".join(buffer)
                        buffer = []
                        self._statement(section, statement, f"{self.path}:{number}")
                    continue
                if head in SECTIONS_SKIPPED or head in ("PINS", "SPECIALNETS"):
                    section = head
                    continue
                where = f"{self.path}:{number}"
                if words[-1] != ";" and head != "END":
                    raise ParseError(f"{where}: unparsed line, a statement that goes on past its line")
                if head == "UNITS":
                    self.units = int(words[3])
                elif head == "DESIGN":
                    self.design = words[1]
                elif head == "DIEAREA":
                    self.die = self._die(line, where)
                elif head == "ROW":
                    self._row(words, where)
                elif head not in IGNORED:
                    raise ParseError(f"{where}: unparsed line {line.strip()[:60]!r}")
        if section is not None:
            raise ParseError(f"{self.path}: section {section} has no END")
        for required, name in ((self.units, "UNITS"), (self.die, "DIEAREA"), (self.design, "DESIGN")):
            if required is None:
                raise ParseError(f"{self.path}: no {name} statement")
        for name in ("PINS", "SPECIALNETS"):
            if name not in self.sections:
                raise ParseError(f"{self.path}: no {name} section")
        if not self.rows:
            raise ParseError(f"{self.path}: no ROW statements")

    def _die(self, line, where):
        tokens = Tokens(line.replace(";", " "), where)
        tokens.take("DIEAREA")
        points = []
        while tokens.more():
            points.append(tokens.point())
        if len(points) < 2:
            raise ParseError(f"{where}: DIEAREA needs two or more points")
        return tuple(points)

    def _row(self, words, where):
        # ROW name site x y orient [DO nx BY ny [STEP sx sy]] ;
        try:
            site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
            rest = [word for word in words[6:] if word != ";"]
            count = (1, 1)
            step = (0, 0)
            if rest[:1] == ["DO"]:
                count = (int(rest[1]), int(rest[3]))
                if len(rest) > 4 and rest[4] == "STEP":
                    step = (int(rest[5]), int(rest[6]))
                    rest = rest[7:]
                else:
                    rest = rest[4:]
            if rest:
                raise ValueError(" ".join(rest))
        except (IndexError, ValueError) as error:
            raise ParseError(f"{where}: unparsed ROW statement ({error})") from None
        self.rows[(site, x, y, orient, count, step)] += 1

    def _statement(self, section, text, where):
        tokens = Tokens(text.replace(";", " "), where)
        if not tokens.more():
            return
        tokens.take("-")
        name = tokens.take()
        if section == "PINS":
            self._pin(name, tokens)
        else:
            self._special_net(name, tokens)

    def _pin(self, name, tokens):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        while tokens.more():
            tokens.take("+")
            key = tokens.take()
            if key == "NET":
                pin["net"] = tokens.take()
            elif key == "SPECIAL":
                pass
            elif key == "DIRECTION":
                pin["direction"] = tokens.take()
            elif key == "USE":
                pin["use"] = tokens.take()
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                if key == "LAYER":
                    layer = tokens.take()
                    self._skip_shape_options(tokens)
                    port["shapes"].append((layer, "rect", (tokens.point(), tokens.point())))
                elif key == "POLYGON":
                    layer = tokens.take()
                    self._skip_shape_options(tokens)
                    points = []
                    while tokens.peek() == "(":
                        points.append(tokens.point(points[-1] if points else None))
                    port["shapes"].append((layer, "polygon", tuple(points)))
                elif key == "VIA":
                    via = tokens.take()
                    self._skip_shape_options(tokens)
                    port["shapes"].append((via, "via", (tokens.point(),)))
                else:
                    point = tokens.point()
                    orient = tokens.take()
                    if orient not in ORIENTATIONS:
                        raise ParseError(f"{tokens.where}: pin {name} has orientation {orient!r}")
                    port["place"] = (point, orient)
            else:
                raise ParseError(f"{tokens.where}: pin {name} has unparsed option + {key}")
        self.pins[name] = pin

    @staticmethod
    def _skip_shape_options(tokens):
        while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            tokens.take()
            tokens.number()

    def _special_net(self, name, tokens):
        wires = self.straps.setdefault(name, Counter())
        while tokens.peek() == "(":
            while tokens.take() != ")":
                pass
        while tokens.more():
            tokens.take("+")
            key = tokens.take()
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    tokens.take()
                self._route(tokens, wires)
                while tokens.peek() == "NEW":
                    tokens.take()
                    if key == "SHIELD":
                        tokens.take()
                    self._route(tokens, wires)
            elif key in ("RECT", "POLYGON"):
                layer = tokens.take()
                self._skip_shape_options(tokens)
                points = []
                while tokens.peek() == "(":
                    points.append(tokens.point(points[-1] if points else None))
                if layer in self.top_layers:
                    wires[(layer, key.lower(), None, tuple(points))] += 1
            elif key in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "WEIGHT", "ESTCAP", "VOLTAGE"):
                tokens.take()
            elif key == "PROPERTY":
                tokens.take()
                tokens.take()
            else:
                raise ParseError(f"{tokens.where}: special net {name} has unparsed option + {key}")

    def _route(self, tokens, wires):
        """One routed path: layer width [+ SHAPE s] [+ STYLE n], then points and vias."""
        layer = tokens.take()
        width = tokens.number()
        shape = None
        while tokens.peek() == "+" and tokens.words[tokens.position + 1:tokens.position + 2] in ROUTE_OPTIONS:
            tokens.take("+")
            option = tokens.take()
            value = tokens.take()
            if option == "SHAPE":
                shape = value
        points = []
        vias = []
        while tokens.more() and tokens.peek() not in ("NEW", "+"):
            word = tokens.peek()
            if word == "(":
                points.append(tokens.point(points[-1] if points else None))
            elif word == "MASK":
                tokens.take()
                tokens.take()
            else:
                via = tokens.take()
                if tokens.peek() in ORIENTATIONS:
                    tokens.take()
                array = None
                if tokens.peek() == "DO":
                    tokens.take()
                    columns = tokens.number()
                    tokens.take("BY")
                    rows = tokens.number()
                    tokens.take("STEP")
                    array = (columns, rows, tokens.number(), tokens.number())
                if not points:
                    raise ParseError(f"{tokens.where}: via {via} before any point")
                vias.append((via, points[-1], array))
        if not points:
            raise ParseError(f"{tokens.where}: a {layer} route without points")
        if layer not in self.top_layers:
            return
        if len(points) > 1:
            for start, end in zip(points, points[1:]):
                wires[(layer, shape, width, tuple(sorted((start, end))))] += 1
        for via, point, array in vias:
            wires[(layer, shape, via, (point, array))] += 1

    def pin_geometry(self, name):
        """Absolute shapes of a pin by layer, in the layout's units, as a sorted tuple."""
        shapes = []
        for port in self.pins[name]["ports"]:
            if port["place"] is None:
                shapes.extend((layer, kind, points) for layer, kind, points in port["shapes"])
                continue
            (origin_x, origin_y), orient = port["place"]
            transform = ORIENTATIONS[orient]
            for layer, kind, points in port["shapes"]:
                moved = [transform(x, y) for x, y in points]
                moved = [(origin_x + x, origin_y + y) for x, y in moved]
                if kind == "rect":
                    xs = sorted(x for x, _ in moved)
                    ys = sorted(y for _, y in moved)
                    moved = [(xs[0], ys[0]), (xs[1], ys[1])]
                shapes.append((layer, kind, tuple(moved)))
        return tuple(sorted(shapes))

    def placed(self, name):
        return all(port["place"] is not None for port in self.pins[name]["ports"]) and self.pins[name]["ports"]


def describe_shapes(layout, shapes, limit=2):
    text = []
    for layer, kind, points in shapes[:limit]:
        corners = " ".join(f"({layout.microns(x):g}, {layout.microns(y):g})" for x, y in points)
        text.append(f"{layer} {kind} {corners}")
    if len(shapes) > limit:
        text.append(f"and {len(shapes) - limit} more")
    return ", ".join(text)


class Report:
    def __init__(self, show):
        self.show = show
        self.failures = 0

    def check(self, name, differences, summary):
        passed = not differences
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {summary}")
        for line in differences[:self.show]:
            print(f"      {line}")
        if len(differences) > self.show:
            print(f"      ... {len(differences) - self.show} more")
        self.failures += not passed


def compare(layout, reference, report):
    if layout.units != reference.units:
        report.check("units", [f"{layout.units} against {reference.units} units per micron"], "differ")
        return
    labels = ("layout", "reference")

    # die
    differences = [] if layout.die == reference.die else [
        f"{label}: " + " ".join(f"({side.microns(x):g}, {side.microns(y):g})" for x, y in side.die)
        for label, side in zip(labels, (layout, reference))]
    report.check("die", differences, " ".join(f"({reference.microns(x):g}, {reference.microns(y):g})"
                                              for x, y in reference.die) + " um")

    # pin names
    names = set(layout.pins)
    reference_names = set(reference.pins)
    differences = [f"missing from the layout: {name}" for name in sorted(reference_names - names)]
    differences += [f"not in the reference: {name}" for name in sorted(names - reference_names)]
    report.check("pin_names", differences, f"{len(names & reference_names)} pins in both, "
                 f"{len(reference_names - names)} missing, {len(names - reference_names)} added")

    # each pin's layer, shape, position and direction
    differences = []
    moved = layers = directions = unplaced = 0
    for name in sorted(names & reference_names):
        pin, reference_pin = layout.pins[name], reference.pins[name]
        if not layout.placed(name):
            unplaced += 1
            differences.append(f"{name}: not placed in the layout")
            continue
        if (pin["direction"], pin["use"]) != (reference_pin["direction"], reference_pin["use"]):
            directions += 1
            differences.append(f"{name}: {pin['direction']} {pin['use']} in the layout, "
                               f"{reference_pin['direction']} {reference_pin['use']} in the reference")
        shapes, reference_shapes = layout.pin_geometry(name), reference.pin_geometry(name)
        if shapes == reference_shapes:
            continue
        pin_layers = sorted({shape[0] for shape in shapes})
        reference_layers = sorted({shape[0] for shape in reference_shapes})
        if pin_layers != reference_layers:
            layers += 1
            differences.append(f"{name}: layer {'/'.join(pin_layers)} in the layout, "
                               f"{'/'.join(reference_layers)} in the reference")
        else:
            moved += 1
            differences.append(f"{name}: {describe_shapes(layout, shapes)} in the layout, "
                               f"{describe_shapes(reference, reference_shapes)} in the reference")
    report.check("pins", differences, f"{len(names & reference_names)} pins compared: {moved} moved or reshaped, "
                 f"{layers} on another layer, {directions} of another direction or use, {unplaced} unplaced")

    # rows and sites
    missing = reference.rows - layout.rows
    added = layout.rows - reference.rows
    differences = []
    for label, rows in (("missing from the layout", missing), ("not in the reference", added)):
        for (site, x, y, orient, count, step), _ in sorted(rows.items(), key=lambda item: item[0][1:3][::-1]):
            differences.append(f"{label}: {site} at ({layout.microns(x):g}, {layout.microns(y):g}) {orient}, "
                               f"{count[0]} by {count[1]} step {step[0]} {step[1]}")
    report.check("rows", differences, f"{sum(reference.rows.values())} rows in the reference, "
                 f"{sum(layout.rows.values())} in the layout, "
                 f"{sum(missing.values())} missing and {sum(added.values())} added")

    # power grid's top straps
    differences = []
    total = 0
    for net in sorted(set(layout.straps) | set(reference.straps)):
        wires = layout.straps.get(net, Counter())
        reference_wires = reference.straps.get(net, Counter())
        total += sum(reference_wires.values())
        for label, extra in (("missing from the layout", reference_wires - wires), ("not in the reference", wires - reference_wires)):
            for (layer, shape, width, where), count in sorted(extra.items(), key=str):
                if isinstance(width, int):
                    text = f"{layer} width {layout.microns(width):g} {shape or ''} from " + " to ".join(
                        f"({layout.microns(x):g}, {layout.microns(y):g})" for x, y in where)
                else:
                    point = where[0] if isinstance(where[0], tuple) else where
                    text = f"{layer} {width or shape} at ({layout.microns(point[0]):g}, {layout.microns(point[1]):g})"
                differences.append(f"{net}: {label}: {text}" + (f" (x{count})" if count > 1 else ""))
    layers = "/".join(sorted(reference.top_layers))
    if total == 0:
        differences.insert(0, f"the reference has no {layers} special wiring")
    report.check("straps", differences, f"{total} {layers} wires and vias of the special nets in the reference")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout to check")
    parser.add_argument("--reference", required=True, help="DEF whose die, pins, rows and straps the layout keeps")
    parser.add_argument("--top-layers", nargs="+", default=["M8", "M9"], help="layers of the top's power straps")
    parser.add_argument("--show", type=int, default=10, help="differences listed for each check")
    args = parser.parse_args()

    for path in (args.def_path, args.reference):
        if not Path(path).is_file():
            sys.exit(f"check_pins: FAIL, no DEF at {path}")
    try:
        layout = Layout(args.def_path, args.top_layers)
        reference = Layout(args.reference, args.top_layers)
    except ParseError as error:
        sys.exit(f"check_pins: FAIL, {error}")
    print(f"layout {args.def_path} ({layout.design}), reference {args.reference} ({reference.design})")

    report = Report(args.show)
    compare(layout, reference, report)
    if report.failures:
        sys.exit(f"check_pins: FAIL ({report.failures} checks)")
    print("check_pins: PASS")


if __name__ == "__main__":
    main()
