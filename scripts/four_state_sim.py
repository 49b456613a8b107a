#!/usr/bin/env python3
"""Four-state traffic check of pfb on the RTL or a gate-level netlist: no control output is ever unknown."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))
import gate_netlist  # noqa: E402
import netlist_sim  # noqa: E402
from netlist_sim import fail  # noqa: E402

TESTBENCH_TOP = "pfb_four_state_tb"
CONTROLS = [f"mem{channel}_valid" for channel in range(4)] + \
           [f"mem{channel}_refresh" for channel in range(4)] + ["cell_valid", "cell_error", "reg_ack", "reg_rdata"]
KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")

LINE_FORMS = {
    "traffic": re.compile(r"FOUR STATE TRAFFIC epoch (\d+): (.+)"),
    "unknown": re.compile(r"FOUR STATE UNKNOWN( IN RESET)? (\w+) first at ([\d.]+) ns, edge (\d+) "
                          r"\(epoch (\d+), t0 \+ (-?\d+)\), (.+); (\d+) unknown samples"),
    "short": re.compile(r"FOUR STATE SHORT (.+)"),
    "samples": re.compile(r"FOUR STATE SAMPLES (\d+) core, (\d+) register, (\d+) resets, (\d+) unknown, (\d+) edges"),
    "timeout": re.compile(r"FOUR STATE TIME-OUT (.+)"),
    "end": re.compile(r"FOUR STATE END"),
}
EXPECTED_FORM = re.compile(r"(\w+)@(?:(\d+):)?(-?\d+)")


def rtl_sources(args, work):
    """RTL files, macro models and the kit's models of the cells that the RTL instantiates."""
    rtl = [Path(path) for path in args.rtl]
    missing = [str(path) for path in rtl if not path.is_file()]
    if missing or not rtl:
        fail(f"RTL files missing: {', '.join(missing) or 'none given'}")
    text = "\n".join(path.read_text(errors="replace") for path in rtl)
    if not re.search(rf"^\s*module\s+{re.escape(args.top)}\b", text, re.MULTILINE):
        fail(f"no module {args.top} in the RTL")
    kit_cells = set(KIT_CELL.findall(text))
    flavors = sorted({name.rsplit("_", 1)[1] for name in kit_cells} - {"R"})
    cells, macros = netlist_sim.model_files(args.cells, args.macros or [], work, flavors=flavors)
    if not kit_cells:
        cells = []
    defined = gate_netlist.cell_outputs(cells + macros) if cells else {}
    undefined = sorted(name for name in kit_cells if name not in defined)
    if undefined:
        fail(f"no model for the kit cells {', '.join(undefined)}")
    return [str(path.resolve()) for path in cells + macros + rtl]


def netlist_sources(args):
    if not Path(args.netlist).is_file():
        fail(f"no netlist at {args.netlist}")
    netlist, cells, macros, _, stub_text = netlist_sim.load(args)
    ports = netlist.top.directions
    missing = [name for name in CONTROLS + ["rst_n", "reg_rst_n", "scan_en"] if name not in ports]
    if missing:
        fail(f"the netlist lacks {', '.join(missing)}")
    files = [str(Path(path).resolve()) for path in cells + macros]
    if stub_text:
        files.append(str((Path(args.work) / "macro_stubs.v").resolve()))
    return files + [str(Path(args.netlist).resolve())]


def simulate(args, files, work):
    listing = work / "files.f"
    listing.write_text("\n".join(files) + "\n")
    command = [part.format(files=listing.resolve(), top=args.testbench_top, work=work.resolve())
               for part in shlex.split(args.simulator)]
    print("running " + " ".join(shlex.quote(part) for part in command))
    log_path = work / "four_state.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.time_limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    return code, log_path.read_text(errors="replace"), log_path


def read_report(log):
    report = {"traffic": [], "unknown": [], "short": [], "timeout": [], "samples": None, "end": False,
              "unparsed": []}
    for line in log.splitlines():
        if "FOUR STATE" not in line:
            continue
        text = line[line.index("FOUR STATE"):].strip()
        if text == "FOUR STATE FAIL":
            continue
        for kind, form in LINE_FORMS.items():
            match = form.fullmatch(text)
            if match:
                break
        else:
            report["unparsed"].append(line)
            continue
        if kind == "samples":
            report["samples"] = [int(value) for value in match.groups()]
        elif kind == "end":
            report["end"] = True
        else:
            report[kind].append(match)
    return report


def expected_unknowns(specs):
    """{(output, epoch, edge after t0)} from OUTPUT@EDGE (first epoch) or OUTPUT@EPOCH:EDGE."""
    expected = set()
    for spec in specs:
        match = EXPECTED_FORM.fullmatch(spec)
        if not match:
            fail(f"--expect-unknown {spec}: write OUTPUT@EDGE or OUTPUT@EPOCH:EDGE")
        key = (match.group(1), int(match.group(2) or 1), int(match.group(3)))
        if key in expected:
            fail(f"--expect-unknown {spec} is listed twice")
        expected.add(key)
    return expected


