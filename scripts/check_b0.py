#!/usr/bin/env python3
"""Instances that the B0 ECO touched in the A0 layout, and the B0 targets that sign-off does not measure."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_targets  # noqa: E402
import layout_db  # noqa: E402

TOUCH_SHARE = 0.03
TOUCH_AIM = 0.02
MODES = ("func", "shift")
# one line of the ECO's timing report for each mode and corner
SCENE_LINE = re.compile(r"^round \S+ +routed +(\w+)_(slow|fast) +hold +(\d+) endpoints \(worst +(\S+) ps\), "
                        r"slew +(\d+) pins, setup worst +(\S+) ps, (\d+) slew pins on clock nets$")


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


def setup(report, timing):
    path = Path(timing)
    if not path.is_file():
        report.check("b0_setup", False, f"no timing report at {timing}")
        return
    scenes = {}
    for line in path.read_text().splitlines():
        match = SCENE_LINE.match(line)
        if match:
            mode, corner, hold, hold_worst, slew, setup_worst, clock = match.groups()
            scenes[(mode, corner)] = (int(hold), float(hold_worst), int(slew), float(setup_worst), int(clock))
    slow = {mode: values for (mode, corner), values in scenes.items() if corner == "slow"}
    missing = [mode for mode in MODES if mode not in slow]
    if missing:
        report.check("b0_setup", False, f"{timing} has no slow-corner line for {', '.join(missing)}")
        return
    for (mode, corner), (hold, hold_worst, slew, setup_worst, clock) in sorted(scenes.items()):
        print(f"      {mode:<6} {corner:<5} setup worst {setup_worst:7.1f} ps, hold {hold} endpoints "
              f"(worst {hold_worst:.1f} ps), slew {slew} pins ({clock} on clock nets)")
    worst = min(values[3] for values in slow.values())
    report.check("b0_setup", worst >= 0,
                 f"worst setup slack at SS {worst:.1f} ps over {', '.join(sorted(slow))} ({timing})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", nargs="+", choices=["touch", "vt", "hold_buffers", "setup"])
    parser.add_argument("--start", required=True, help="the A0 DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the B0 DEF")
    parser.add_argument("--timing", help="the ECO's final timing report")
    parser.add_argument("--hold-prefix", action="append", default=None,
                        help="name prefix of hold repair cells (default hold)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    args = parser.parse_args()
    for path in (args.start, args.def_path):
        if not Path(path).is_file():
            sys.exit(f"FAIL  no DEF at {path}")

    report = check_targets.Report()
    masters, layout = check_targets.load(args)
    if "touch" in args.targets:
        touched(report, layout_db.Def(args.start), layout)
    if "vt" in args.targets:
        check_targets.vt_share(report, layout, masters)
    if "hold_buffers" in args.targets:
        check_targets.hold_buffers(report, layout, masters, args.hold_prefix or ["hold"])
    if "setup" in args.targets:
        setup(report, args.timing or "")
    sys.stdout.flush()
    if report.failures:
        sys.exit(f"check_b0: FAIL ({report.failures} checks)")
    print("check_b0: PASS")


if __name__ == "__main__":
    main()
