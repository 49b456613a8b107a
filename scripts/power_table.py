#!/usr/bin/env python3
"""Power of a signed-off pfb by cell group, with the macros at their Liberty and specification figures."""
import argparse
import collections
import json
import math
import os
import re
import shlex
import sys
import textwrap
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL = re.compile(r"^([A-Z0-9_]+?)(x\w+)?_ASAP7_75t_(R|L|SL)$")

# cell families of the kit, by the name before the drive strength
FLIP_FLOPS = {"SDFH", "SDFL", "DFFH", "DFFL", "DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "ASYNC_DFFH"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4", "INV", "CKINVDC"}
CLOCK_GATES = {"ICG"}
PHYSICAL = {"DECAP", "FILLER", "TAPCELL", "TAPCELL_WITH_FILLER"}
LOGIC = re.compile(r"^(AND\d|NAND\d|OR\d|NOR\d|XOR\d|XNOR\d|AO\d+|OA\d+|AOI\d+|OAI\d+|A2O1A1I|A2O1A1O1I|"
                   r"O2A1O1I|MAJ|MAJI|FA|HA|TIEHI|TIELO)$")

# Name prefixes of the buffers and inverters that the repairs add. Any other
# buffer or inverter outside the clock and scan-enable trees must have a
# synthesized name (_N_ or a hierarchical one).
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|remap|input|output|wire)\d+$")
SYNTHESIZED = re.compile(r"^(_\d+_$|.*\.)")
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|sram_clock_(head|delay|leaf)\d)")
SCAN_TREE_NAMES = re.compile(r"^scan_en_tree_")

