#!/usr/bin/env python3
"""Runs one of the project's extra testbenches on pfb's RTL, once for each set of plusargs."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import four_state_sim  # noqa: E402
from netlist_sim import fail  # noqa: E402


def run(args, listing, plusargs, work):
    name = plusargs.replace("+", "").replace(" ", ",")
    command = [part.format(files=listing.resolve(), top=args.testbench_top, work=work.resolve())
               for part in shlex.split(args.simulator)] + shlex.split(plusargs)
    log_path = work / f"{name}.log"
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.time_limit).returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    lines = [line.strip() for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]

    # A run passes only when the simulator ends well and the bench's last word is its pass line.
    if code is None:
        verdict = f"time-out after {args.time_limit} s"
    elif code != 0:
        verdict = f"the simulator exited with {code}"
    elif errors:
        verdict = errors[0]
    elif not lines or lines[-1] != "BENCH PASS":
        verdict = "no BENCH PASS at the end of the log"
    else:
        verdict = None
    print(f"{'FAIL' if verdict else 'PASS'}  {name}" + (f": {verdict}" if verdict else "") + f" ({log_path})")
    return verdict is None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", default="pfb")
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="folders or files of macro models")
    parser.add_argument("--testbench", nargs="+", required=True)
    parser.add_argument("--testbench-top", required=True)
    parser.add_argument("--plusargs", action="append", required=True, help="one run's plusargs, quoted")
    parser.add_argument("--simulator", required=True, help="simulator command with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--time-limit", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in args.testbench if not Path(path).is_file()]
    if missing:
        fail(f"testbench files missing: {', '.join(missing)}")
    files = four_state_sim.rtl_sources(args, work) + [str(Path(path).resolve()) for path in args.testbench]
    listing = work / "files.f"
    listing.write_text("\n".join(files) + "\n")

    passed = [run(args, listing, plusargs, work) for plusargs in args.plusargs]
    print(f"{args.testbench_top}: {sum(passed)} of {len(passed)} runs passed")
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
