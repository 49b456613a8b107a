#!/usr/bin/env python3
"""Standard-cell power of a signed-off pfb by unit, by flip-flop clocking and by repair-buffer tree."""
import argparse
import collections
import math
import os
import re
import shlex
import sys
import textwrap

import power_table
from power_table import BUFFERS, CELL, CLOCK_PORTS, GROUPS, family, list_table

CYCLE_HZ = 1.1e9
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ANONYMOUS_TOP = re.compile(r"^_\d+_$")
REGISTER_SUFFIX = re.compile(r"\$_(\w+)_$")
INDEX = re.compile(r"\[\d+\]")

# what a tree's load needs, for its cause
FANOUT_PER_BUFFER = 8
MICRONS_PER_BUFFER = 40.0
OVERBUFFERED = 2.0

UNIT_ORDER_LAST = ["top level", "input ports", "clock tree", "scan-enable tree", "fill, decap and tap"]
CAUSES = ["high fanout", "long net", "neither"]


def fail(message):
    sys.stderr.write("power_breakdown: %s\n" % message)
    sys.exit(1)


# the shared readers then fail under this script's name
power_table.fail = fail


def unescape(name):
    return name.replace("\\", "")


def read_activity(path):
    """Toggle rate (per second) and duty of every pin and port."""
    if not os.path.isfile(path):
        fail("no activity file " + path)
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if depth:
                depth += line.count("{") - line.count("}")
                continue
            if line.startswith("foreach "):
                depth = line.count("{") - line.count("}")
                if depth <= 0:
                    fail("%s line %d: cannot parse %r" % (path, number, line[:120]))
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail("%s line %d: cannot parse %r" % (path, number, line[:120]))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail("%s line %d: not a number in %r" % (path, number, line[:120]))
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if depth:
        fail("%s: the closing block ends early" % path)
    if not activity:
        fail(path + " sets no activity")
    return activity


