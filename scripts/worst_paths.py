#!/usr/bin/env python3
"""The worst setup and hold paths of a sign-off run, per mode and corner, as a reStructuredText table.

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder.
"""
import argparse
import re
import sys
from pathlib import Path


def paths(report):
    """(slack in ps, startpoint, endpoint) of every path in a timing report."""
    found = []
    start = end = None
    for line in report.read_text(errors="replace").splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        else:
            match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    raise ValueError(f"{report}: a slack line without its start or end point")
                found.append((1000 * float(match.group(1)), start, end))
                start = end = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder, such as build/signoff/pfb")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Mode, corner, check\n     - Slack (ps)\n     - Startpoint\n     - Endpoint")
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            for check in ("setup", "hold"):
                report = Path(args.run) / "timing" / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: no report {report}")
                found = sorted(paths(report))
                if not found:
                    sys.exit(f"worst_paths: no path in {report}")
                for slack, start, end in found[:args.count]:
                    print(f"   * - {mode}, {corner}, {check}\n     - {slack:.1f}\n     - ``{start}``\n     - ``{end}``")


if __name__ == "__main__":
    main()
