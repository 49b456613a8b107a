#!/usr/bin/env python3
"""Instances that the B0 ECO touched in the A0 layout, and the B0 targets that sign-off does not measure."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_targets  # noqa: E402
import layout_db  # noqa: E402

TOUCH_SHARE = 0.03
TOUCH_AIM = 0.02
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
# one line of the ECO's timing report for each mode and corner
SCENE_LINE = re.compile(r"^round \S+ +routed +(\w+)_(slow|fast) +hold +(\d+) endpoints \(worst +(-?\d+\.\d+) ps\), "
                        r"slew +(\d+) pins, setup worst +(-?\d+\.\d+) ps, (\d+) slew pins on clock nets$")
SDC_HOLD = re.compile(r"^\s*set_clock_uncertainty\s+-hold\s+(\S+)\s+\[all_clocks\]\s*$", re.MULTILINE)
SDC_SLEW = re.compile(r"^\s*set_max_transition\s+(\S+)\s+\[current_design\]\s*$", re.MULTILINE)


def logic(layout):
    """Instances of the netlist: standard cells and macros, without taps, fill and decap."""
    return {name: component for name, component in layout.components.items()
            if not check_targets.PHYSICAL.match(component.master)}


def touched(report, start, layout):
    before = logic(start)
    after = logic(layout)
    kinds = {"added": [], "resized": [], "moved": [], "removed": []}
    for name, component in after.items():
        old = before.get(name)
        if old is None:
            kinds["added"].append(name)
        elif component.master != old.master:
            kinds["resized"].append(name)
        elif (component.x, component.y, component.orient) != (old.x, old.y, old.orient):
            kinds["moved"].append(name)
    kinds["removed"] = [name for name in before if name not in after]

    for kind, names in kinds.items():
        example = f" (first {names[0]})" if names else ""
        print(f"      {kind:<8} {len(names):6d}{example}")
    count = sum(len(names) for names in kinds.values())
    if not before:
        report.check("b0_touched", False, "the A0 layout has no instances")
        return
    share = count / len(before)
    report.check("b0_touched", share <= TOUCH_SHARE,
                 f"{count} of {len(before)} A0 instances added, resized, moved or removed, {share:.2%} "
                 f"(limit {TOUCH_SHARE:.0%}, aim {TOUCH_AIM:.0%})")


def read_timing(timing):
    """{(mode, corner): (hold endpoints, worst hold, slew pins, worst setup, slew pins on clock nets)}, or a problem."""
    path = Path(timing)
    if not path.is_file():
        return None, f"no timing report at {timing}"
    scenes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = SCENE_LINE.match(line)
        if not match:
            return None, f"{timing}:{number} does not parse: {line.strip()}"
        mode, corner, hold, hold_worst, slew, setup_worst, clock = match.groups()
        if (mode, corner) in scenes:
            return None, f"{timing} has two lines for {mode}_{corner}"
        scenes[(mode, corner)] = (int(hold), float(hold_worst), int(slew), float(setup_worst), int(clock))
    missing = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in scenes]
    if missing:
        return None, f"{timing} has no line for {', '.join(missing)}"
    for (mode, corner), (hold, hold_worst, slew, setup_worst, clock) in sorted(scenes.items()):
        print(f"      {mode:<6} {corner:<5} setup worst {setup_worst:7.1f} ps, hold {hold} endpoints "
              f"(worst {hold_worst:.1f} ps), slew {slew} pins ({clock} on clock nets)")
    return scenes, None


def setup(report, timing, scenes, problem):
    if problem:
        report.check("b0_setup", False, problem)
        return
    slow = {mode: values for (mode, corner), values in scenes.items() if corner == "slow"}
    worst = min(values[3] for values in slow.values())
    report.check("b0_setup", worst >= 0,
                 f"worst setup slack at SS {worst:.1f} ps over {', '.join(sorted(slow))} ({timing})")


def limits(path):
    """B0's hold uncertainty and transition limit in ps."""
    timing = tomllib.loads(Path(path).read_text()).get("timing", {})
    holds = {clock["uncertainty_ns"][0] for clock in timing.get("clock", []) if "uncertainty_ns" in clock}
    if len(holds) != 1 or "max_slew_ns" not in timing:
        raise ValueError(f"{path} gives no single hold uncertainty and transition limit")
    return round(holds.pop() * 1000, 3), round(timing["max_slew_ns"] * 1000, 3)


