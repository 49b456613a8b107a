#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

# Targets from the specification's floorplan
ASPECT = 1.4
# The flow snaps the core to a 2.16 um grid, which moves the ratio by up to 0.8%.
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.66
# Placement adds repair buffers and the scan_en tree to what set the outline.
UTILIZATION_TOLERANCE = 0.02
BUFFER_MACRO = "fakeram7_64x256"
RING_MACRO = "fakeram_256x64"
# The buffer array is 181 um wide and ends 18 um short of the core's east edge.
ARRAY_WIDTH = 181.0
EAST_STRIP = 18.0
CHANNEL = 20.0
KEEPOUT = 2.0
TOP_SIGNAL_LAYER = "M7"
CHAINS = 16
REGISTER_CHAIN = 15
SCAN_ENABLE_FANOUT = 32
PIN_SIDES = [
    (r"dec_", "west"),
    (r"mem", "north"),
    (r"cell_", "east"),
    (r"(reg_|clk$|rst_n$|scan_)", "south"),
]
CONFIG_NAMES = ["CORE_AREA", "DIE_AREA", "CORE_UTILIZATION", "CORE_UTILIZATION_TARGET", "CORE_ASPECT",
                "CORE_ASPECT_RATIO", "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_PLACE_HALO",
                "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "PFB_ARRAY_WEST", "PFB_ARRAY_EAST", "PFB_CHANNEL"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def flow_settings(config, platform_dir):
    """The flow's settings as make sees them: the design's config, then the platform's."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write("include $(DESIGN_CONFIG)\ninclude $(PLATFORM_DIR)/config.mk\n"
                     "$(foreach name,$(NAMES),$(info $(name)=$($(name))))\nall: ; @:\n")
        printer = handle.name
    try:
        result = subprocess.run(
            ["make", "-s", "-f", printer, f"DESIGN_CONFIG={Path(config).resolve()}",
             f"PLATFORM_DIR={platform_dir}", f"FLOW_HOME={Path(platform_dir).parents[1]}",
             f"NAMES={' '.join(CONFIG_NAMES)}"],
            capture_output=True, text=True)
    finally:
        os.unlink(printer)
    if result.returncode != 0:
        print(result.stderr)
        sys.exit(f"FAIL  the flow settings in {config} do not evaluate")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def check_outline(report, layout, masters, settings):
    core = layout.core()
    if core is None or layout.die is None:
        report.check("outline", False, "the DEF has no rows or die area")
        return None
    x0, y0, x1, y1, _ = core
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    report.check("aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE and width > height,
                 f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {ASPECT}:1 "
                 f"within {ASPECT_TOLERANCE:.0%}, long edges north and south)")
    if settings.get("CORE_AREA"):
        values = [float(value) for value in settings["CORE_AREA"].split()]
        report.check("core_setting", all(abs(a - b) < 0.3 for a, b in zip(values, (x0, y0, x1, y1))),
                     f"CORE_AREA {settings['CORE_AREA']} against rows {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")
    target = settings.get("CORE_UTILIZATION_TARGET") or settings.get("CORE_UTILIZATION")
    if target:
        value = float(target) / (100 if float(target) > 1 else 1)
        report.check("utilization_set", abs(value - UTILIZATION) < 1e-6,
                     f"the flow sizes the core for {value:.0%} (target {UTILIZATION:.0%})")
    else:
        report.check("utilization_set", False, "the flow states no utilization target")
    aspect_setting = settings.get("CORE_ASPECT") or settings.get("CORE_ASPECT_RATIO")
    if aspect_setting:
        value = float(aspect_setting)
        # ORFS's CORE_ASPECT_RATIO is height over width
        if not settings.get("CORE_ASPECT") and value < 1:
            value = 1 / value
        report.check("aspect_set", abs(value - ASPECT) < 1e-6, f"the flow sets {value}:1")

    area = 0.0
    unknown = set()
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        if re.match(r"^(FILLER|DECAP)", component.master):
            continue
        area += master.width * master.height
    if unknown:
        report.check("utilization", False, f"no LEF for {', '.join(sorted(unknown))}")
        return core
    utilization = area / (width * height)
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1%} of the core (cells, taps and macros; target {UTILIZATION:.0%} "
                 f"within {UTILIZATION_TOLERANCE * 100:.0f} points)")
    return core


def check_macros(report, layout, masters, settings, core):
    x0, y0, x1, y1, _ = core
    placed = defaultdict(list)
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is not None and master.cell_class.startswith("BLOCK"):
            placed[component.master].append(component)
    buffers, rings = placed.get(BUFFER_MACRO, []), placed.get(RING_MACRO, [])
    report.check("macro_count", len(buffers) == 16 and len(rings) == 2 and len(placed) == 2,
                 f"{len(buffers)} {BUFFER_MACRO} (16), {len(rings)} {RING_MACRO} (2), "
                 f"{sum(map(len, placed.values()))} macros in all")

    outside = []
    for component in buffers + rings:
        bx0, by0, bx1, by1 = layout_db.box_of(component, masters[component.master])
        if component.status == "UNPLACED" or bx0 < x0 - 1e-3 or by0 < y0 - 1e-3 \
                or bx1 > x1 + 1e-3 or by1 > y1 + 1e-3:
            outside.append(component.name)
    report.check("macros_in_core", not outside, f"outside the core: {', '.join(outside) or 'none'}")

    if len(buffers) == 16:
        columns = defaultdict(list)
        for component in buffers:
            columns[round(component.x, 2)].append(component)
        column_x = sorted(columns)
        four_by_four = len(column_x) == 4 and all(len(columns[x]) == 4 for x in column_x)
        report.check("buffer_columns", four_by_four,
                     f"{len(column_x)} columns of {[len(columns[x]) for x in column_x]} macros")
        if four_by_four:
            width = masters[BUFFER_MACRO].width
            west = column_x[0] - x0
            east = column_x[-1] + width - x0
            plan_east = x1 - x0 - EAST_STRIP
            plan_west = plan_east - ARRAY_WIDTH
            report.check("buffer_array", abs(west - plan_west) <= 1 and abs(east - plan_east) <= 1,
                         f"x {west:.1f} to {east:.1f} um in the core (plan {plan_west:.1f} to {plan_east:.1f})")
            sides = [{layout_db.pin_side(component, masters[BUFFER_MACRO]) for component in columns[x]}
                     for x in column_x]
            facing = sides == [{"east"}, {"west"}, {"east"}, {"west"}]
            report.check("buffer_facing", facing,
                         "pin sides by column: " + ", ".join("/".join(sorted(side)) for side in sides)
                         + " (east, west, east, west)")
            channels = [column_x[1] - (column_x[0] + width), column_x[3] - (column_x[2] + width)]
            report.check("buffer_channels", all(abs(channel - CHANNEL) <= 0.5 for channel in channels),
                         f"channels {channels[0]:.2f} and {channels[1]:.2f} um (plan {CHANNEL:.0f})")
    if len(rings) == 2 and buffers:
        array_west = min(component.x for component in buffers)
        ring_sides = {layout_db.pin_side(component, masters[RING_MACRO]) for component in rings}
        west_of_array = all(layout_db.box_of(component, masters[RING_MACRO])[2] <= array_west for component in rings)
        report.check("ring_macros", ring_sides == {"west"} and west_of_array,
                     f"pins face {'/'.join(sorted(map(str, ring_sides)))}, "
                     f"{'west of' if west_of_array else 'not west of'} the buffer array")

    # keep-outs: no standard cell within 2 um of a macro
    halos = [layout_db.box_of(component, masters[component.master]) for component in buffers + rings]
    intruders = []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or master.cell_class.startswith("BLOCK") or component.status == "UNPLACED":
            continue
        cx0, cy0, cx1, cy1 = layout_db.box_of(component, master)
        for hx0, hy0, hx1, hy1 in halos:
            if cx0 < hx1 + KEEPOUT - 1e-3 and cx1 > hx0 - KEEPOUT + 1e-3 \
                    and cy0 < hy1 + KEEPOUT - 1e-3 and cy1 > hy0 - KEEPOUT + 1e-3:
                intruders.append(component.name)
                break
    report.check("keepouts", not intruders,
                 f"{len(intruders)} cells within {KEEPOUT:.0f} um of a macro"
                 + (f", {intruders[0]} among them" if intruders else ""))
    halo_settings = [settings.get(name, "") for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    halo_settings += settings.get("MACRO_PLACE_HALO", "").split()
    report.check("keepout_set", len(halo_settings) == 4 and all(
        value and float(value) >= KEEPOUT for value in halo_settings),
        f"MACRO_ROWS_HALO_X/Y and MACRO_PLACE_HALO are {' '.join(halo_settings)} um")


def check_pins(report, layout):
    dx0, dy0, dx1, dy1 = layout.die
    wrong = []
    unplaced = []
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.status == "UNPLACED":
            unplaced.append(pin.name)
            continue
        distances = {"west": pin.x - dx0, "east": dx1 - pin.x, "south": pin.y - dy0, "north": dy1 - pin.y}
        side = min(distances, key=distances.get)
        wanted = next((want for pattern, want in PIN_SIDES if re.match(pattern, pin.name)), None)
        if side != wanted or distances[side] > 1.0:
            wrong.append(f"{pin.name} on {side} (wants {wanted})")
    report.check("pin_sides", not wrong and not unplaced,
                 f"{len(layout.pins)} pins, {len(wrong)} on the wrong side, {len(unplaced)} unplaced"
                 + (f": {'; '.join(wrong[:4])}" if wrong else ""))


def check_layers(report, layout, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    low = settings.get("MIN_ROUTING_LAYER")
    report.check("routing_layers",
                 top == TOP_SIGNAL_LAYER and layer_number(low) is not None and layer_number(low) >= 1,
                 f"signals on {low} to {top} (target M1 to {TOP_SIGNAL_LAYER})")
    high_pins = [pin.name for pin in layout.pins.values()
                 if pin.use not in ("POWER", "GROUND") and (layer_number(pin.layer) or 0) > layer_number(TOP_SIGNAL_LAYER)]
    high_nets = [name for name, layers in layout.net_layers.items()
                 if any((layer_number(layer) or 0) > layer_number(TOP_SIGNAL_LAYER) for layer in layers)]
    report.check("signal_layers", not high_pins and not high_nets,
                 f"{len(high_pins)} pins and {len(high_nets)} routed nets above {TOP_SIGNAL_LAYER}"
                 + ("" if layout.routed else " (not routed yet)"))


def sync_names(rtl_dir):
    names = set()
    for path in list(Path(rtl_dir).glob("*.sv")) + list(Path(rtl_dir).glob("*.v")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
        names.update(re.findall(r"\bpfb_sync\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(", text))
    return names


def check_chains(report, layout, masters, rtl_dir):
    """Every scan flop in one of sixteen chains from scan_in[i] to scan_out[i]."""
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
                continue
            component = layout.components.get(instance)
            master = masters.get(component.master) if component else None
            direction = master.pins.get(pin, "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
            pin_net[(instance, pin)] = net
    flops = {name for name, component in layout.components.items() if component.master.startswith("SDFH")}
    if not flops:
        report.check("chains", False, "no scan flops in the layout")
        return

    def master_of(instance):
        return layout.components[instance].master

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(200):
            if net is None:
                return None
            ports = [pin for instance_name, pin in layout.nets.get(net, []) if instance_name == "PIN"]
            inputs = [port for port in ports if layout.pins.get(port) and layout.pins[port].direction == "INPUT"]
            if inputs:
                return inputs[0]
            if net not in driver:
                return None
            source, _ = driver[net]
            cell = master_of(source)
            if cell.startswith("ICG"):
                net = pin_net.get((source, "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", cell):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    def driving_flop(net):
        for _ in range(50):
            if net is None or net not in driver:
                return None
            source, _ = driver[net]
            if master_of(source).startswith("SDFH"):
                return source
            if not re.match(r"^(BUF|INV|CKINV|HB)", master_of(source)):
                return None
            net = pin_net.get((source, "A"))
        return None

    # scan_en reaches every SE pin through a tree of buffers
    widest = 0
    reached = set()
    inverted = set()
    stack = [(pin_net.get("scan_en"), 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        sinks = loads.get(net, [])
        widest = max(widest, len(sinks))
        for instance, pin in sinks:
            cell = master_of(instance)
            if pin == "SE":
                (inverted if parity else reached).add(instance)
            elif re.match(r"^(BUF|HB|INV|CKINV)", cell) and pin == "A":
                stack.append((pin_net.get((instance, "Y")), parity ^ cell.startswith(("INV", "CKINV"))))
    gates = {name for name, component in layout.components.items() if component.master.startswith("ICG")}
    report.check("scan_enable_tree", reached >= flops | gates and not inverted and widest <= SCAN_ENABLE_FANOUT,
                 f"{len(reached & flops)} of {len(flops)} flops and {len(reached & gates)} of {len(gates)} clock gates "
                 f"on scan_en, {len(inverted)} on its complement, widest net {widest} loads (limit {SCAN_ENABLE_FANOUT})")

    chains = []
    problems = []
    for index in range(CHAINS):
        net = pin_net.get(f"scan_in[{index}]")
        order = []
        while True:
            ends = []
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    cell = master_of(instance)
                    if cell.startswith("SDFH") and pin == "SI":
                        ends.append(instance)
                    elif re.match(r"^(BUF|HB|INV|CKINV|DLL)", cell) and pin in ("A", "D"):
                        stack.append(pin_net.get((instance, "Q" if cell.startswith("DLL") else "Y")))
                for instance, pin in layout.nets.get(current, []):
                    if instance == "PIN" and pin.startswith("scan_out["):
                        ends.append(pin)
            if len(ends) != 1 or ends[0] in order:
                problems.append(f"chain {index} breaks after {order[-1] if order else 'scan_in'} "
                                f"({len(ends)} ends)")
                order = None
                break
            if ends[0].startswith("scan_out["):
                if ends[0] != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {ends[0]}")
                    order = None
                break
            order.append(ends[0])
            net = pin_net.get((ends[0], "QN"))
        chains.append(order)
    stitched = set().union(*(set(order) for order in chains if order))
    report.check("chains", not problems and stitched == flops,
                 f"{sum(1 for order in chains if order)} of {CHAINS} chains complete, "
                 f"{len(stitched)} of {len(flops)} scan flops stitched"
                 + (f": {'; '.join(problems[:3])}" if problems else ""))
    if problems:
        return

    domains = {}
    mixed = []
    for index, order in enumerate(chains):
        clocks = {clock_of(flop) for flop in order}
        domains[index] = clocks
        wanted = {"reg_clk"} if index == REGISTER_CHAIN else {"clk"}
        if clocks != wanted:
            mixed.append(f"chain {index}: {'/'.join(sorted(map(str, clocks)))}")
    report.check("chain_domains", not mixed,
                 f"chain {REGISTER_CHAIN} on reg_clk, the others on clk" + (f": {'; '.join(mixed[:3])}" if mixed else ""))

    lengths = [len(order) for index, order in enumerate(chains) if index != REGISTER_CHAIN]
    report.check("chain_balance", max(lengths) - min(lengths) <= max(4, 0.01 * max(lengths)),
                 f"clk chains of {min(lengths)} to {max(lengths)} flops, reg_clk chain of "
                 f"{len(chains[REGISTER_CHAIN])}")

    names = sync_names(rtl_dir)
    pattern = re.compile(r"^(.*?(?:^|[./])(?:" + "|".join(map(re.escape, sorted(names))) + r")(?:\\?\[\d+\\?\])?)[./]") \
        if names else None
    bad_ends = []
    for index, order in enumerate(chains):
        last = order[-1]
        source = driving_flop(pin_net.get((last, "D")))
        first_stage = source is not None and clock_of(source) != clock_of(last)
        match = pattern.match(last) if pattern else None
        if match:
            source_match = pattern.match(source) if source else None
            first_stage |= source_match is None or source_match.group(1) != match.group(1)
        if first_stage:
            bad_ends.append(f"chain {index} ends on {last}")
    report.check("chain_ends", bool(names) and not bad_ends,
                 f"{len(names)} synchronizers in the RTL; " + ("; ".join(bad_ends) if bad_ends
                                                               else "no chain ends on a first stage"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed (or routed) DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    args = parser.parse_args()

    if not Path(args.def_path).is_file():
        sys.exit(f"FAIL  no DEF at {args.def_path}")
    report = Report()
    settings = flow_settings(args.config, args.platform)
    masters = layout_db.read_lef(layout_db.standard_lefs(args.platform))
    layout = layout_db.Def(args.def_path)

    core = check_outline(report, layout, masters, settings)
    if core:
        check_macros(report, layout, masters, settings, core)
        check_pins(report, layout)
    check_layers(report, layout, settings)
    check_chains(report, layout, masters, args.rtl)

    if report.failures:
        sys.exit(f"check_floorplan: FAIL ({report.failures} checks)")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
