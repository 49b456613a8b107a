#!/usr/bin/env python3
"""Buffers and inverters of a routed pfb by source, and the nets whose trees take the most."""
import argparse
import collections
import glob
import os
import re
import sys

BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|HB|CKINV)")
ANONYMOUS = re.compile(r"_\d+_$")

# Name prefixes of the cells that the layout adds, each with its source and the
# step that makes it. A prefix that ends in '_' takes any name after it, the
# others only a number. Cells named by no prefix here and not found in the
# synthesized netlist are reported as unattributed.
PREFIXES = [
    ("scan_en_tree_", "scan-enable tree", "scan"),
    ("scan_out_buffer_", "scan output buffer", "scan"),
    ("sram_clock_head", "SRAM clock chain head", "clock tree"),
    ("sram_clock_delay", "SRAM clock chain delay", "clock tree"),
    ("sram_clock_leaf", "SRAM clock chain leaf", "clock tree"),
    ("clkbuf_", "clock tree buffer", "clock tree"),
    ("input", "input port buffer", "placement repair"),
    ("output", "output port buffer", "placement repair"),
    ("load_slew", "load split", "placement repair"),
    ("rebuffer", "rebuffered net", "timing repair"),
    ("remap", "rebuilt logic", "timing repair"),
    ("hold", "hold buffer", "hold"),
]

# Two prefixes are shared between repairs, so the stage decides their group.
# Rebuffered nets come from the electrical repair inside the timing-driven
# global placement as well as from timing repair, and after global routing
# both repairs split loads under one name.
STAGE_GROUPS = {
    ("rebuffer", "global_place"): "placement repair",
    ("load_slew", "global_route"): "timing repair",
}

GROUP_ORDER = ["synthesis", "placement repair", "timing repair", "clock tree", "hold", "scan", "unattributed"]


def strip(name):
    return name.replace("\\", "")


def read_lef_cells(paths):
    """Area and pin directions of every macro in the LEF files."""
    areas = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not areas:
        raise SystemExit("buffer_sources: no cell sizes in the LEF files")
    return areas, directions


def def_statements(path, section):
    """Statements of one DEF section, each joined into one line."""
    start = re.compile(r"^\s*%s\s+\d+\s*;" % section)
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = bool(start.match(line))
                continue
            stripped = line.strip()
            if stripped.startswith("END " + section):
                return
            if stripped.startswith("- ") and current:
                yield " ".join(current)
                current = []
            if stripped:
                current.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(current)
                current = []
    raise SystemExit("buffer_sources: %s has no %s section" % (path, section))


def read_components(path):
    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[strip(words[1])] = words[2]
    if not components:
        raise SystemExit("buffer_sources: no components in " + path)
    return components


def read_nets(path):
    """Pins of every signal net, and the direction of every port."""
    nets = {}
    for statement in def_statements(path, "NETS"):
        if not statement.startswith("- "):
            continue
        head = statement.split(" + ", 1)[0]
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[strip(name)] = [(strip(inst), strip(pin)) for inst, pin in pins]
    ports = {}
    for statement in def_statements(path, "PINS"):
        match = re.match(r"-\s+(\S+)\s.*\+\s*DIRECTION\s+(\w+)", statement)
        if match:
            ports[strip(match.group(1))] = match.group(2)
    if not nets or not ports:
        raise SystemExit("buffer_sources: no nets or no pins in " + path)
    return nets, ports


