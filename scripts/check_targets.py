#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.66
UTILIZATION_TOLERANCE = 0.02
SLVT_SHARE = 0.28
HOLD_BUFFER_SHARE = 0.07
# Clock limits in ps. The macro tap is the plan's early clock for the macros'
# hold: 80 ps at SS, give or take 20, and at least 40 ps at FF.
CLOCK_MAX_SKEW = 60
CLOCK_MACRO_EARLY = {"slow": (60, 100), "fast": (40, 75)}
# Transition on clock nets in ps, in every revision and at every corner
CLOCK_SLEW_LIMIT = 90
CLOCK_SLEW_CORNERS = ("slow", "typical", "fast")
B0_SLEW_LIMIT = 90
B0_HOLD_MARGIN = 10
B0_TOUCH_SHARE = 0.03
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Report:
    """Results; a known miss is a target that the caller lists as missed, which must then fail."""

    def __init__(self, known_misses=()):
        self.failures = 0
        self.known_misses = set(known_misses)
        self.seen = set()

    def check(self, name, passed, detail):
        self.seen.add(name)
        if name in self.known_misses:
            if passed:
                print(f"FAIL  {name:<22} {detail} (listed as a known miss, but met)")
                self.failures += 1
            else:
                print(f"MISS  {name:<22} {detail} (a known miss, listed)")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failures += not passed


def load(args):
    platform = args.platform
    masters = layout_db.read_lef(layout_db.standard_lefs(platform))
    layout = layout_db.Def(args.def_path)
    missing = {component.master for component in layout.components.values() if component.master not in masters}
    if missing:
        sys.exit(f"FAIL  no LEF for {', '.join(sorted(missing))}")
    return masters, layout


def cells(layout, masters):
    """Standard cells that carry logic: no macros, taps, fill or decap."""
    for component in layout.components.values():
        master = masters[component.master]
        if master.cell_class.startswith("BLOCK") or PHYSICAL.match(component.master):
            continue
        yield component, master


def outline(report, layout, masters):
    core = layout.core()
    if core is None:
        report.check("outline", False, "the DEF has no rows")
        return
    x0, y0, x1, y1, _ = core
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    report.check("aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE and width > height,
                 f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {ASPECT}:1 within {ASPECT_TOLERANCE:.0%})")
    area = sum(masters[component.master].width * masters[component.master].height
               for component in layout.components.values()
               if not re.match(r"^(FILLER|DECAP)", component.master))
    utilization = area / (width * height)
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1%} (cells, taps and macros over the core; target {UTILIZATION:.0%} "
                 f"within {UTILIZATION_TOLERANCE * 100:.0f} points)")


def vt_share(report, layout, masters):
    counts = {"R": 0, "L": 0, "SL": 0}
    for component, _ in cells(layout, masters):
        flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", component.master)
        if flavor:
            counts[flavor.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        report.check("slvt_share", False, "no standard cells found")
        return
    share = counts["SL"] / total
    report.check("slvt_share", share <= SLVT_SHARE,
                 f"{counts['SL']} of {total} cells SLVT, {share:.1%} (limit {SLVT_SHARE:.0%}); "
                 f"LVT {counts['L']}, RVT {counts['R']}")


def hold_buffers(report, layout, masters, prefixes):
    total = 0.0
    hold = 0.0
    count = 0
    for component, master in cells(layout, masters):
        area = master.width * master.height
        total += area
        if any(component.name.startswith(prefix) for prefix in prefixes):
            hold += area
            count += 1
    if total == 0:
        report.check("hold_buffers", False, "no standard cells found")
        return
    share = hold / total
    report.check("hold_buffers", share < HOLD_BUFFER_SHARE,
                 f"{count} cells named {'/'.join(prefixes)}*, {hold:.1f} of {total:.1f} um2, "
                 f"{share:.2%} of the cell area (limit {HOLD_BUFFER_SHARE:.0%})")


def openroad(script, environment, log):
    env = dict(os.environ, LAYOUT_WORK=str(Path(log).resolve().parent), **environment)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / script)],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text(errors="replace")


