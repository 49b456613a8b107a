#!/usr/bin/env python3
"""Runs each of the project's checks on a bad input and expects it to fail for the right reason.

Most bad inputs are made from the last layout by one small edit, so that they
stay in step with the design; the bad flow settings are files in this folder.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SCRIPTS = ROOT / "scripts"


# netlist edits

def flop_blocks(text):
    return list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))


def edit_flop_pin(text, pin, value):
    blocks = flop_blocks(text)
    if not blocks:
        raise ValueError("no scan flop in the netlist")
    block = blocks[len(blocks) // 2]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", block.group(0))
    if count != 1:
        raise ValueError(f"{block.group(1)} has no {pin} connection")
    return text[:block.start()] + body + text[block.end():], f"{block.group(1)}: {pin} tied to {value}"


def netlist_broken_chain(text):
    return edit_flop_pin(text, "SI", "1'b0")


def netlist_stuck_enable(text):
    return edit_flop_pin(text, "SE", "1'b0")


def netlist_undriven_control(text):
    assign = re.compile(r"^\s*assign\s+cell_valid\s*=.*?;\n", re.MULTILINE)
    if assign.search(text):
        return assign.sub("", text, count=1), "the assign to cell_valid removed"
    driver = re.compile(r"\.(Y|QN|Q)\(cell_valid\)")
    if not driver.search(text):
        raise ValueError("no driver of cell_valid found")
    text = driver.sub(r".\1(cell_valid_cut)", text, count=1)
    text = re.sub(r"(\n\s*output\s+cell_valid\s*;)", r"\1\n wire cell_valid_cut;", text, count=1)
    return text, "the driver of cell_valid cut from the port"


def netlist_changed_gate(text):
    match = None
    for match in re.finditer(r"^(\s*)NAND2x(\d+)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\()", text, re.MULTILINE):
        pass
    if match is None:
        raise ValueError("no NAND2 gate in the netlist")
    flavor = match.group(3)
    changed = f"{match.group(1)}AND2x2_ASAP7_75t_{flavor}{match.group(4)}"
    return text[:match.start()] + changed + text[match.end():], \
        f"{match.group(4).strip(' (')}: a NAND2 made an AND2"


# DEF edits

def components(text):
    return list(re.finditer(r"^(\s*-\s+(\S+)\s+(\S+)\s.*?;)", text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")],
                            re.MULTILINE | re.DOTALL)), text.index("\nCOMPONENTS")


def replace_component(text, predicate, change):
    found, offset = components(text)
    for match in found:
        if predicate(match.group(2), match.group(3)):
            start, end = offset + match.start(1), offset + match.end(1)
            return text[:start] + change(match.group(1)) + text[end:], match.group(2)
    raise ValueError("no component matches")


FLIP = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def def_flipped_macro(text):
    text, name = replace_component(
        text, lambda name, master: master == "fakeram7_64x256",
        lambda line: re.sub(r"\)\s+(N|FN|S|FS)\b", lambda m: ") " + FLIP[m.group(1)], line))
    return text, f"{name} mirrored"


def die(text):
    numbers = [int(value) for value in re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    return numbers[0::2], numbers[1::2]


def def_macro_outside(text):
    text, name = replace_component(
        text, lambda name, master: master == "fakeram_256x64",
        lambda line: re.sub(r"\(\s*-?\d+\s+(-?\d+)\s*\)", r"( -60000 \1 )", line, count=1))
    return text, f"{name} moved west of the die"


def def_cell_in_keepout(text):
    found, _ = components(text)
    macro = next(match for match in found if match.group(3) == "fakeram7_64x256")
    x, y = map(int, re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", macro.group(1)).groups())
    place = f"+ PLACED ( {x - 1000} {y + 5400} )"
    text, name = replace_component(
        text, lambda name, master: master.startswith("NAND2") or master.startswith("INV"),
        lambda line: re.sub(r"\+\s+(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)", place, line))
    return text, f"{name} moved 1 um west of a buffer macro"


def def_pin_north(text):
    xs, ys = die(text)
    pins = text.index("\nPINS")
    match = re.search(r"^\s*-\s+(dec_\S+)\s.*?;", text[pins:text.index("\nEND PINS")], re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError("no dec_ pin")
    block = re.sub(r"(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\w+",
                   f"PLACED ( {(xs[0] + xs[1]) // 2} {ys[1]} ) S", match.group(0))
    if block == match.group(0):
        raise ValueError(f"{match.group(1)} is not placed")
    return text[:pins + match.start()] + block + text[pins + match.end():], f"{match.group(1)} moved to the north edge"


def def_pin_moved(text):
    pins = text.index("\nPINS")
    match = re.search(r"^\s*-\s+(mem_ret_data\S+)\s.*?;", text[pins:text.index("\nEND PINS")], re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError("no mem_ret_data pin")
    block, count = re.subn(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           lambda place: f"{place.group(1)} ( {int(place.group(2)) + 144} {place.group(3)} )",
                           match.group(0))
    if count != 1:
        raise ValueError(f"{match.group(1)} is not placed")
    return (text[:pins + match.start()] + block + text[pins + match.end():],
            f"{match.group(1)} moved 0.144 um east along its edge")


def def_broken_chain(text):
    nets = text.index("\nNETS")
    match = list(re.finditer(r"\(\s+(\S+)\s+SI\s+\)", text[nets:]))
    if not match:
        raise ValueError("no SI connection in the nets")
    hit = match[len(match) // 2]
    return text[:nets + hit.start()] + text[nets + hit.end():], f"{hit.group(1)}: SI left open"


def def_open_scan_enable(text):
    nets = text.index("\nNETS")
    match = list(re.finditer(r"\(\s+(\S+)\s+SE\s+\)", text[nets:]))
    if not match:
        raise ValueError("no SE connection in the nets")
    hit = match[len(match) // 2]
    return text[:nets + hit.start()] + text[nets + hit.end():], f"{hit.group(1)}: SE left open"


def def_short_rows(text):
    rows = list(re.finditer(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+).*?;\n", text, re.MULTILINE))
    heights = sorted({int(match.group(1)) for match in rows})
    cut = heights[int(len(heights) * 0.7)]
    dropped = [match for match in rows if int(match.group(1)) >= cut]
    for match in reversed(dropped):
        text = text[:match.start()] + text[match.end():]
    return text, f"the rows above y {cut} dropped ({len(dropped)} of {len(rows)})"


def def_mostly_slvt(text):
    found, offset = components(text)
    pieces = []
    last = 0
    changed = 0
    for index, match in enumerate(found):
        if index % 2 == 0 and re.search(r"_ASAP7_75t_(R|L)$", match.group(3)) and not match.group(3).startswith("TAPCELL"):
            start = offset + match.start(3)
            pieces.append(text[last:start] + re.sub(r"_(R|L)$", "_SL", match.group(3)))
            last = offset + match.end(3)
            changed += 1
    pieces.append(text[last:])
    return "".join(pieces), f"{changed} cells made SLVT"


def def_many_hold_buffers(text):
    found, _ = components(text)
    count = len(found) // 2
    lines = "".join(f"    - hold_extra_{index} BUFx2_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;\n" for index in range(count))
    text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda m: f"\nCOMPONENTS {int(m.group(1)) + count} ;", text, count=1)
    return text.replace("\nEND COMPONENTS", "\n" + lines.rstrip("\n") + "\nEND COMPONENTS", 1), \
        f"{count} hold buffers added"


def def_clock_bypass(text):
    nets = text.index("\nNETS")
    clock_net = re.search(r"^\s*-\s+(\S+)\s+[^;]*?\(\s+PIN\s+clk\s+\)[^;]*;", text[nets:], re.MULTILINE)
    if not clock_net:
        raise ValueError("no net on the clk port")
    pins = [match for match in re.finditer(r"\(\s+(\S+)\s+CLK\s+\)", text[nets:])
            if not clock_net.start() <= match.start() < clock_net.end()]
    if not pins:
        raise ValueError("every flop is on the port's own net")
    pin = pins[len(pins) // 2]
    text = text[:nets + pin.start()] + text[nets + pin.end():]
    head = nets + clock_net.start() + len(re.match(r"\s*-\s+\S+", clock_net.group(0)).group(0))
    return text[:head] + " " + pin.group(0) + text[head:], f"{pin.group(1)} clocked from the port's own net"


def def_weak_drivers(text):
    found, offset = components(text)
    pieces = []
    last = 0
    for match in found:
        master = match.group(3)
        weak = re.sub(r"^BUFx\d+f?_", "BUFx2_", master)
        weak = re.sub(r"^INVx\d+_", "INVx1_", weak)
        if weak != master:
            start = offset + match.start(3)
            pieces.append(text[last:start] + weak)
            last = offset + match.end(3)
    pieces.append(text[last:])
    return "".join(pieces), "every buffer and inverter at its weakest drive"


def def_many_moved(text):
    found, offset = components(text)
    pieces = []
    last = 0
    moved = 0
    for index, match in enumerate(found):
        if index % 20 or re.match(r"(FILLER|DECAP|TAPCELL)", match.group(3)):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
        if not place or place.group(1) == "FIXED":
            continue
        start = offset + match.start(1) + place.start(2)
        end = offset + match.start(1) + place.end(2)
        pieces.append(text[last:start] + str(int(place.group(2)) + 54))
        last = end
        moved += 1
    pieces.append(text[last:])
    return "".join(pieces), f"{moved} cells moved one site east"


# cases: name, input, edit or bad file, check, text that the failure must show

CASES = [
    ("scan_shift_broken_chain", "netlist", netlist_broken_chain, "scan_shift", "do not run from scan_in to scan_out"),
    ("scan_shift_stuck_enable", "netlist", netlist_stuck_enable, "scan_shift", "FAIL scan shift simulation"),
    ("four_state_undriven_control", "netlist", netlist_undriven_control, "four_state", "UNKNOWN cell_valid"),
    ("equiv_changed_gate", "netlist", netlist_changed_gate, "equiv", "equiv: FAIL, the netlist differs"),
    ("floorplan_flipped_macro", "def", def_flipped_macro, "floorplan", "FAIL  buffer_facing"),
    ("floorplan_macro_outside", "def", def_macro_outside, "floorplan", "FAIL  macros_in_core"),
    ("floorplan_cell_in_keepout", "def", def_cell_in_keepout, "floorplan", "FAIL  keepouts"),
    ("floorplan_pin_side", "def", def_pin_north, "floorplan", "FAIL  pin_sides"),
    ("floorplan_broken_chain", "def", def_broken_chain, "floorplan", "FAIL  chains"),
    ("floorplan_open_scan_enable", "def", def_open_scan_enable, "floorplan", "FAIL  scan_enable_tree"),
    ("floorplan_top_layer", "config", "config_top_layer.mk", "floorplan", "FAIL  routing_layers"),
    ("floorplan_square_core", "config", "config_square.mk", "floorplan", "FAIL  aspect_set"),
    ("targets_outline", "def", def_short_rows, "targets outline", "FAIL  aspect"),
    ("targets_slvt", "def", def_mostly_slvt, "targets vt", "FAIL  slvt_share"),
    ("targets_hold_buffers", "def", def_many_hold_buffers, "targets hold_buffers", "FAIL  hold_buffers"),
    ("targets_clock_bypass", "def", def_clock_bypass, "targets clock", "FAIL  clk_tree"),
    ("targets_b0_weak_drivers", "def", def_weak_drivers, "targets b0", "FAIL  b0_touch"),
    ("b0_many_moved", "def", def_many_moved, "b0 touch", "FAIL  b0_touched"),
    ("pins_moved", "def", def_pin_moved, "pins", "FAIL  pins"),
]


def command(check, netlist, layout, config, args, work):
    python = [sys.executable]
    if check in ("scan_shift", "four_state"):
        script = "scan_shift.py" if check == "scan_shift" else "four_state_sim.py"
        return python + [str(SCRIPTS / script), "--netlist", str(netlist), "--top", "pfb",
                         "--cells", f"{args.platform}/verilog/stdcell", "--macros", str(ROOT / "tb/macros"),
                         "--work", str(work / "sim"), "--simulator", args.simulator]
    if check == "equiv":
        makefiles = ["-f", "Makefile"]
        if "tools/equiv.mk" not in (ROOT / "Makefile").read_text():
            makefiles += ["-f", "tools/equiv.mk"]
        return ["make", "--no-print-directory", *makefiles, "equiv", f"EQUIV_NETLIST={netlist}",
                f"EQUIV_DIR={work.resolve() / 'equiv'}"]
    if check == "floorplan":
        return python + [str(SCRIPTS / "check_floorplan.py"), "--def", str(layout), "--config", str(config),
                         "--rtl", str(ROOT / "rtl"), "--platform", args.platform]
    if check == "pins":
        return python + [str(SCRIPTS / "check_pins.py"), "--def", str(layout), "--reference", str(args.def_path)]
    if check.startswith("b0 "):
        return python + [str(SCRIPTS / "check_b0.py"), *check.split()[1:], "--start", str(args.def_path),
                         "--def", str(layout), "--platform", args.platform]
    targets = check.split()[1:]
    return python + [str(SCRIPTS / "check_targets.py"), *targets, "--def", str(layout),
                     "--sdc", str(ROOT / "constraints/pfb_func.sdc"),
                     "--shift-sdc", str(ROOT / "constraints/pfb_shift.sdc"),
                     "--work", str(work / "targets"), "--platform", args.platform]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="last netlist of the flow")
    parser.add_argument("--def", dest="def_path", required=True, help="its DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, as the simulation scripts take it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", action="append", help="run only these cases")
    args = parser.parse_args()

    for path in (args.netlist, args.def_path):
        if not Path(path).is_file():
            sys.exit(f"FAIL no input at {path}")
    sources = {"netlist": Path(args.netlist).read_text(), "def": Path(args.def_path).read_text()}
    shown = 0
    missed = []
    good_outputs = {}
    for name, kind, edit, check, expected in CASES:
        if args.only and name not in args.only:
            continue
        work = Path(args.work) / name
        work.mkdir(parents=True, exist_ok=True)
        netlist, layout, config = Path(args.netlist), Path(args.def_path), ROOT / "flow/config.mk"
        try:
            if kind == "config":
                config, what = HERE / edit, f"flow settings {edit}"
            else:
                text, what = edit(sources[kind])
                bad = work / ("bad.v" if kind == "netlist" else "bad.def")
                bad.write_text(text)
                netlist, layout = (bad, layout) if kind == "netlist" else (netlist, bad)
        except (ValueError, StopIteration) as error:
            print(f"MISSED {name}: the bad input could not be made ({error})")
            missed.append(name)
            continue
        run = subprocess.run(command(check, netlist, layout, config, args, work),
                             capture_output=True, text=True, cwd=ROOT)
        output = run.stdout + run.stderr
        (work / "output.txt").write_text(output)
        # The same check on the good input must not show the same failure.
        if check not in good_outputs:
            good_work = Path(args.work) / ("good_" + check.replace(" ", "_"))
            good_work.mkdir(parents=True, exist_ok=True)
            good = subprocess.run(command(check, Path(args.netlist), Path(args.def_path), ROOT / "flow/config.mk",
                                          args, good_work), capture_output=True, text=True, cwd=ROOT)
            good_outputs[check] = good.stdout + good.stderr
            (good_work / "output.txt").write_text(good_outputs[check])
        if expected in good_outputs[check]:
            print(f"MISSED {name}: the good input fails the same way ({Path(args.work)})")
            missed.append(name)
        elif run.returncode != 0 and expected in output:
            print(f"failed as expected  {name}: {what}: {expected.strip()}")
            shown += 1
        else:
            print(f"MISSED {name}: {what}: exit {run.returncode}, '{expected}' "
                  f"{'found' if expected in output else 'not found'} ({work / 'output.txt'})")
            missed.append(name)
    print(f"{shown} checks seen to fail on their bad input, {len(missed)} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