def misses(report, timing, scenes, problem, limits_path, sdcs):
    """Hold endpoints and transition pins that the ECO's last round leaves outside B0's limits.

    The ECO counts them against its SDCs, so each SDC must set B0's figures.
    """
    try:
        hold_limit, slew_limit = limits(limits_path)
    except (OSError, ValueError, KeyError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        report.check("b0_hold", False, f"cannot read the limits: {error}")
        report.check("b0_slew", False, f"cannot read the limits: {error}")
        return
    problems = []
    for sdc in sdcs:
        text = Path(sdc).read_text() if Path(sdc).is_file() else ""
        for name, form, limit in (("hold uncertainty", SDC_HOLD, hold_limit),
                                  ("transition limit", SDC_SLEW, slew_limit)):
            found = form.findall(text)
            if not found or not re.fullmatch(r"\d+(\.\d*)?", found[-1]):
                problems.append(f"{sdc} sets no {name} in ps")
            elif abs(float(found[-1]) - limit) > 1e-6:
                problems.append(f"{sdc} sets a {name} of {found[-1]} ps, B0's is {limit:g} ps ({limits_path})")
    if problem or problems:
        for name in ("b0_hold", "b0_slew"):
            report.check(name, False, "; ".join(problems + [problem] if problem else problems))
        return
    # The worst slack decides, since the ECO's count of hold endpoints can miss them.
    held = {scene: values for scene, values in scenes.items() if values[0] or values[1] < 0}
    worst = min(values[1] for values in scenes.values()) + hold_limit
    if held:
        detail = f"hold under {hold_limit:g} ps in " + ", ".join(
            f"{mode}_{corner} (worst {values[1] + hold_limit:.1f} ps, {values[0]} endpoints counted)"
            for (mode, corner), values in sorted(held.items()))
    else:
        detail = f"no hold endpoint under {hold_limit:g} ps, worst {worst:.1f} ps"
    report.check("b0_hold", not held, f"{detail} after the last round ({timing})")
    slewed = {scene: values for scene, values in scenes.items() if values[2]}
    if slewed:
        detail = f"pins above {slew_limit:g} ps in " + ", ".join(
            f"{mode}_{corner} ({values[2]}, {values[4]} on clock nets)"
            for (mode, corner), values in sorted(slewed.items()))
    else:
        detail = f"no pin above {slew_limit:g} ps"
    report.check("b0_slew", not slewed, f"{detail} after the last round ({timing})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", nargs="+", choices=["touch", "vt", "hold_buffers", "setup", "misses"])
    parser.add_argument("--start", help="the A0 DEF")
    parser.add_argument("--def", dest="def_path", help="the B0 DEF")
    parser.add_argument("--timing", help="the ECO's final timing report")
    parser.add_argument("--limits", default="signoff/pfb_b0.limits.toml", help="B0's sign-off limits")
    parser.add_argument("--sdc", nargs="+", default=[], help="the SDCs that the ECO timed")
    parser.add_argument("--hold-prefix", action="append", default=None,
                        help="name prefix of hold repair cells (default hold)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    args = parser.parse_args()
    if "misses" in args.targets and not args.sdc:
        sys.exit("FAIL  misses needs the SDCs that the ECO timed (--sdc)")
    report = check_targets.Report()
    if {"touch", "vt", "hold_buffers"} & set(args.targets):
        for path in (args.start, args.def_path):
            if not path or not Path(path).is_file():
                sys.exit(f"FAIL  no DEF at {path}")
        masters, layout = check_targets.load(args)
    if "touch" in args.targets:
        touched(report, layout_db.Def(args.start), layout)
    if "vt" in args.targets:
        check_targets.vt_share(report, layout, masters)
    if "hold_buffers" in args.targets:
        check_targets.hold_buffers(report, layout, masters, args.hold_prefix or ["hold"])
    if {"setup", "misses"} & set(args.targets):
        timing = args.timing or ""
        scenes, problem = read_timing(timing)
        if "setup" in args.targets:
            setup(report, timing, scenes, problem)
        if "misses" in args.targets:
            misses(report, timing, scenes, problem, args.limits, args.sdc)
    sys.stdout.flush()
    if report.failures:
        sys.exit(f"check_b0: FAIL ({report.failures} checks)")
    print("check_b0: PASS")


if __name__ == "__main__":
    main()