def read_netlist(path):
    """Cells, pin connections (bus pins by bit) and port directions of a flat Verilog netlist."""
    if not os.path.isfile(path):
        fail("no netlist " + path)
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instance = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){},]*)\s*\)")
    declaration = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$")
    cells = {}
    pins = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "wire"):
            continue
        if keyword in ("input", "output", "inout"):
            match = declaration.match(" ".join(statement.split()))
            if not match:
                fail("%s: cannot parse %r" % (path, statement[:120]))
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = keyword
            else:
                ports[name] = keyword
            continue
        match = instance.match(statement)
        if not match:
            fail("%s: cannot parse %r" % (path, statement[:120]))
        name = unescape(match.group(2))
        body = match.group(3)
        if connection.sub("", body).replace(",", "").strip():
            fail("%s: cannot parse the connections of %s" % (path, name))
        connections = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [unescape(part.strip()) for part in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif net:
                connections[pin] = unescape(net)
        cells[name] = match.group(1)
        pins[name] = connections
    if not cells:
        fail(path + " has no instance")
    return cells, pins, ports


def read_placement(path):
    """Origin of every component and location of every port, in um."""
    if not os.path.isfile(path):
        fail("no DEF " + path)
    places = {}
    ports = {}
    scale = None
    section = None
    statement = []
    placed = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            location = placed.search(text)
            if fields[0] != "-" or len(fields) < 3:
                fail("%s: cannot parse %r" % (path, text[:120]))
            if section == "COMPONENTS":
                if not location:
                    fail("%s: component %s is not placed" % (path, fields[1]))
                places[unescape(fields[1])] = (int(location.group(1)), int(location.group(2)))
            elif location:
                ports[unescape(fields[1])] = (int(location.group(1)), int(location.group(2)))
    if not scale or not places or not ports:
        fail("%s: no units, components or pins" % path)
    places = {name: (x / scale, y / scale) for name, (x, y) in places.items()}
    ports = {name: (x / scale, y / scale) for name, (x, y) in ports.items()}
    return places, ports


def per_cycle(rate):
    return rate / CYCLE_HZ


class Revision:
    def __init__(self, name, tsv, activity_path, netlist, def_path):
        self.name = name
        self.rows = power_table.read_power(tsv)
        self.activity = read_activity(activity_path)
        self.cells, self.pins, self.ports = read_netlist(netlist)
        self.places, self.port_places = read_placement(def_path)
        self.macros = {cell for cell in self.cells.values() if not CELL.match(cell)}
        self.groups = power_table.classify(self.rows, self.cells, self.pins, dict.fromkeys(self.macros))
        for instance in self.rows:
            if instance not in self.places:
                fail("%s: %s of the power table is not in the DEF" % (name, instance))
        self.connect()
        self.units = {}
        self.roots = {}
        self.attribute()
        self.clocking()
        self.trees()
        self.check_totals()

    def power(self, instance):
        return self.rows[instance][4] * 1e3

    def toggles(self, key):
        if key not in self.activity:
            fail("%s: no activity on %s" % (self.name, key))
        return per_cycle(self.activity[key][0])

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        for instance, connections in self.pins.items():
            macro = self.cells[instance] in self.macros
            for pin, net in connections.items():
                output = pin.split("[")[0].endswith("_out") if macro else pin in OUTPUT_PINS
                if not output:
                    self.loads[net].append((instance, pin))
                elif net in self.driver:
                    fail("%s: net %s is driven by %s and by %s.%s"
                         % (self.name, net, ".".join(self.driver[net]), instance, pin))
                else:
                    self.driver[net] = (instance, pin)
        for net in self.loads:
            if net not in self.driver:
                fail("%s: net %s has loads and no driver" % (self.name, net))

    def added(self, instance):
        return "." not in instance and not ANONYMOUS_TOP.match(instance) and instance in self.cells

    def passes(self, instance):
        """A buffer or inverter that a repair or hold repair added."""
        return (self.added(instance) and self.groups[instance] in ("repair", "hold")
                and family(self.cells[instance]) in BUFFERS)

    def root(self, instance):
        """Root net and root driver above an added buffer or inverter."""
        path = []
        while instance not in self.roots:
            path.append(instance)
            net = self.pins[instance].get("A")
            if net is None or net not in self.driver:
                fail("%s: buffer %s has no driven input" % (self.name, instance))
            driver = self.driver[net]
            if driver[0] == "PORT" or not self.passes(driver[0]):
                self.roots[instance] = (net, driver)
                break
            instance = driver[0]
        found = self.roots[instance]
        for visited in path:
            self.roots[visited] = found
        return found

    def unit(self, instance):
        if instance in self.units:
            return self.units[instance]
        if instance == "PORT":
            return "input ports"
        group = self.groups.get(instance)
        if group == "physical":
            found = "fill, decap and tap"
        elif group == "clock_tree":
            found = "clock tree"
        elif group == "scan_tree":
            found = "scan-enable tree"
        elif "." in instance:
            found = instance.split(".", 1)[0]
        elif ANONYMOUS_TOP.match(instance):
            found = "top level"
        elif self.passes(instance):
            found = self.unit(self.root(instance)[1][0])
        else:
            # a gate that timing repair rebuilt goes with the unit that drives most of its inputs
            votes = collections.Counter()
            for pin, net in self.pins[instance].items():
                if pin in OUTPUT_PINS or net not in self.driver:
                    continue
                driver = self.driver[net][0]
                votes[self.unit(driver)] += 1
            found = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else "top level"
        self.units[instance] = found
        return found

    def attribute(self):
        self.unit_sums = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
        for instance, group in self.groups.items():
            if group == "macro":
                continue
            entry = self.unit_sums[self.unit(instance)][group]
            entry[0] += 1
            entry[1] += self.power(instance)

    def clock_source(self, net, instance):
        """Clock port and nearest clock gate above a clock net, through the clock tree."""
        gate = None
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None:
                fail("%s: the clock of %s is undriven" % (self.name, instance))
            cell, pin = driver
            if cell == "PORT":
                if pin not in CLOCK_PORTS:
                    fail("%s: the clock of %s comes from port %s" % (self.name, instance, pin))
                return pin, gate
            kind = family(self.cells[cell])
            if kind == "ICG":
                gate = gate or cell
                net = self.pins[cell]["CLK"]
            elif kind in BUFFERS and self.groups[cell] == "clock_tree":
                net = self.pins[cell]["A"]
            else:
                fail("%s: the clock of %s passes %s (%s)" % (self.name, instance, cell, self.cells[cell]))
        fail("%s: the clock of %s loops" % (self.name, instance))

    def clocking(self):
        self.flops = {}
        for instance, group in self.groups.items():
            if group != "flops":
                continue
            clock, gate = self.clock_source(self.pins[instance].get("CLK"), instance)
            clock_toggles = self.toggles(instance + ".CLK")
            output = "QN" if "QN" in self.pins[instance] else "Q"
            match = REGISTER_SUFFIX.search(instance)
            register = INDEX.sub("[]", instance[:match.start()] if match else instance)
            if not match:
                register = "%s (unnamed)" % self.unit(instance)
            self.flops[instance] = {
                "clock": clock, "gate": gate, "register": register,
                "enable": bool(match) and "E_" in match.group(1) + "_",
                "clock_toggles": clock_toggles, "output_toggles": self.toggles("%s.%s" % (instance, output)),
                "power": self.power(instance)}
        self.tree_gate = {}
        for instance, group in self.groups.items():
            if group == "clock_tree":
                self.tree_gate[instance] = self.clock_source(self.pins[instance]["A"], instance)
        self.gates = {}
        for instance, group in self.groups.items():
            if group != "clock_gates":
                continue
            self.gates[instance] = {
                "unit": self.unit(instance), "flops": 0, "flop_power": 0.0, "tree_power": 0.0,
                "enable": self.activity.get(instance + ".ENA", (None, None))[1],
                "gclk": self.toggles(instance + ".GCLK"), "power": self.power(instance),
                "clock": self.clock_source(self.pins[instance]["CLK"], instance)[0]}
            if self.gates[instance]["enable"] is None:
                fail("%s: no activity on %s.ENA" % (self.name, instance))
        for flop in self.flops.values():
            if flop["gate"]:
                self.gates[flop["gate"]]["flops"] += 1
                self.gates[flop["gate"]]["flop_power"] += flop["power"]
        for instance, (clock, gate) in self.tree_gate.items():
            if gate:
                self.gates[gate]["tree_power"] += self.power(instance)

    def place(self, instance, pin):
        if instance == "PORT":
            if pin not in self.port_places:
                fail("%s: port %s has no location in the DEF" % (self.name, pin))
            return self.port_places[pin]
        if instance not in self.places:
            fail("%s: %s has no location in the DEF" % (self.name, instance))
        return self.places[instance]

    def trees(self):
        members = collections.defaultdict(list)
        for instance, group in self.groups.items():
            if self.passes(instance):
                members[self.root(instance)].append(instance)
        self.tree_list = []
        for (net, driver), names in members.items():
            repair = [name for name in names if self.groups[name] == "repair"]
            if not repair:
                continue
            inside = set(names)
            sinks = []
            for tree_net in [net] + [self.pins[name]["Y"] for name in names if "Y" in self.pins[name]]:
                sinks += [load for load in self.loads.get(tree_net, ()) if load[0] not in inside]
            if not sinks:
                fail("%s: the tree of %s drives nothing" % (self.name, net))
            points = [self.place(*driver)] + [self.place(*sink) for sink in sinks]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            spread = max(xs) - min(xs) + max(ys) - min(ys)
            key = driver[1] if driver[0] == "PORT" else "%s.%s" % driver
            macro_pins = collections.Counter(INDEX.sub("", sink[1]) for sink in sinks
                                             if sink[0] != "PORT" and self.cells[sink[0]] in self.macros)
            units = collections.Counter("output ports" if sink[0] == "PORT" else self.unit(sink[0])
                                        for sink in sinks)
            tree = {"net": net, "driver": driver,
                    "cell": "port" if driver[0] == "PORT" else self.cells[driver[0]],
                    "unit": self.unit(driver[0]), "buffers": len(repair),
                    "hold": len(names) - len(repair),
                    "power": sum(self.power(name) for name in repair),
                    "switching": sum(self.rows[name][2] for name in repair) * 1e3,
                    "toggles": self.toggles(key), "fanout": len(sinks), "sink_units": units,
                    "spread": spread, "family": self.tree_family(driver, macro_pins)}
            tree["cause"] = cause(tree)
            self.tree_list.append(tree)
        self.tree_list.sort(key=lambda tree: -tree["power"])

    def tree_family(self, driver, macro_pins):
        """Root driver with indices folded, or its unit and cell where synthesis left it unnamed."""
        instance, pin = driver
        if instance == "PORT":
            return INDEX.sub("[]", pin)
        match = REGISTER_SUFFIX.search(instance)
        if match:
            return "%s (%s)" % (INDEX.sub("[]", instance[:match.start()]), pin)
        label = "%s %s (%s)" % (self.unit(instance), family(self.cells[instance]), INDEX.sub("[]", pin))
        if macro_pins:
            label += " to macro %s" % macro_pins.most_common(1)[0][0]
        return label

    def check_totals(self):
        table_total = sum(row[4] for row in self.rows.values()) * 1e3
        macro_total = sum(self.power(name) for name, group in self.groups.items() if group == "macro")
        unit_total = sum(entry[1] for groups in self.unit_sums.values() for entry in groups.values())
        if abs(unit_total + macro_total - table_total) > 0.01:
            fail("%s: units and macros add up to %.3f mW, the power table to %.3f mW"
                 % (self.name, unit_total + macro_total, table_total))
        flop_total = sum(flop["power"] for flop in self.flops.values())
        if abs(flop_total - self.group_total("flops")) > 0.01:
            fail("%s: flip-flops by clock add up to %.3f mW, the group to %.3f mW"
                 % (self.name, flop_total, self.group_total("flops")))
        tree_total = sum(tree["power"] for tree in self.tree_list)
        if abs(tree_total - self.group_total("repair")) > 0.01:
            fail("%s: repair trees add up to %.3f mW, the group to %.3f mW"
                 % (self.name, tree_total, self.group_total("repair")))
        self.cell_total = unit_total

    def group_total(self, group, index=4):
        return sum(self.rows[name][index] for name, found in self.groups.items() if found == group) * 1e3

    def group_count(self, group):
        return sum(1 for found in self.groups.values() if found == group)


def cause(tree):
    """Cause of a tree, from its fanout, spread and size."""
    for_fanout = tree["fanout"] / FANOUT_PER_BUFFER
    for_length = tree["spread"] / MICRONS_PER_BUFFER
    if tree["buffers"] > OVERBUFFERED * (for_fanout + for_length):
        return "neither"
    return "high fanout" if for_fanout >= for_length else "long net"


def mw(value):
    return "%.2f" % value


def count(value):
    return "{:,}".format(value)


def rate(value):
    return "%.3f" % value


def paragraph(text):
    return textwrap.fill(text, width=79, break_long_words=False, break_on_hyphens=False) + "\n\n"


def heading(text, mark):
    return "%s\n%s\n\n" % (text, mark * len(text))


def unit_order(revisions):
    names = set()
    for revision in revisions:
        names.update(revision.unit_sums)
    totals = {name: sum(entry[1] for entry in revisions[0].unit_sums.get(name, {}).values()) for name in names}
    design = sorted((name for name in names if name not in UNIT_ORDER_LAST), key=lambda name: -totals[name])
    return design + [name for name in UNIT_ORDER_LAST if name in names]


def flop_class(flop):
    return "%s, %s" % (flop["clock"], "behind a clock gate" if flop["gate"] else "free-running")


def write(revisions, run, command, out):
    names = [revision.name for revision in revisions]
    first = revisions[0]
    out.write(heading("Standard-cell power by unit, clocking and repair tree", "="))
    out.write(".. Generated by scripts/power_breakdown.py: change the script and rerun it, not this file.\n\n")
    out.write(paragraph(
        "This page is generated by ``scripts/power_breakdown.py`` from %s, with the command at the end. "
        "It splits the standard-cell power of the sign-off power run (TT corner, the whole ``test=workload`` "
        "run) by unit, by how each flip-flop is clocked and by the repair-buffer tree that each buffer "
        "belongs to. Macros are left out, as their power is given in the record Power by cell group. Toggle rates are "
        "given per cycle of the %g GHz ``clk`` (toggles per second divided by the clock frequency), so a "
        "free-running clock pin toggles twice a cycle." % (run, CYCLE_HZ / 1e9)))

    out.write(heading("Cell groups", "-"))
    out.write(paragraph(
        "The groups are those of the record Power by cell group and are found the same way, so the "
        "standard-cell total here matches it."))
    rows = []
    for key, label in GROUPS:
        row = [label]
        for revision in revisions:
            row += [count(revision.group_count(key)), mw(revision.group_total(key, 2)),
                    mw(revision.group_total(key))]
        rows.append(row)
    row = ["all standard cells"]
    for revision in revisions:
        row += [count(sum(revision.group_count(key) for key, _ in GROUPS)),
                mw(sum(revision.group_total(key, 2) for key, _ in GROUPS)), mw(revision.cell_total)]
    rows.append(row)
    header = ["Group"]
    for name in names:
        header += ["%s cells" % name, "%s switching (mW)" % name, "%s total (mW)" % name]
    out.write(list_table(header, rows) + "\n")

    out.write(heading("Power by unit", "-"))
    out.write(paragraph(
        "A cell with a module name belongs to the top-level instance that its name starts with. The top "
        "module's own logic is listed as the top level. A repair or hold buffer has no module name, so it "
        "goes to the unit of the root driver of its tree, found by following buffer and inverter inputs "
        "back through other added buffers and inverters to the first cell that is not one, or to a port "
        "(input ports) or a macro pin. A logic gate that timing repair rebuilt (``remap``) goes to the unit "
        "that drives most of its inputs. The clock tree, the scan-enable tree and the fill cells are "
        "listed on their own lines."))
    order = unit_order(revisions)
    columns = [("flops", "Flip-flops"), ("clock_gates", "Clock gates"), ("logic", "Logic"),
               ("repair", "Repair buffers"), ("hold", "Hold buffers")]
    for revision in revisions:
        rows = []
        for unit in order:
            groups = revision.unit_sums.get(unit, {})
            other = sum(entry[1] for key, entry in groups.items() if key not in dict(columns))
            rows.append([unit, count(sum(entry[0] for entry in groups.values()))]
                        + [mw(groups[key][1]) if key in groups else "" for key, _ in columns]
                        + [mw(other) if other or unit in UNIT_ORDER_LAST[2:] else "",
                           mw(sum(entry[1] for entry in groups.values()))])
        rows.append(["all", count(sum(entry[0] for groups in revision.unit_sums.values()
                                      for entry in groups.values()))]
                    + [mw(revision.group_total(key)) for key, _ in columns]
                    + [mw(sum(revision.group_total(key) for key in ("clock_tree", "scan_tree", "physical"))),
                       mw(revision.cell_total)])
        out.write(list_table(["%s unit" % revision.name, "Cells"] + ["%s (mW)" % label for _, label in columns]
                             + ["Trees and fill (mW)", "Total (mW)"], rows) + "\n")
    if len(revisions) > 1:
        rows = [[unit] + [mw(sum(entry[1] for entry in revision.unit_sums.get(unit, {}).values()))
                          for revision in revisions] for unit in order]
        out.write(list_table(["Unit"] + ["%s (mW)" % name for name in names], rows) + "\n")

    write_clocking(revisions, out)
    write_trees(revisions, out)
    write_gate_list(revisions, out)
    out.write(heading("Not covered", "-"))
    out.write(paragraph(
        "The spread of a tree is measured between cell origins and port locations in the DEF, so a sink "
        "on a macro counts at the macro's corner, not at its pin. The power run counts the switching "
        "power of a net at its driver, so the root net's own load stays with the root driver and is not "
        "in the tree's figure. The cause of a tree is inferred from its figures and was not checked "
        "against the repair logs."))
    out.write("This page is written by ``scripts/power_breakdown.py``::\n\n    %s\n" % command)


def write_clocking(revisions, out):
    out.write(heading("Flip-flops by clocking", "-"))
    out.write(paragraph(
        "A flip-flop is behind a clock gate when an ``ICG`` cell lies on its clock path, through the "
        "clock tree, and free-running when its clock pin reaches ``clk`` or ``reg_clk`` through buffers "
        "and inverters only. The clock tree column takes the tree cells between the gates and the "
        "flip-flops for the gated classes, and all the rest of the tree for the free-running ones. "
        "``reg_clk`` pins toggle %.3f times a ``clk`` cycle in %s." % (
            revisions[0].toggles("reg_clk"), revisions[0].name)))
    classes = ["clk, free-running", "clk, behind a clock gate", "reg_clk, free-running",
               "reg_clk, behind a clock gate"]
    rows = []
    for label in classes:
        row = [label]
        for revision in revisions:
            flops = [flop for flop in revision.flops.values() if flop_class(flop) == label]
            clock, gated = label.split(", ")[0], "gate" in label
            tree = sum(revision.power(name) for name, (source, gate) in revision.tree_gate.items()
                       if source == clock and bool(gate) == gated)
            mean = sum(flop["output_toggles"] for flop in flops) / len(flops) if flops else 0.0
            row += [count(len(flops)), rate(mean), mw(sum(flop["power"] for flop in flops)), mw(tree)]
        rows.append(row)
    header = ["Class"]
    for revision in revisions:
        header += ["%s flip-flops" % revision.name, "%s mean Q toggles" % revision.name,
                   "%s flip-flops (mW)" % revision.name, "%s clock tree (mW)" % revision.name]
    out.write(list_table(header, rows) + "\n")

    out.write(heading("Clock gates", "~"))
    out.write(paragraph(
        "Gates of one array are taken together, with the lowest, mean and highest enable duty (the "
        "fraction of time ``ENA`` is high) over the array. The gated clock rate is the mean of the "
        "``GCLK`` toggle rates. The power columns give the flip-flops behind the gates and the clock "
        "tree cells between the gates and those flip-flops."))
    for revision in revisions:
        arrays = collections.defaultdict(list)
        for instance, gate in revision.gates.items():
            arrays[INDEX.sub("[]", instance)].append(gate)
        rows = []
        for name, gates in sorted(arrays.items(), key=lambda item: -sum(g["flop_power"] for g in item[1])):
            duties = [gate["enable"] for gate in gates]
            rows.append(["``%s``" % name, INDEX.sub("[]", gates[0]["unit"]), gates[0]["clock"], count(len(gates)),
                         count(sum(gate["flops"] for gate in gates)),
                         "%.3f / %.3f / %.3f" % (min(duties), sum(duties) / len(duties), max(duties)),
                         rate(sum(gate["gclk"] for gate in gates) / len(gates)),
                         mw(sum(gate["flop_power"] for gate in gates)),
                         mw(sum(gate["tree_power"] for gate in gates)),
                         mw(sum(gate["power"] for gate in gates))])
        out.write(list_table(["%s gate" % revision.name, "Unit", "Clock", "Gates", "Flip-flops",
                              "Enable duty (min / mean / max)", "GCLK toggles", "Flip-flops (mW)",
                              "Gated tree (mW)", "Gates (mW)"], rows) + "\n")

    out.write(heading("Registers", "~"))
    out.write(paragraph(
        "A register is the set of flip-flops whose names agree once bit and generate indices are "
        "removed. The table lists the %d registers that draw the most, with the mean toggle rate of "
        "their outputs and clock pins per cycle. The enable column tells whether synthesis mapped the "
        "register with a load enable (a ``DFFE`` or ``SDFFE`` flip-flop, held by a feedback multiplexer). "
        "A free-running register whose output rarely toggles holds most cycles while its clock pins "
        "toggle every cycle, so it is the first candidate for a clock gate." % TOP_REGISTERS))
    for revision in revisions:
        registers = collections.defaultdict(list)
        for flop in revision.flops.values():
            registers[flop["register"]].append(flop)
        ranked = sorted(registers.items(), key=lambda item: -sum(flop["power"] for flop in item[1]))
        rows = []
        for name, flops in ranked[:TOP_REGISTERS]:
            classes = sorted({flop_class(flop) for flop in flops})
            enables = {flop["enable"] for flop in flops}
            rows.append(["``%s``" % name, " and ".join(classes),
                         "yes" if enables == {True} else "no" if enables == {False} else "some",
                         count(len(flops)), rate(sum(flop["output_toggles"] for flop in flops) / len(flops)),
                         rate(sum(flop["clock_toggles"] for flop in flops) / len(flops)),
                         mw(sum(flop["power"] for flop in flops))])
        out.write(list_table(["%s register" % revision.name, "Clocking", "Enable", "Flip-flops",
                              "Q toggles", "Clock toggles", "Power (mW)"], rows) + "\n")
        quiet = [flop for flop in revision.flops.values()
                 if not flop["gate"] and flop["output_toggles"] < QUIET_TOGGLES]
        out.write(paragraph(
            "In %s, %s of the %s free-running flip-flops toggle their output less than %.2f times a cycle, "
            "in %s registers, and draw %.2f mW. Of these, %s were mapped with a load enable."
            % (revision.name, count(len(quiet)),
               count(sum(1 for flop in revision.flops.values() if not flop["gate"])), QUIET_TOGGLES,
               count(len({flop["register"] for flop in quiet})), sum(flop["power"] for flop in quiet),
               count(sum(1 for flop in quiet if flop["enable"])))))


def write_gate_list(revisions, out):
    out.write(heading("Clock gates one by one", "-"))
    for revision in revisions:
        rows = []
        for instance in sorted(revision.gates, key=natural):
            gate = revision.gates[instance]
            rows.append(["``%s``" % instance, gate["unit"], gate["clock"], count(gate["flops"]),
                         "%.3f" % gate["enable"], rate(gate["gclk"]), mw(gate["flop_power"]),
                         mw(gate["tree_power"])])
        out.write(list_table(["%s gate" % revision.name, "Unit", "Clock", "Flip-flops", "Enable duty",
                              "GCLK toggles", "Flip-flops (mW)", "Gated tree (mW)"], rows) + "\n")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def quote(text):
    if "'" in text and not re.search(r'["$`\\!]', text):
        return '"%s"' % text
    return shlex.quote(text)


TOP_REGISTERS = 30
QUIET_TOGGLES = 0.05
TOP_TREES = 25


def write_trees(revisions, out):
    out.write(heading("Repair-buffer trees", "-"))
    out.write(paragraph(
        "A tree is the set of added buffers and inverters below one root net, found as for the units. "
        "Only the placement and timing repair buffers are counted and summed, and the hold buffers in a "
        "tree are walked through but not counted. The fanout is the number of sink pins that are not "
        "added buffers, and the spread is the half-perimeter of the box around the root driver and "
        "those sinks. The root net's toggle rate is that of its driver pin."))
    out.write(paragraph(
        "Every tree gets a cause, the large ones and the small ones alike, because most of the power "
        "lies in trees of four to fifteen buffers. We take one buffer for every %d sinks and one for "
        "every %d um of spread as what the load needs. When the tree holds more than %g times that sum "
        "it is counted as neither (repair buffered more than the load needs). Otherwise it is a "
        "high-fanout tree when the fanout share of the need is the larger, and a long net when the "
        "spread share is." % (FANOUT_PER_BUFFER, MICRONS_PER_BUFFER, OVERBUFFERED)))
    for revision in revisions:
        repair = revision.group_count("repair")
        counted = sum(tree["buffers"] for tree in revision.tree_list)
        out.write(paragraph(
            "%s has %s placement and timing repair buffers in the power table's group, and %s of them "
            "lie in the %s trees here. The power table's figure for release 1.0.1 (28,156) is A0's, and "
            "B0's reset ECO added five more." % (revision.name, count(repair), count(counted),
                                                count(len(revision.tree_list)))
            if revision.name == "B0" and repair == 28161 else
            "%s has %s placement and timing repair buffers in the power table's group, and %s of them "
            "lie in the %s trees here." % (revision.name, count(repair), count(counted),
                                          count(len(revision.tree_list)))))

    def summary(key, order):
        rows = []
        for label in order:
            row = [label]
            for revision in revisions:
                trees = [tree for tree in revision.tree_list if tree[key] == label]
                row += [count(len(trees)), count(sum(tree["buffers"] for tree in trees)),
                        mw(sum(tree["power"] for tree in trees)), mw(sum(tree["switching"] for tree in trees))]
            rows.append(row)
        row = ["all"]
        for revision in revisions:
            trees = revision.tree_list
            row += [count(len(trees)), count(sum(tree["buffers"] for tree in trees)),
                    mw(sum(tree["power"] for tree in trees)), mw(sum(tree["switching"] for tree in trees))]
        rows.append(row)
        header = [key.capitalize()]
        for revision in revisions:
            header += ["%s trees" % revision.name, "%s buffers" % revision.name, "%s power (mW)" % revision.name,
                       "%s switching (mW)" % revision.name]
        return list_table(header, rows) + "\n"

    units = set()
    for revision in revisions:
        units.update(tree["unit"] for tree in revision.tree_list)
    power = collections.Counter()
    for tree in revisions[0].tree_list:
        power[tree["unit"]] += tree["power"]
    out.write(heading("By unit of the root driver", "~"))
    out.write(summary("unit", sorted(units, key=lambda unit: (-power[unit], unit))))
    out.write(heading("By cause", "~"))
    out.write(summary("cause", CAUSES))

    out.write(heading("By root", "~"))
    out.write(paragraph(
        "Trees whose root drivers differ only in bit or generate indices are taken together here, so "
        "that a bus counts once. A root driver that synthesis left unnamed is named by its unit and "
        "cell, and by the macro pin that most of its sinks are on. The table lists the %d roots whose "
        "trees draw the most, with the mean toggle rate, fanout and spread of a tree." % TOP_TREES))
    for revision in revisions:
        families = collections.defaultdict(list)
        for tree in revision.tree_list:
            families[tree["family"]].append(tree)
        ranked = sorted(families.items(), key=lambda item: -sum(tree["power"] for tree in item[1]))
        rows = []
        for label, trees in ranked[:TOP_TREES]:
            causes = collections.Counter()
            for tree in trees:
                causes[tree["cause"]] += tree["power"]
            rows.append(["``%s``" % label, trees[0]["unit"], count(len(trees)),
                         count(sum(tree["buffers"] for tree in trees)), mw(sum(tree["power"] for tree in trees)),
                         rate(sum(tree["toggles"] for tree in trees) / len(trees)),
                         "%.1f" % (sum(tree["fanout"] for tree in trees) / len(trees)),
                         "%.0f" % (sum(tree["spread"] for tree in trees) / len(trees)),
                         causes.most_common(1)[0][0]])
        out.write(list_table(["%s root" % revision.name, "Unit", "Trees", "Buffers", "Power (mW)", "Toggles",
                              "Fanout", "Spread (um)", "Main cause"], rows) + "\n")

    out.write(heading("Largest trees", "~"))
    for revision in revisions:
        rows = []
        for tree in revision.tree_list[:TOP_TREES]:
            instance, pin = tree["driver"]
            driver = pin if instance == "PORT" else "%s (%s)" % (family(tree["cell"]), pin)
            sink_units = ", ".join("%s %s" % (unit, count(number)) for unit, number in
                                   sorted(tree["sink_units"].items(), key=lambda item: (-item[1], item[0]))[:3])
            if len(tree["sink_units"]) > 3:
                sink_units += ", and %d more" % (len(tree["sink_units"]) - 3)
            rows.append(["``%s``" % tree["net"], driver, tree["unit"], count(tree["buffers"]),
                         mw(tree["power"]), mw(tree["switching"]), rate(tree["toggles"]), count(tree["fanout"]),
                         sink_units, "%.0f" % tree["spread"], tree["cause"]])
        out.write(list_table(["%s root net" % revision.name, "Driver", "Unit", "Buffers", "Power (mW)",
                              "Switching (mW)", "Toggles", "Fanout", "Sink units", "Spread (um)", "Cause"],
                             rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", nargs=5, action="append", required=True,
                        metavar=("NAME", "INSTANCES_TSV", "ACTIVITY_TCL", "NETLIST", "DEF"),
                        help="a revision's sign-off instances.tsv and activity.tcl, its final netlist and DEF")
    parser.add_argument("--run", required=True, help="the sign-off run, as the page names it")
    parser.add_argument("--output", help="file to write, else standard output")
    parser.add_argument("--build", default="build",
                        help="build folder of the run, written as build/ in the page's command")
    arguments = parser.parse_args()

    revisions = [Revision(*entry) for entry in arguments.revision]
    words = ["python3", "scripts/power_breakdown.py", "--run", quote(arguments.run)]
    build = os.path.normpath(arguments.build) + os.sep
    for entry in arguments.revision:
        paths = [os.path.join("build", path[len(build):]) if path.startswith(build) else path for path in entry[1:]]
        words += ["\\\n      --revision", entry[0]] + paths
    if arguments.output:
        words += ["\\\n      --output", arguments.output]
    command = " ".join(words)
    if arguments.output:
        with open(arguments.output, "w") as out:
            write(revisions, arguments.run, command, out)
    else:
        write(revisions, arguments.run, command, sys.stdout)


if __name__ == "__main__":
    main()