def clock(report, args):
    for corner, spef in (("slow", args.spef or ""), ("fast", "")):
        log_path = Path(args.work) / f"clock_targets_{corner}.log"
        code, log = openroad("clock_targets.tcl", {
            "LAYOUT_DEF": str(Path(args.def_path).resolve()), "LAYOUT_SDC": str(Path(args.sdc).resolve()),
            "LAYOUT_CORNER": corner, "LAYOUT_SPEF": spef, "PLATFORM_DIR": args.platform,
            "CLOCK_MAX_SKEW": str(CLOCK_MAX_SKEW),
            "CLOCK_MACRO_EARLY": " ".join(map(str, CLOCK_MACRO_EARLY[corner]))}, log_path)
        lines = [line for line in log.splitlines() if re.match(r"^(PASS|FAIL|NOTE)  ", line)]
        failed = 0
        for line in lines:
            if line.startswith("NOTE"):
                print(f"{line[:6]}{corner:<5} {line[6:]}")
                continue
            words = line[6:].split(None, 1)
            failed += line.startswith("FAIL")
            report.check(f"{corner}_{words[0]}", line.startswith("PASS"), words[1] if len(words) > 1 else "")
        # The session itself: it must end with its summary, and exit 1 exactly when an item failed.
        summary = re.search(r"^clock targets at \w+: (PASS|FAIL)", log, re.MULTILINE)
        complete = bool(lines) and summary is not None and code == (1 if failed else 0)
        report.check(f"clock_targets_{corner}", complete, f"openroad exit {code}, {failed} items failed, log {log_path}")


def clock_slew(report, args):
    """Transitions on the clock nets at every corner, in both modes, on parasitics extracted as sign-off does."""
    work = Path(args.work)
    spef = work / "clock_slew.spef"
    if spef.exists():
        spef.unlink()
    code, _ = openroad("../eco/extract.tcl", {
        "ECO_DEF": str(Path(args.def_path).resolve()), "ECO_SPEF": str(spef.resolve()),
        "PLATFORM_DIR": args.platform}, work / "clock_slew_extract.log")
    if code != 0 or not spef.is_file():
        report.check("clock_slew_extract", False, f"openroad exit {code}, log {work / 'clock_slew_extract.log'}")
        return
    # The six timer runs read the same files and go three at a time.
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for corner in CLOCK_SLEW_CORNERS:
            for sdc in (args.sdc, args.shift_sdc):
                mode = Path(sdc).stem.rsplit("_", 1)[-1]
                log_path = work / f"clock_slew_{corner}_{mode}.log"
                jobs[(corner, mode, log_path)] = pool.submit(openroad, "clock_slew.tcl", {
                    "LAYOUT_DEF": str(Path(args.def_path).resolve()), "LAYOUT_SDC": str(Path(sdc).resolve()),
                    "LAYOUT_CORNER": corner, "LAYOUT_SPEF": str(spef.resolve()), "LAYOUT_MODE": mode,
                    "PLATFORM_DIR": args.platform, "CLOCK_SLEW_LIMIT": str(CLOCK_SLEW_LIMIT)}, log_path)
    for (corner, mode, log_path), job in jobs.items():
        code, log = job.result()
        for line in log.splitlines():
            if line.startswith("OVER  "):
                print(f"      {line[6:]}")
        lines = [line for line in log.splitlines() if re.match(r"^(PASS|FAIL)  clock_slew_", line)]
        summary = re.search(r"^clock slew at \w+ \w+: (PASS|FAIL)$", log, re.MULTILINE)
        if len(lines) != 1 or summary is None or code != (0 if lines[0].startswith("PASS") else 1):
            report.check(f"clock_slew_{corner}_{mode}", False,
                         f"incomplete: openroad exit {code}, {len(lines)} result lines, log {log_path}")
            continue
        words = lines[0][6:].split(None, 1)
        report.check(words[0], lines[0].startswith("PASS"), words[1])