def read_netlist_instances(path):
    """Instance names of a structural Verilog netlist."""
    names = set()
    declaration = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(strip(match.group(2)))
    if not names:
        raise SystemExit("buffer_sources: no instances in " + path)
    return names


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append(("     - " + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of an earlier layout stage, in flow order")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--top", type=int, default=16, help="root nets to list")
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
                                   + glob.glob(os.path.join(arguments.platform, "lef", "fakeram*.lef")))
    areas, directions = read_lef_cells(lefs)
    components = read_components(arguments.def_file)
    nets, ports = read_nets(arguments.def_file)
    synthesized = read_netlist_instances(arguments.netlist)
    missing = sorted({master for master in components.values() if master not in areas})
    if missing:
        raise SystemExit("buffer_sources: no LEF size for " + ", ".join(missing[:5]))

    # stage at which each cell first appears
    stages = []
    for entry in arguments.stage:
        name, _, path = entry.partition("=")
        if not path:
            raise SystemExit("buffer_sources: --stage wants NAME=DEF, not " + entry)
        stages.append((name, set(read_components(path))))
    stages.append(("route", set(components)))
    stage_names = ["synthesis"] + [stage for stage, _ in stages]

    def first_stage(name):
        if name in synthesized:
            return "synthesis"
        return next(stage for stage, names in stages if name in names)

    def source_of(name):
        """Group, source and prefix of one cell."""
        if name in synthesized:
            return "synthesis", "synthesis", ""
        for prefix, source, group in PREFIXES:
            rest = name[len(prefix):]
            if name.startswith(prefix) and (prefix.endswith("_") or rest.isdigit()):
                group = STAGE_GROUPS.get((prefix, first_stage(name)), group)
                return group, source, prefix
        return "unattributed", "unattributed", re.sub(r"\d+", "N", name)

    buffers = {name: master for name, master in components.items() if BUFFER_OR_INVERTER.match(master)}
    inserted = {name for name in buffers if name not in synthesized}

    def is_buffer(master):
        return master.startswith(("BUF", "HB"))

    # connectivity
    driver_of = {}
    loads_of = collections.defaultdict(list)
    input_net = {}
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver_of[net] = ("PIN", pin)
                else:
                    loads_of[net].append(("PIN", pin))
                continue
            master = components.get(inst)
            if master is None:
                raise SystemExit("buffer_sources: net %s names unknown instance %s" % (net, inst))
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise SystemExit("buffer_sources: %s has no pin %s in the LEF files" % (master, pin))
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
                if inst in inserted:
                    output_net[inst] = net
            else:
                loads_of[net].append((inst, pin))
                if inst in inserted and direction == "INPUT":
                    input_net[inst] = net

    # pin that drives each buffer's input
    input_pin_driver = {}
    for net, pins in nets.items():
        driver = driver_of.get(net)
        if not driver:
            continue
        for inst, pin in pins:
            if inst in buffers and inst in synthesized and directions[components[inst]].get(pin) == "INPUT":
                input_pin_driver[inst] = driver[1]

    # root net of each added buffer or inverter, above every added one
    root_of = {}
    for name in inserted:
        path = []
        inst = name
        root = None
        while inst in inserted:
            if inst in root_of:
                root = root_of[inst]
                break
            path.append(inst)
            if inst not in input_net:
                raise SystemExit("buffer_sources: %s has no input net" % inst)
            net = input_net[inst]
            inst = driver_of.get(net, ("", ""))[0]
            root = net
        for visited in path:
            root_of[visited] = root

    # the loads and class of each tree
    members = collections.defaultdict(list)
    for name, root in root_of.items():
        members[root].append(name)
    tree_loads = {}
    for root, names in members.items():
        loads = [load for load in loads_of.get(root, []) if load[0] not in inserted]
        for name in names:
            loads += [load for load in loads_of.get(output_net.get(name), []) if load[0] not in inserted]
        tree_loads[root] = loads

    def tree_class(root):
        driver = driver_of.get(root, ("", ""))
        loads = tree_loads[root]
        if driver[1] in ("clk", "reg_clk") or any(pin in ("CLK", "clk") for _, pin in loads):
            return "clock"
        if driver == ("PIN", "scan_en"):
            return "scan enable"
        if driver[0] == "PIN" and driver[1] in ("rst_n", "reg_rst_n"):
            return "reset port"
        if driver[0] == "PIN":
            return "other input port"
        if any(inst == "PIN" for inst, _ in loads):
            return "output port"
        if any(components[inst].startswith("fakeram") for inst, _ in loads):
            return "macro inputs"
        return "logic"

    def tree_label(root):
        """Name of a tree's root, with bit indices and added cells' numbers folded."""
        inst, pin = driver_of.get(root, ("", ""))
        if inst == "PIN":
            label = pin
        elif not ANONYMOUS.search(root) and not re.match(r"net\d+$", root):
            label = root
        elif inst and inst not in synthesized:
            label = "%s (%s)" % (re.sub(r"\d+", "N", inst), pin)
        elif inst and not ANONYMOUS.search(inst):
            label = "%s (%s)" % (re.sub(r"\$_\w+$", "", inst), pin)
        else:
            scope = inst.rsplit(".", 1)[0] if "." in inst else "top-level"
            macro_pins = collections.Counter(re.sub(r"\[\d+\]", "", pin) for load, pin in tree_loads[root]
                                             if load != "PIN" and components[load].startswith("fakeram"))
            label = "%s logic" % scope
            if macro_pins:
                label += " to macro %s" % macro_pins.most_common(1)[0][0]
        return re.sub(r"\[\d+\]", "[*]", label)

    # breakdown by source and stage
    breakdown = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, master in buffers.items():
        group, source, prefix = source_of(name)
        entry = breakdown[(group, source, prefix, first_stage(name))]
        entry[0 if is_buffer(master) else 1] += 1
        entry[2] += areas[master]

    # added cells by tree class and group
    classes = collections.defaultdict(collections.Counter)
    for name, root in root_of.items():
        classes[tree_class(root)][source_of(name)[0]] += 1

    # families of trees
    families = collections.defaultdict(lambda: {"nets": 0, "buffers": 0, "inverters": 0, "area": 0.0,
                                                "loads": 0, "macro": 0, "class": collections.Counter(),
                                                "sources": collections.Counter()})
    for root, names in members.items():
        family = families[tree_label(root)]
        family["nets"] += 1
        family["loads"] += len(tree_loads[root])
        family["macro"] += sum(1 for inst, _ in tree_loads[root]
                               if inst != "PIN" and components[inst].startswith("fakeram"))
        family["class"][tree_class(root)] += 1
        for name in names:
            family["buffers" if is_buffer(buffers[name]) else "inverters"] += 1
            family["area"] += areas[buffers[name]]
            family["sources"][source_of(name)[1]] += 1

    # report
    out = sys.stdout
    total_buffers = sum(1 for master in buffers.values() if is_buffer(master))
    total_area = sum(areas[master] for master in buffers.values())
    cells = [master for master in components.values()
             if not master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram"))]
    out.write("%d buffers and inverters (%d buffers, %d inverters, %.1f um2) among %d standard cells"
              " (%.1f um2) without taps and fill.\n"
              % (len(buffers), total_buffers, len(buffers) - total_buffers, total_area, len(cells),
                 sum(areas[master] for master in cells)))
    on_flops = sum(1 for name in buffers if name in synthesized and name in input_pin_driver
                   and input_pin_driver[name] == "QN")
    out.write("%d of the synthesized inverters take a flip-flop's QN output.\n\n" % on_flops)

    rows = []
    ordered = sorted(breakdown.items(), key=lambda item: (GROUP_ORDER.index(item[0][0]),
                                                          stage_names.index(item[0][3]), -item[1][2]))
    for (group, source, prefix, stage), (buffer_count, inverter_count, area) in ordered:
        rows.append([group, source, "``%s``" % prefix if prefix else "", stage,
                     "{:,}".format(buffer_count), "{:,}".format(inverter_count), "%.1f" % area])
    rows.append(["all", "", "", "", "{:,}".format(total_buffers), "{:,}".format(len(buffers) - total_buffers),
                 "%.1f" % total_area])
    out.write(table(["Group", "Source", "Prefix", "First seen", "Buffers", "Inverters", "Area (um2)"], rows))
    out.write("\n")

    groups = [group for group in GROUP_ORDER[1:] if any(counter[group] for counter in classes.values())]
    rows = []
    for net_class in sorted(classes, key=lambda name: -sum(classes[name].values())):
        counter = classes[net_class]
        rows.append([net_class] + ["{:,}".format(counter[group]) for group in groups]
                    + ["{:,}".format(sum(counter.values()))])
    out.write(table(["Tree"] + groups + ["all"], rows))
    out.write("\n")

    rows = []
    ranked = sorted(families.items(), key=lambda item: -(item[1]["buffers"] + item[1]["inverters"]))
    for label, family in ranked[:arguments.top]:
        sources = ", ".join("%s %s" % (source, "{:,}".format(count))
                            for source, count in family["sources"].most_common(3))
        rows.append(["``%s``" % label, family["class"].most_common(1)[0][0], "{:,}".format(family["nets"]),
                     "{:,}".format(family["buffers"]), "{:,}".format(family["inverters"]),
                     "%.1f" % family["area"], "{:,}".format(family["loads"]), sources])
    out.write(table(["Root net", "Tree", "Nets", "Buffers", "Inverters", "Area (um2)", "Loads", "Cells by source"],
                    rows))

    unattributed = {key[2]: value for key, value in breakdown.items() if key[0] == "unattributed"}
    if unattributed:
        out.write("\nUnattributed: %s\n" % ", ".join(
            "``%s`` (%d)" % (prefix, value[0] + value[1]) for prefix, value in sorted(unattributed.items())))


if __name__ == "__main__":
    main()
