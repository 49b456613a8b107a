"""Readers for LEF and DEF, enough for the project's layout checks."""

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


@dataclass
class Master:
    name: str
    cell_class: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)        # name -> direction
    pin_x: dict = field(default_factory=dict)       # name -> mean x of its shapes
    uses: dict = field(default_factory=dict)        # name -> SIGNAL, POWER, ...


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        in_port = False
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                    master.uses[pin] = "SIGNAL"
                    xs = []
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin is not None and key == "USE":
                    master.uses[pin] = words[1].rstrip(";")
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and in_port and key == "RECT":
                    values = [float(value) for value in words[1:5] if value != ";"]
                    if len(values) == 4:
                        xs.append((values[0] + values[2]) / 2)
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                    if xs:
                        master.pin_x[pin] = sum(xs) / len(xs)
                    pin = None
                    in_port = False
                elif pin is not None and key == "END" and in_port:
                    in_port = False
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}            # name -> list of (instance or "PIN", pin)
        self.net_layers = {}      # name -> set of routing layers
        self.blockages = []
        self.routed = False
        self._read(path)

    def _statements(self, handle):
        buffer = []
        for line in handle:
            buffer.append(line)
            if ";" in line:
                text = "".join(buffer)
                buffer = []
                parts = text.split(";")
                for part in parts[:-1]:
                    yield part
                if parts[-1].strip():
                    buffer = [parts[-1]]

    def _read(self, path):
        section = None
        with open_text(path) as handle:
            for statement in self._statements(handle):
                words = statement.split()
                if not words:
                    continue
                # END lines carry no semicolon, so they lead the next statement.
                while words and words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
                    section = None
                    words = words[2:]
                if not words:
                    continue
                head = words[0]
                if head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS") and section is None:
                    section = head
                    continue
                if section is None:
                    if head == "UNITS":
                        self.units = float(words[3])
                    elif head == "DIEAREA":
                        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs) / self.units, min(ys) / self.units,
                                    max(xs) / self.units, max(ys) / self.units)
                    elif head == "ROW":
                        self.rows.append(words)
                elif section == "COMPONENTS" and head == "-":
                    self._component(words)
                elif section == "PINS" and head == "-":
                    self._pin(words)
                elif section == "NETS" and head == "-":
                    self._net(words)
                elif section == "BLOCKAGES" and head == "-":
                    self.blockages.append(words)

    def _component(self, words):
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x = float(words[index + 2]) / self.units
                component.y = float(words[index + 3]) / self.units
                component.orient = words[index + 5]
            elif word == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                component.halo = tuple(float(value) / self.units for value in values)
        self.components[component.name] = component

    def _pin(self, words):
        pin = Pin(words[1])
        for index, word in enumerate(words):
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                pin.layer = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.status = word
                pin.x = float(words[index + 2]) / self.units
                pin.y = float(words[index + 3]) / self.units
        self.pins[pin.name] = pin

    def _net(self, words):
        name = words[1]
        connections = []
        layers = set()
        index = 2
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")" \
                    and not re.fullmatch(r"-?\d+|\*", words[index + 1]):
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.routed = True
                layers.add(words[index + 2])
                index += 3
                continue
            if word == "NEW":
                layers.add(words[index + 1])
            index += 1
        self.nets[name] = connections
        if layers:
            self.net_layers[name] = layers

    def core(self):
        """Core outline from the rows: (x0, y0, x1, y1) in um."""
        boxes = []
        for words in self.rows:
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]) / self.units, float(words[12]) / self.units
            boxes.append((x, y, x + count_x * step_x, y + count_y * max(step_y, 0)))
        if not boxes:
            return None
        row_height = min(float(words[12]) for words in self.rows if float(words[12]) > 0) / self.units \
            if any(float(words[12]) > 0 for words in self.rows) else None
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        return x0, y0, x1, y1, row_height


def standard_lefs(platform_dir):
    lef = Path(platform_dir) / "lef"
    return [lef / "asap7_tech_1x_201209.lef"] + sorted(lef.glob("asap7sc7p5t_28_*_1x_220121a.lef")) \
        + sorted(lef.glob("fakeram*.lef"))


def box_of(component, master):
    """Outline of a placed component in um, rotated as placed."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def pin_side(component, master):
    """Which edge of a placed macro its signal pins are on."""
    xs = [x for pin, x in master.pin_x.items() if master.uses.get(pin, "SIGNAL") == "SIGNAL"]
    if not xs:
        return None
    left = sum(xs) / len(xs) < master.width / 2
    orient = component.orient
    if orient in ("N", "FS"):
        return "west" if left else "east"
    if orient in ("S", "FN"):
        return "east" if left else "west"
    return "rotated"
