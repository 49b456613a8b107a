#!/usr/bin/env python3
"""Runs the routed-layout gate on the flow's results, then on bad inputs made from them, each of which must fail."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CHECK = ROOT / "scripts/check_flow.py"
BUFFER_MACRO = "fakeram7_64x256"


# DEF edits

def section(text, name):
    start = text.index(f"\n{name} ")
    return start, text.index(f"\nEND {name}", start)


def components_of(text, master):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"^ +- (\S+) " + re.escape(master) + r" .*?;$", re.MULTILINE)
    return [(match.start(), match.end(), match.group(1)) for match in pattern.finditer(text, start, end)]


def location(statement):
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    return int(match.group(1)), int(match.group(2)), match.group(3)


def replace_placement(text, begin, end, placement):
    statement = re.sub(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", placement, text[begin:end])
    return text[:begin] + statement + text[end:]


def def_unplaced_macro(text):
    begin, end, name = components_of(text, BUFFER_MACRO)[0]
    return replace_placement(text, begin, end, "+ UNPLACED"), f"{name} unplaced"


def def_macro_overlap(text):
    macros = components_of(text, BUFFER_MACRO)
    x, y, orient = location(text[macros[0][0]:macros[0][1]])
    begin, end, name = macros[1]
    return replace_placement(text, begin, end, f"+ FIXED ( {x + 2000} {y + 2000} ) {orient}"), \
        f"{name} moved onto {macros[0][2]}"


def def_macro_outside(text):
    begin, end, name = components_of(text, "fakeram_256x64")[0]
    _, y, orient = location(text[begin:end])
    return replace_placement(text, begin, end, f"+ FIXED ( -60000 {y} ) {orient}"), f"{name} moved west of the die"


def def_cell_off_site(text):
    start, end = section(text, "COMPONENTS")
    match = re.compile(r"^ +- (\S+) (?:NAND2|INV)x\w+_ASAP7_75t_R \+ .*?PLACED.*?;$", re.MULTILINE).search(text, start, end)
    x, y, orient = location(match.group(0))
    text = replace_placement(text, match.start(), match.end(), f"+ PLACED ( {x + 27} {y} ) {orient}")
    return text, f"{match.group(1)} moved 27 nm off its site"


def routed_nets(text):
    start, end = section(text, "NETS")
    pattern = re.compile(r"^    - (\S+) ((?:\( \S+ \S+ \) )+).*?;$", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text, start, end):
        if match.group(2).count("(") >= 2 and "+ ROUTED" in match.group(0) \
                and "PIN" not in match.group(2) and "VIA12" in match.group(0):
            yield match


def pick_net(text):
    nets = routed_nets(text)
    for index, match in enumerate(nets):
        if index == 1000:
            return match
    raise ValueError("too few routed nets")


def def_net_without_wires(text):
    match = pick_net(text)
    statement = match.group(0)
    bare = statement[:statement.index("+ ROUTED")].rstrip() + " ;"
    return text[:match.start()] + bare + text[match.end():], f"{match.group(1)} stripped of its wires"


def def_open_net(text):
    match = pick_net(text)
    lines = match.group(0).split("\n")
    access = [index for index, line in enumerate(lines) if re.match(r"\s+NEW M1 \( -?\d+ -?\d+ \) VIA12", line)]
    index = access[0]
    if lines[index].rstrip().endswith(";"):
        lines[index - 1] += " ;"
    del lines[index]
    return text[:match.start()] + "\n".join(lines) + text[match.end():], \
        f"{match.group(1)}: the via to one pin removed"


def def_supply_pin_open(text):
    name = components_of(text, BUFFER_MACRO)[0][2]
    start, finish = section(text, "COMPONENTS")
    names = re.findall(r"^ +- (\S+) ", text[start:finish], re.MULTILINE)
    listed = "".join(f"\n      ( {other} VDD )" for other in names if other != name)
    if "( * VDD )" not in text:
        raise ValueError("VDD has no wildcard connection")
    return text.replace("( * VDD )", listed.lstrip("\n") + "\n     ", 1), f"{name}/VDD left off VDD"


def def_grid_break(text):
    start, end = section(text, "SPECIALNETS")
    net_start = text.index("\n    - VDD ", start)
    net_end = text.index(";\n", net_start)
    lines = text[net_start:net_end + 1].split("\n")
    kept = [line for line in lines if not re.match(r"\s+NEW M2 .*\) VIA23\S*\s*$", line)]
    removed = len(lines) - len(kept)
    if not removed:
        raise ValueError("VDD has no M2 to M3 vias")
    return text[:net_start] + "\n".join(kept) + text[net_end + 1:], f"{removed} M2 to M3 vias of VDD removed"


# SDC edits

def sdc_unmatched(text):
    return text + "\nset_false_path -hold -to [get_cells -hierarchical {*no_such_register*}]\n", \
        "a false path to registers that do not exist"


def sdc_no_output_delay(text):
    kept = [line for line in text.splitlines() if not re.match(r"set_output_delay .*\$cell_outputs", line)]
    return "\n".join(kept) + "\n", "the output delays of the cell_* ports dropped"


def sdc_stopped_clock(text):
    return text + "\nset_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets reg_clk] " \
                  "-filter {direction == input}]]\n", "the first buffer of reg_clk disabled"


def replaced(text, old, new):
    if old not in text:
        raise ValueError(f"the SDC has no '{old}'")
    return text.replace(old, new, 1)


def sdc_tight_setup(text):
    return replaced(text, "-period 909 [get_ports clk]", "-period 450 [get_ports clk]"), "clk at 450 ps"


def sdc_tight_hold(text):
    return replaced(text, "set_clock_uncertainty -hold 5", "set_clock_uncertainty -hold 400"), \
        "400 ps of hold uncertainty"


# a router report with one marker, in the router's format
DRC_REPORT = ("violation type: Short\n"
              "\tsrcs: net:VDD net:_00001_\n"
              "\tbbox = ( 100.0000, 50.0000 ) - ( 100.0180, 50.0240 ) on Layer M2\n")

# cases: name, edit, check group or slack kind, expected failure lines

DEF_CASES = [
    ("unplaced_macro", def_unplaced_macro, "layout", ["FAIL flow-macro-unplaced"]),
    ("macro_overlap", def_macro_overlap, "layout", ["FAIL flow-macro-overlap"]),
    ("macro_outside", def_macro_outside, "layout", ["FAIL flow-macro-outside"]),
    ("cell_off_site", def_cell_off_site, "layout", ["FAIL flow-placement"]),
    ("supply_pin_open", def_supply_pin_open, "layout", ["FAIL flow-supply-pins"]),
    ("grid_break", def_grid_break, "grid", ["FAIL flow-power-grid-VDD"]),
    ("net_without_wires", def_net_without_wires, "wiring", ["FAIL flow-unrouted"]),
    ("open_net", def_open_net, "wiring", ["FAIL flow-open"]),
]
# The slack cases run at a corner where the real run meets that check.
SDC_CASES = [
    ("sdc_unmatched", sdc_unmatched, None, ["FAIL flow-sdc-func"]),
    ("sdc_no_output_delay", sdc_no_output_delay, None, ["FAIL flow-unconstrained-func"]),
    ("sdc_stopped_clock", sdc_stopped_clock, None, ["FAIL flow-unclocked-func"]),
    ("sdc_tight_setup", sdc_tight_setup, "setup", ["FAIL flow-slack-setup-func-{corner}"]),
    ("sdc_tight_hold", sdc_tight_hold, "hold", ["FAIL flow-slack-hold-func-{corner}"]),
]


def run(command, log):
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    log.write_text(" ".join(map(str, command)) + "\n\n" + output)
    return result.returncode, output, time.monotonic() - started


def judge(name, what, code, output, expected, log, real_failures):
    shown = [line for line in expected if line in output]
    already = [line for line in expected if line.split(" ", 1)[1] in real_failures]
    if already:
        print(f"MISSED {name}: the real input fails the same way ({', '.join(already)})")
        return False
    if code != 0 and len(shown) == len(expected):
        found = [line for line in output.splitlines() if any(line.startswith(want) for want in expected)]
        print(f"failed as expected  {name}: {what}")
        for line in found:
            print(f"    {line}")
        return True
    print(f"MISSED {name}: {what}: exit {code}, expected {expected} ({log})")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/pfb/results/asap7/pfb/base")
    parser.add_argument("--reports", default="build/pfb/reports/asap7/pfb/base")
    parser.add_argument("--work", default="build/pfb/ci/checks")
    parser.add_argument("--jobs", type=int, default=6, help="bad inputs checked at a time")
    parser.add_argument("--reuse", action="store_true", help="take the real run from an earlier runner's work folder")
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    results = (ROOT / args.results).resolve()
    reports = (ROOT / args.reports).resolve()
    layout = results / "6_final.def"
    if not layout.is_file():
        sys.exit(f"FAIL no routed DEF at {layout}")
    empty = work / "pending.empty"
    empty.write_text("")
    python = [sys.executable, str(CHECK)]

    # real run, with the project's pending list
    real = work / "real"
    if not (args.reuse and (real / "check_flow.json").is_file()):
        print("real inputs: the whole gate, all sessions", flush=True)
        code, output, seconds = run(python + ["--results", str(results), "--reports", str(reports),
                                              "--out", str(real)], work / "real.txt")
        print("\n".join("    " + line for line in output.splitlines()))
        print(f"real inputs: exit {code} in {seconds:.0f} s")
    record = json.loads((real / "check_flow.json").read_text())
    if record["errors"]:
        sys.exit("FAIL the real run could not judge everything: " + "; ".join(record["errors"]))
    failing = sorted({key for key, failed, _ in record["items"] if failed})
    passing = sorted({key for key, failed, _ in record["items"] if not failed} - set(failing))
    real_failures = set(failing)

    shown = 0
    missed = []

    # good: the real run, judged again with its own open items listed as pending
    listed = work / "pending.listed"
    listed.write_text("".join(f"{key}  open item of the real run\n" for key in failing))
    code, output, _ = run(python + ["--rejudge", str(real / "check_flow.json"), "--pending", str(listed),
                                    "--out", str(work / "good")], work / "good.txt")
    if code == 0:
        print(f"passed as expected  good: the real run with its {len(failing)} open items pending")
        for line in output.splitlines():
            if line.startswith("pending ") or line.startswith("check_flow: PASS"):
                print(f"    {line}")
    else:
        print(f"MISSED good: the real run with its open items pending still fails ({work / 'good.txt'})")
        missed.append("good")

    # a stale pending row
    stale = work / "pending.stale"
    stale_key = "flow-drc" if "flow-drc" in passing else passing[0]
    stale.write_text(listed.read_text() + f"{stale_key}  row left behind after the fix\n")
    code, output, _ = run(python + ["--rejudge", str(real / "check_flow.json"), "--pending", str(stale),
                                    "--out", str(work / "stale")], work / "stale.txt")
    if judge("stale_row", f"{stale_key} listed but passing", code, output, [f"FAIL stale pending row {stale_key}"],
             work / "stale.txt", set()):
        shown += 1
    else:
        missed.append("stale_row")

    # bad inputs
    source = layout.read_text()
    sdc = (ROOT / "constraints/pfb_func.sdc").read_text()
    jobs = []
    (work / "drc_one.rpt").write_text(DRC_REPORT)
    jobs.append(("drc_violation", "one short", ["--only", "drc", "--drc", str(work / "drc_one.rpt")],
                 ["FAIL flow-drc"], None))
    for name, edit, group, expected in DEF_CASES:
        try:
            text, what = edit(source)
        except (ValueError, IndexError) as problem:
            print(f"MISSED {name}: the bad input could not be made ({problem})")
            missed.append(name)
            continue
        bad = work / f"{name}.def"
        bad.write_text(text)
        jobs.append((name, what, ["--only", group, "--def", str(bad)], expected, bad))
    timing = record["figures"].get("timing", {}).get("func", {})
    for name, edit, kind, expected in SDC_CASES:
        corner = "fast"
        if kind:
            met = [corner for corner, figures in sorted(timing.items())
                   if figures.get(f"{kind}_wns_ps") is not None and figures[f"{kind}_wns_ps"] >= 0]
            if not met:
                print(f"MISSED {name}: the real run fails func {kind} at every corner, so no corner can show it")
                missed.append(name)
                continue
            corner = met[0]
        try:
            text, what = edit(sdc)
        except ValueError as problem:
            print(f"MISSED {name}: the bad input could not be made ({problem})")
            missed.append(name)
            continue
        bad = work / f"{name}.sdc"
        bad.write_text(text)
        jobs.insert(0, (name, f"{what}, func at {corner}",
                        ["--only", "timing", "--modes", "func", "--corners", corner, "--sdc", f"func={bad}"],
                        [line.format(corner=corner) for line in expected], None))

    def check(job):
        name, what, options, expected, bad = job
        log = work / f"{name}.txt"
        code, output, _ = run(python + ["--results", str(results), "--reports", str(reports),
                                        "--pending", str(empty), "--out", str(work / name), *options], log)
        if bad is not None:
            bad.unlink()
        return name, what, code, output, expected, log

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, what, code, output, expected, log in pool.map(check, jobs):
            if judge(name, what, code, output, expected, log, real_failures):
                shown += 1
            else:
                missed.append(name)

    print(f"{shown} passed, {len(missed)} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