GROUPS = [
    ("flops", "flip-flops"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gates", "clock gates"),
    ("repair", "placement and timing repair buffers"),
    ("hold", "hold buffers"),
    ("scan_tree", "scan-enable tree"),
    ("logic", "logic"),
    ("physical", "fill, decap and tap cells"),
]

CLOCK_PORTS = ("clk", "reg_clk")
SCAN_ENABLE_PORT = "scan_en"


def fail(message):
    sys.stderr.write("power_table: %s\n" % message)
    sys.exit(1)


def family(cell):
    match = CELL.match(cell)
    if match:
        return match.group(1)
    return cell


def read_power(path):
    """Rows of a sign-off instances.tsv, in watts."""
    if not os.path.isfile(path):
        fail("no power table " + path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            fail("%s: header %s, expected %s%s" % (path, "\t".join(header), "\t".join(COLUMNS),
                                                   " (missing %s)" % ", ".join(missing) if missing else ""))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                fail("%s line %d: cannot parse %r" % (path, number, line[:120]))
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail("%s line %d: not a number in %r" % (path, number, line[:120]))
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail("%s line %d: not a finite number in %r" % (path, number, line[:120]))
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                fail("%s line %d: internal, switching and leakage do not add up to the total" % (path, number))
            if name in rows:
                fail("%s line %d: instance %s listed twice" % (path, number, name))
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(path + " lists no instance")
    return rows


def read_netlist(path):
    """Cell and pin connections of every instance of a flat Verilog netlist."""
    if not os.path.isfile(path):
        fail("no netlist " + path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instance = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)")
    cells = {}
    pins = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout", "wire"):
            continue
        if keyword == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if statement:
                fail("%s: cannot parse %r" % (path, statement[:120]))
            continue
        if keyword == "assign":
            fail("%s: assign statements are not followed, found %r" % (path, statement[:120]))
        match = instance.match(statement)
        if not match:
            fail("%s: cannot parse %r" % (path, statement[:120]))
        name = match.group(2).replace("\\", "")
        cells[name] = match.group(1)
        pins[name] = {pin: net.replace("\\", "") for pin, net in connection.findall(match.group(3))}
    if modules != 1:
        fail("%s: %d modules, a flat netlist has one" % (path, modules))
    if not cells:
        fail(path + " has no instance")
    return cells, pins


def tree(start_nets, loads, cells, pins, through):
    """Cells reached from the start nets through cells that pass an input pin on to an output pin."""
    reached = set()
    queue = list(start_nets)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, ()):
            step = through.get(family(cells[name]))
            if not step or pin != step[0] or name in reached:
                continue
            reached.add(name)
            output = pins[name].get(step[1])
            if output and output not in seen:
                seen.add(output)
                queue.append(output)
    return reached


def classify(rows, cells, pins, macro_figures):
    """Group of every instance of the power table."""
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))

    buffer_step = {name: ("A", "Y") for name in BUFFERS}
    clock_step = dict(buffer_step, ICG=("CLK", "GCLK"))
    clock_cells = tree(CLOCK_PORTS, loads, cells, pins, clock_step)
    scan_cells = tree([SCAN_ENABLE_PORT], loads, cells, pins, buffer_step)

    for name in cells:
        if CLOCK_TREE_NAMES.match(name) and name not in clock_cells:
            fail("clock tree cell %s is not reached from %s" % (name, " or ".join(CLOCK_PORTS)))
        if SCAN_TREE_NAMES.match(name) and name not in scan_cells:
            fail("scan-enable tree cell %s is not reached from %s" % (name, SCAN_ENABLE_PORT))

    groups = {}
    for name, (cell, *_) in rows.items():
        kind = family(cell)
        known = (cell in macro_figures or kind in PHYSICAL or kind in FLIP_FLOPS or kind in CLOCK_GATES
                 or kind in BUFFERS or LOGIC.match(kind))
        if not known:
            fail("unknown cell %s (instance %s)" % (cell, name))
        if kind in PHYSICAL:
            if name in cells:
                fail("physical cell %s (%s) is in the netlist" % (name, cell))
            groups[name] = "physical"
            continue
        if name not in cells:
            fail("%s (%s) is not in the netlist" % (name, cell))
        if cells[name] != cell:
            fail("%s is a %s in the power table and a %s in the netlist" % (name, cell, cells[name]))
        if cell in macro_figures:
            groups[name] = "macro"
        elif kind in FLIP_FLOPS:
            groups[name] = "flops"
        elif kind in CLOCK_GATES:
            groups[name] = "clock_gates"
        elif kind in BUFFERS:
            if name in clock_cells:
                groups[name] = "clock_tree"
            elif name in scan_cells:
                groups[name] = "scan_tree"
            elif HOLD.match(name):
                groups[name] = "hold"
            elif REPAIR.match(name):
                groups[name] = "repair"
            elif SYNTHESIZED.match(name):
                groups[name] = "logic"
            else:
                fail("buffer %s (%s) has no known source" % (name, cell))
        else:
            groups[name] = "logic"
    missing = sorted(set(cells) - set(rows))
    if missing:
        fail("%d netlist instances are not in the power table, first %s" % (len(missing), missing[0]))
    return groups


