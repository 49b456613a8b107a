#!/usr/bin/env python3
"""Shares of the static drop by grid level, over the macro array and the logic.

Runs the drop analysis once as drawn and once for each layer and cut level made
ideal (scripts/ir_level.tcl), with the instance power of a sign-off power run
and the bump sites of signoff/pfb.toml, and prints a reStructuredText table:
the worst drop as drawn, and by how much it falls when each level is ideal.
"""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
VOLTS = 0.7


def macro_box(def_path):
    """Bounding box of the buffer macros, in um."""
    units = 1000.0
    xs, ys = [], []
    pattern = re.compile(r"^\s*- \S+ (fakeram7_64x256) .*(?:PLACED|FIXED) \( (\d+) (\d+) \)")
    sizes = {"fakeram7_64x256": (33.25, 46.8), "fakeram_256x64": (16.72, 42.0)}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                width, height = sizes[match.group(1)]
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                xs += [x, x + width]
                ys += [y, y + height]
            if line.startswith("END COMPONENTS"):
                break
    if not xs:
        sys.exit("ir_levels: no macro in " + def_path)
    return min(xs), min(ys), max(xs), max(ys)


def worst_drops(voltage_file, box, ground):
    """Worst drop in mV over all terminals, inside the macro box and outside it."""
    worst = {"all": 0.0, "array": 0.0, "logic": 0.0}
    rows = 0
    with open(voltage_file) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = 1000 * (volts if ground else VOLTS - volts)
            x, y = float(row["X location"]), float(row["Y location"])
            region = "array" if box[0] <= x <= box[2] and box[1] <= y <= box[3] else "logic"
            worst["all"] = max(worst["all"], drop)
            worst[region] = max(worst[region], drop)
            rows += 1
    if rows == 0:
        raise RuntimeError(f"no voltage in {voltage_file}")
    return worst


def run(level, net, args, work):
    out = work / f"{net}_{level}.csv"
    log = work / f"{net}_{level}.log"
    env = dict(os.environ, IR_DEF=str(Path(args.def_path).resolve()), IR_POWER=str(Path(args.power).resolve()),
               IR_NET=net, IR_SOURCES=str(work / f"{net}.sites"), IR_IDEAL=level, IR_OUT=str(out))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    script = Path(__file__).with_name("ir_level.tcl").resolve()
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=env, stdout=handle,
                              stderr=subprocess.STDOUT, timeout=3600).returncode
    if code != 0 or not out.is_file():
        raise RuntimeError(f"analysis of {net} with {level} ideal failed, see {log}")
    return level, worst_drops(out, args.box, net == "VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--config", default="signoff/pfb.toml")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--work", default="build/ir_levels")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    args.box = macro_box(args.def_path)
    sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]

    print(f"Macro array {args.box[0]:.1f} to {args.box[2]:.1f} um by {args.box[1]:.1f} to {args.box[3]:.1f} um")
    for net in args.nets.split(","):
        (work / f"{net}.sites").write_text("".join(f"{x} {y}\n" for layer, x, y in sources[net]))
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            results = dict(pool.map(lambda level: run(level, net, args, work), ["none"] + LEVELS))
        base = results["none"]
        print(f"\n{net}: worst drop as drawn {base['all']:.2f} mV ({100 * base['all'] / 1000 / VOLTS:.2f}%), "
              f"array {base['array']:.2f} mV, logic {base['logic']:.2f} mV\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Level made ideal\n     - Worst (mV)\n     - Array (mV)\n     - Logic (mV)")
        for level in LEVELS:
            drops = results[level]
            print(f"   * - {level}\n" + "".join(
                f"     - {drops[key]:.2f} ({drops[key] - base[key]:+.2f})\n" for key in ("all", "array", "logic")), end="")


if __name__ == "__main__":
    main()