def spec(key):
    output, epoch, edge = key
    return f"{output}@{edge}" if epoch == 1 else f"{output}@{epoch}:{edge}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="gate-level netlist")
    design.add_argument("--rtl", nargs="+", help="RTL files")
    parser.add_argument("--top", default="pfb")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", help="macro models, files or folders")
    parser.add_argument("--macro-lef", nargs="*", help="LEF for stubs of macros that have no model")
    parser.add_argument("--testbench", default=str(ROOT / "tb/pfb_four_state_tb.sv"))
    parser.add_argument("--testbench-top", default=TESTBENCH_TOP, help="top module of the testbench")
    parser.add_argument("--work", required=True, help="scratch folder for the file list and log")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {work} to fill in")
    parser.add_argument("--time-limit", type=float, default=900, help="seconds before the run counts as hung")
    parser.add_argument("--expect-unknown", nargs="+", metavar="OUTPUT@EDGE",
                        help="succeed only when the check fails on exactly these unknown control outputs, each "
                             "given by its first unknown sample, at t0 + EDGE of the first epoch or of the epoch "
                             "in OUTPUT@EPOCH:EDGE (an edge in the core reset lists an unknown there)")
    args = parser.parse_args()
    expected = expected_unknowns(args.expect_unknown or [])

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    testbench = Path(args.testbench)
    if not testbench.is_file():
        fail(f"no testbench at {testbench}")
    if not re.search(rf"^\s*module\s+{re.escape(args.testbench_top)}\b", testbench.read_text(errors="replace"),
                     re.MULTILINE):
        fail(f"no module {args.testbench_top} in {testbench}")
    if not Path(args.cells).is_dir():
        fail(f"no cell models at {args.cells}")
    for path in args.macros or []:
        if not Path(path).exists():
            fail(f"no macro models at {path}")

    if args.rtl:
        design_files = rtl_sources(args, work)
        label = f"RTL, {len(args.rtl)} files"
    else:
        design_files = netlist_sources(args)
        label = f"netlist {args.netlist}"
    code, log, log_path = simulate(args, design_files + [str(testbench.resolve())], work)
    report = read_report(log)

    # what went wrong apart from unknown samples
    broken = []
    if code is None:
        broken.append(f"the simulation was stopped after {args.time_limit:g} s")
    for match in report["timeout"]:
        broken.append(f"the testbench timed out {match.group(1)}")
    if report["unparsed"]:
        broken.append("unparsed report lines: " + " | ".join(report["unparsed"][:3]))
    if not report["end"] or report["samples"] is None:
        broken.append("the testbench did not reach its report")
    core, register, resets, unknown, edges = report["samples"] or (0, 0, 0, 0, 0)
    if report["samples"] is not None and (core == 0 or register == 0):
        broken.append("nothing was sampled")
    counted = sum(int(match.group(8)) for match in report["unknown"])
    if counted != unknown:
        broken.append(f"the report lists {counted} unknown samples and counts {unknown}")
    shortfalls = [match.group(1) for match in report["short"]]
    failing = bool(report["unknown"] or shortfalls) or core == 0 or register == 0
    if code is not None and code != 0 and report["end"] and not failing:
        broken.append(f"the simulator exited with {code} on a clean report")
    if code == 0 and failing:
        broken.append("the simulator exited with 0 on a failing report")
    if code is not None and code != 0 and not report["end"]:
        broken.append(f"the simulator exited with {code}")

    for match in report["traffic"]:
        print(f"epoch {match.group(1)}: {match.group(2)}")
    for match in report["unknown"]:
        where = "in the core reset, " if match.group(1) else ""
        print(f"UNKNOWN {match.group(2)}: {where}first at {match.group(3)} ns, edge {match.group(4)} "
              f"(epoch {match.group(5)}, t0 + {match.group(6)}), {match.group(7)}; {match.group(8)} unknown samples")
    for problem in shortfalls:
        print(f"SHORT {problem}")
    for problem in broken:
        print(f"PROBLEM {problem}")
    if broken and not report["end"]:
        print("\n".join(log.splitlines()[-10:]))

    if not broken and not shortfalls and not report["unknown"]:
        if expected:
            fail(f"four-state check passed where {' '.join(spec(key) for key in sorted(expected))} "
                 f"were expected unknown ({label})")
        print(f"FOUR STATE PASS: {core} core samples, {register} register samples, {resets} resets "
              f"({label}, {edges} edges)")
        return

    outputs = sorted({match.group(2) for match in report["unknown"]})
    in_reset = sum(int(match.group(8)) for match in report["unknown"] if match.group(1))
    summary = (f"{unknown} unknown samples on {len(outputs)} outputs ({in_reset} of them in the core reset), "
               f"{len(shortfalls)} traffic shortfalls, {len(broken)} other problems, "
               f"in {core} core and {register} register samples ({label}, log {log_path})")
    # Shortfalls of the traffic may follow from the unknown values themselves.
    if expected and report["unknown"] and not broken:
        seen = {(match.group(2), int(match.group(5)), int(match.group(6))) for match in report["unknown"]}
        for key in sorted(seen - expected):
            print(f"UNEXPECTED {spec(key)}: not listed as expected")
        for key in sorted(expected - seen):
            print(f"MISSING {spec(key)}: listed as expected, not seen")
        if seen == expected:
            print(f"FOUR STATE FAIL, as expected on this design: {summary}")
            return
        print(f"FOUR STATE FAIL, not as listed: the run shows {' '.join(spec(key) for key in sorted(seen))}, "
              f"the list has {' '.join(spec(key) for key in sorted(expected))}")
    print(f"FOUR STATE FAIL: {summary}")
    sys.exit(1)


if __name__ == "__main__":
    main()