def b0(report, args, layout, masters):
    runs = [("slew", "slow", args.sdc), ("hold", "fast", args.sdc), ("hold", "fast", args.shift_sdc)]
    findings = {"slew": set(), "hold": set()}
    for measure, corner, sdc in runs:
        mode = Path(sdc).stem
        out = Path(args.work) / f"b0_{measure}_{mode}.txt"
        code, log = openroad("b0_measure.tcl", {
            "LAYOUT_DEF": str(Path(args.def_path).resolve()), "LAYOUT_SDC": str(Path(sdc).resolve()),
            "LAYOUT_CORNER": corner, "LAYOUT_SPEF": "", "PLATFORM_DIR": args.platform,
            "B0_MEASURE": measure, "B0_OUT": str(out), "B0_SLEW_LIMIT": str(B0_SLEW_LIMIT),
            "B0_HOLD_MARGIN": str(B0_HOLD_MARGIN)}, Path(args.work) / f"b0_{measure}_{mode}.log")
        if code != 0 or not out.is_file():
            report.check(f"b0_{measure}_{mode}", False, f"openroad exit {code}, log {Path(args.work)}")
            return
        found = [line.split() for line in out.read_text().splitlines() if line.startswith(measure)]
        over = sum(1 for line in found if measure == "slew" and float(line[2]) > 120)
        print(f"      b0_{measure}_{mode:<14} {len(found)} found" + (f", {over} above 120 ps already" if over else ""))
        findings[measure].update(line[1] for line in found)

    instances = sum(1 for component in layout.components.values() if not PHYSICAL.match(component.master))
    touched = len(findings["slew"]) + len(findings["hold"])
    limit = int(B0_TOUCH_SHARE * instances)
    report.check("b0_touch", touched <= limit,
                 f"{len(findings['slew'])} nets above {B0_SLEW_LIMIT} ps at SS and {len(findings['hold'])} endpoints "
                 f"under {B0_HOLD_MARGIN} ps of hold slack at FF (func and shift): at least {touched} instances "
                 f"against {limit}, {B0_TOUCH_SHARE:.0%} of {instances}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", nargs="+", choices=["outline", "vt", "hold_buffers", "clock", "clock_slew", "b0"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", default="constraints/pfb_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/pfb_shift.sdc")
    parser.add_argument("--spef", help="parasitics at the slow corner, for the clock targets")
    parser.add_argument("--hold-prefix", action="append", default=None,
                        help="name prefix of hold repair cells (default hold)")
    parser.add_argument("--work", default="build/pfb/targets")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    parser.add_argument("--known-miss", action="append", default=[],
                        help="a target that is listed as missed: it is shown as MISS, and fails the run if met")
    args = parser.parse_args()
    if not Path(args.def_path).is_file():
        sys.exit(f"FAIL  no DEF at {args.def_path}")
    Path(args.work).mkdir(parents=True, exist_ok=True)

    report = Report(args.known_miss)
    masters, layout = load(args)
    if "outline" in args.targets:
        outline(report, layout, masters)
    if "vt" in args.targets:
        vt_share(report, layout, masters)
    if "hold_buffers" in args.targets:
        hold_buffers(report, layout, masters, args.hold_prefix or ["hold"])
    if "clock" in args.targets:
        clock(report, args)
    if "clock_slew" in args.targets:
        clock_slew(report, args)
    if "b0" in args.targets:
        b0(report, args, layout, masters)
    unknown = sorted(report.known_misses - report.seen)
    if unknown:
        sys.exit(f"check_targets: FAIL, no such target among those run: {', '.join(unknown)}")
    if report.failures:
        sys.exit(f"check_targets: FAIL ({report.failures} checks)")
    print("check_targets: PASS")


if __name__ == "__main__":
    main()