def read_report(path):
    """Power figures of a sign-off report and the run that gave the activity."""
    if not os.path.isfile(path):
        fail("no sign-off report " + path)
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail("%s: %s" % (path, error))
    try:
        figures = report["figures"]
        items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
        found = {key: figures[key] for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                               "leakage_power_mw", "workload_ns")}
        total = items["total"]
    except (KeyError, TypeError) as error:
        fail("%s: no power figure or check item %s" % (path, error))
    match = re.match(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not match:
        fail("%s: cannot parse the power check's total %r" % (path, total))
    found["run"], found["mode"], found["corner"] = match.group(2, 3, 4)
    return found


def read_ir_power(folder):
    """Total power that each supply's static drop analysis took, in mW."""
    logs = []
    if os.path.isdir(folder):
        logs = sorted(name for name in os.listdir(folder) if name.endswith(".log"))
    if not logs:
        fail("no drop analysis log in " + folder)
    totals = {}
    for name in logs:
        with open(os.path.join(folder, name)) as handle:
            match = re.search(r"^Total power\s*:\s*(\S+)\s*W$", handle.read(), re.M)
        if not match:
            fail("%s: no total power line" % os.path.join(folder, name))
        totals[name[:-len(".log")]] = float(match.group(1)) * 1e3
    return totals


def read_macro_figures(path):
    if not os.path.isfile(path):
        fail("no limits file " + path)
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail("%s: %s" % (path, error))
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        fail(path + " has no [power] macro_mw")
    return figures


def summarize(name, tsv, netlist, limits):
    figures = read_macro_figures(limits)
    rows = read_power(tsv)
    cells, pins = read_netlist(netlist)
    groups = classify(rows, cells, pins, figures)
    folder = os.path.dirname(os.path.dirname(os.path.abspath(tsv)))
    report = read_report(os.path.join(folder, "report.json"))
    ir_power = read_ir_power(os.path.join(folder, "ir"))

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macros = collections.defaultdict(lambda: [0, 0.0])
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        entry = sums[groups[instance]]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value * 1e3
        if groups[instance] == "macro":
            macros[cell][0] += 1
            macros[cell][1] += total * 1e3

    table_total = sum(row[4] for row in rows.values()) * 1e3
    grouped_total = sum(entry[4] for entry in sums.values())
    if not math.isclose(grouped_total, table_total, rel_tol=1e-9, abs_tol=1e-9):
        fail("%s: groups add up to %.4f mW, the table to %.4f mW" % (tsv, grouped_total, table_total))
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), start=1):
        mine = sum(entry[index] for entry in sums.values())
        if not math.isclose(mine, report[key], abs_tol=0.005):
            fail("%s: %s is %.3f in the report and %.3f in %s" % (name, key, report[key], mine, tsv))

    cell_total = sum(entry[4] for group, entry in sums.items() if group != "macro")
    liberty_total = sums["macro"][4]
    specification_total = sum(number * figures[cell] for cell, (number, _) in macros.items())
    signoff_total = cell_total + liberty_total + specification_total
    if not math.isclose(signoff_total, report["power_mw"], abs_tol=0.005):
        fail("%s: the sign-off figure %.3f mW is not cells %.3f, macros at Liberty %.3f and at the "
             "specification %.3f" % (name, report["power_mw"], cell_total, liberty_total, specification_total))
    for net, value in ir_power.items():
        if not math.isclose(value, report["power_mw"], rel_tol=0.01):
            fail("%s: the %s drop analysis took %.1f mW, the power check %.1f mW"
                 % (name, net, value, report["power_mw"]))
    return {"name": name, "tsv": tsv, "figures": figures, "sums": sums, "macros": macros, "report": report,
            "ir": ir_power, "cells": cell_total, "liberty": liberty_total, "specification": specification_total,
            "signoff": signoff_total, "block": cell_total + specification_total}


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append(("     - " + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, width=79, break_long_words=False, break_on_hyphens=False) + "\n\n"


def mw(value):
    return "%.2f" % value


def count(value):
    return "{:,}".format(value)


def write(revisions, run, command, out):
    first = revisions[0]
    report = first["report"]
    macro_count = sum(number for number, _ in first["macros"].values())
    title = "Power by cell group"
    out.write("%s\n%s\n\n" % (title, "=" * len(title)))
    out.write(".. Generated by scripts/power_table.py: change the script and rerun it, not this file.\n\n")
    out.write(paragraph(
        "With its macros at the specification's figures the block draws %.1f mW: %.1f mW of standard "
        "cells and %.1f mW for the %d SRAM macros. The figures come from the sign-off command's power run "
        "in %s. That run takes the final netlist with extracted parasitics at the %s corner, in the ``%s`` "
        "mode, and the activity of the testbench run ``%s`` simulated on that netlist over the whole run "
        "(%s ns), since the configuration sets no window."
        % (first["block"], first["cells"], first["specification"], macro_count, run, report["corner"],
           report["mode"], report["run"], "{:,.0f}".format(report["workload_ns"]))))
    out.write(paragraph(
        "The sign-off figure ``power_mw`` (%s) is not the block's power, because it counts every macro "
        "twice. The power run gives each macro its Liberty power, about %.1f mW, and the sign-off command "
        "then adds the specification's figure for that macro (``[power] macro_mw`` in the limits file) on "
        "top. The static drop analysis of the same run takes the same instance power (%s in its logs), so "
        "its drop also counts the macros twice and is more pessimistic than the specification asks."
        % (", ".join("%.1f mW for %s" % (revision["report"]["power_mw"], revision["name"])
                     for revision in revisions),
           first["liberty"] / macro_count,
           " and ".join("%.3g mW on %s" % (value, net) for net, value in sorted(first["ir"].items())))))

    out.write("Totals\n------\n\n")
    rows = [
        ["standard cells"] + [mw(revision["cells"]) for revision in revisions],
        ["macros at their Liberty power"] + [mw(revision["liberty"]) for revision in revisions],
        ["macros at the specification's figures"] + [mw(revision["specification"]) for revision in revisions],
        ["sign-off figure: cells, macros at Liberty and at the specification"]
        + [mw(revision["signoff"]) for revision in revisions],
        ["block: cells and macros at the specification's figures"]
        + [mw(revision["block"]) for revision in revisions],
    ]
    out.write(list_table(["Part"] + ["%s (mW)" % revision["name"] for revision in revisions], rows))
    out.write("\n")

    out.write("Standard cells\n--------------\n\n")
    text = (
        "Flip-flops and clock gates are taken by cell type. The clock tree is every buffer and inverter "
        "reached from ``%s`` through buffers, inverters and clock gates, and the scan-enable tree every "
        "one reached from ``%s`` through buffers and inverters, whichever step placed it. Of the other "
        "buffers and inverters, those of the repairs and of hold repair are known by their name prefixes "
        "(``rebuffer``, ``load_slew``, ``remap``, ``input`` and ``output``, and ``hold``). Synthesis's "
        "inverters count as logic, and so do the gates that timing repair rebuilt. Fill, decap and tap "
        "cells are listed to show that they draw nothing." % ("`` and ``".join(CLOCK_PORTS), SCAN_ENABLE_PORT))
    if all(revision["sums"]["scan_tree"][4] < 0.005 for revision in revisions):
        text += (" The scan-enable tree draws next to nothing because the workload holds ``%s`` low."
                 % SCAN_ENABLE_PORT)
    out.write(paragraph(text))
    for revision in revisions:
        sums = revision["sums"]
        entries = [(label, sums.get(key, [0, 0.0, 0.0, 0.0, 0.0])) for key, label in GROUPS]
        rows = [[label, count(entry[0])] + [mw(value) for value in entry[1:]] for label, entry in entries]
        rows.append(["all standard cells", count(sum(entry[0] for _, entry in entries))]
                    + [mw(sum(entry[index] for _, entry in entries)) for index in range(1, 5)])
        out.write(list_table(["%s group" % revision["name"], "Cells", "Internal (mW)", "Switching (mW)",
                              "Leakage (mW)", "Total (mW)"], rows))
        out.write("\n")

    out.write("Macros\n------\n\n")
    figures = first["figures"]
    header = ["Macro", "Count"] + ["Liberty, %s (mW)" % revision["name"] for revision in revisions]
    header += ["Specification, each (mW)", "Specification (mW)"]
    rows = []
    for cell in sorted(first["macros"]):
        number = first["macros"][cell][0]
        for revision in revisions[1:]:
            if revision["macros"].get(cell, [0])[0] != number or revision["figures"].get(cell) != figures[cell]:
                fail("%s has another count or figure of %s than %s" % (revision["name"], cell, first["name"]))
        rows.append(["``%s``" % cell, number]
                    + [mw(revision["macros"][cell][1]) for revision in revisions]
                    + [mw(figures[cell]), mw(number * figures[cell])])
    rows.append(["all", macro_count] + [mw(revision["liberty"]) for revision in revisions]
                + ["", mw(first["specification"])])
    out.write(list_table(header, rows))
    out.write("\n")

    out.write("This page is written by ``scripts/power_table.py``::\n\n    %s\n" % command)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", nargs=4, action="append", required=True,
                        metavar=("NAME", "INSTANCES_TSV", "NETLIST", "LIMITS"),
                        help="a revision's sign-off instances.tsv (report.json and ir/ are one folder up), "
                             "its final netlist and its limits file")
    parser.add_argument("--run", required=True, help="the sign-off run, as the page names it")
    parser.add_argument("--output", help="file to write, else standard output")
    arguments = parser.parse_args()

    revisions = [summarize(*entry) for entry in arguments.revision]
    words = ["python3", "scripts/power_table.py", "--run", shlex.quote(arguments.run)]
    for entry in arguments.revision:
        words += ["\\\n      --revision"] + entry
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
