#!/usr/bin/env python3
"""Judges the flow's routed layout: constraints, macros, placement, supplies, routing, DRC and slack."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HELPER = Path(__file__).resolve().with_suffix(".tcl")
MODES = {"func": "constraints/pfb_func.sdc", "shift": "constraints/pfb_shift.sdc"}
CORNERS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
GROUPS = ["timing", "layout", "grid", "wiring", "drc"]
SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "SET_RC_TCL"]
CHECK_SETUP = {
    "unclocked": "unclocked register pins",
    "unconstrained": "unconstrained endpoints",
    "input-delay": "inputs without an input delay",
    "output-delay": "outputs without an output delay",
    "multiple-clocks": "register pins with more than one clock",
    "loops": "combinational loops",
    "generated-clocks": "generated clocks cut from their source",
}
OWN_PREFIX = "flow-"
SESSION_TIMEOUT = 3600


class Judgement:
    def __init__(self):
        self.items = []          # (key, failed, message)
        self.errors = []         # what could not run; never pending
        self.notes = []
        self.figures = {}

    def judge(self, key, failed, message=""):
        self.items.append((key, bool(failed), message))

    def error(self, message):
        self.errors.append(message)


# flow settings

def flow_settings(config, platform_dir):
    """The variables as the flow's make sees them: the design's config, then the platform's."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write("include $(DESIGN_CONFIG)\ninclude $(PLATFORM_DIR)/config.mk\n"
                     "$(foreach name,$(NAMES),$(info $(name)=$($(name))))\nall: ; @:\n")
        printer = handle.name
    try:
        result = subprocess.run(
            ["make", "-s", "-f", printer, f"DESIGN_CONFIG={Path(config).resolve()}",
             f"PLATFORM_DIR={platform_dir}", f"FLOW_HOME={Path(platform_dir).parents[1]}",
             f"NAMES={' '.join(SETTINGS)}"],
            capture_output=True, text=True, cwd=ROOT)
    finally:
        os.unlink(printer)
    if result.returncode != 0:
        raise RuntimeError(f"the flow settings in {config} do not evaluate: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.split()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise RuntimeError(f"the flow settings give no {', '.join(missing)}")
    return settings


# pending rows

def read_pending(path, design=None):
    """This check's rows of the pending list: {key: reason}. Rows of sign-off and of other scripts are left alone.

    A0's rows are keyed flow-ITEM and another design's DESIGN/flow-ITEM. The design takes no colon, because
    sign-off reads DESIGN:CHECK as a row of its own and stops on a check that it does not know.
    """
    rows = {}
    problems = []
    if not path.is_file():
        return rows, problems
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if ":" in key or design and not key.startswith(f"{design}/") \
                or not row_pattern(key, design).startswith(OWN_PREFIX):
            continue
        if not reason.strip():
            problems.append(f"{path}:{number}: pending row {key} gives no reason")
        rows[key] = reason.strip()
    return rows, problems


def row_pattern(key, design):
    """The item pattern of a pending row, without its design."""
    return key.removeprefix(f"{design}/") if design else key


# sessions

def ungated_copies(libraries, folder):
    """The libraries, with the condition taken off the clock gates' CLK to GCLK arcs.

    OpenSTA passes no edge through that arc while the gate's SE is held at 1, as
    it is in shift mode, so the gated flip-flops would go untimed there. The
    sign-off command times them through copies made the same way.
    """
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for library in libraries:
        path = Path(library)
        if path.suffix != ".lib" or "_SEQ_" not in path.name:
            copies.append(library)
            continue
        lines = path.read_text().splitlines(keepends=True)
        removed = 0
        for index in range(1, len(lines)):
            if "timing_type : combinational_" in lines[index - 1] and lines[index].strip().startswith("when :"):
                lines[index] = "\n"
                removed += 1
        if removed == 0:
            raise RuntimeError(f"no conditional clock gate arc in {path}")
        copy = folder / path.name
        copy.write_text("".join(lines))
        copies.append(str(copy))
    return copies


def session_environment(threads, **values):
    environment = dict(os.environ)
    # The flow reads the functional SDC with SCAN_EN_FREE set, to repair the shift paths too. The gate times
    # the mode as sign-off reads it, with scan_en held at 0, so the variable must not leak in from make.
    environment.pop("SCAN_EN_FREE", None)
    environment.update(OMP_NUM_THREADS=str(threads), CHECK_THREADS=str(threads), **values)
    return environment


def run_session(name, command, environment, work):
    log = work / f"{name}.log"
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                 stdin=subprocess.DEVNULL, cwd=ROOT, timeout=SESSION_TIMEOUT)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return name, code, time.monotonic() - started, log


def read_result(path):
    records = []
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            records.append((fields[0], fields[2:]))
    return records


def picoseconds(value):
    return None if value == "none" else float(value)


def judge_timing(judgement, mode, corner, sdc, records, listing):
    figures = judgement.figures.setdefault("timing", {}).setdefault(mode, {}).setdefault(corner, {})
    sdc_lines = [fields[0] for key, fields in records if key == "sdc"]
    judgement.figures.setdefault("sdc_warnings", {})[mode] = max(
        len(sdc_lines), judgement.figures.get("sdc_warnings", {}).get(mode, 0))
    judgement.judge(f"flow-sdc-{mode}", sdc_lines,
                    f"{mode}: reading {sdc} gave {len(sdc_lines)} warnings"
                    + (f", first: {sdc_lines[0]}" if sdc_lines else ""))
    for key, fields in records:
        if key == "parasitics":
            figures["parasitics"] = fields[0]
        elif key == "spef_warnings":
            judgement.figures.setdefault("spef_warnings", {})[f"{mode}_{corner}"] = int(fields[0])
        elif key == "check_setup":
            category, count = fields[0], int(fields[1])
            names = fields[2] if len(fields) > 2 else ""
            judgement.figures.setdefault("check_setup", {}).setdefault(mode, {})[category] = count
            judgement.judge(f"flow-{category}-{mode}", count,
                            f"{mode}: check_setup finds {count} {CHECK_SETUP.get(category, category)}"
                            + (f" ({names} ..., all in {listing})" if count and names else ""))
        elif key == "slack":
            kind, worst, total, endpoint = fields[0], picoseconds(fields[1]), picoseconds(fields[2]), fields[3]
            figures[f"{kind}_wns_ps"] = worst
            figures[f"{kind}_tns_ps"] = total
            figures[f"{kind}_endpoint"] = endpoint
            judgement.judge(f"flow-slack-{kind}-{mode}-{corner}", worst is not None and worst < 0,
                            f"{mode} {corner}: worst {kind} slack {worst} ps at {endpoint}, total {total} ps")


def judge_layout(judgement, records):
    problems = {"unplaced": [], "outside": [], "grid": [], "overlap": []}
    placement = []
    supply = []
    for key, fields in records:
        if key == "macros":
            judgement.figures["macros"] = int(fields[0])
        elif key == "macro":
            problems[fields[0]].append(fields[1])
        elif key == "placement":
            placement.append(fields[0])
        elif key == "supply_pin":
            supply.append(fields[0])
    wording = {"unplaced": "not placed", "outside": "outside the core", "grid": "off the manufacturing grid",
               "overlap": "overlapping"}
    for kind, names in problems.items():
        judgement.judge(f"flow-macro-{kind}", names,
                        f"{len(names)} macros {wording[kind]}" + (f": {', '.join(names[:3])}" if names else ""))
    judgement.figures["placement_messages"] = len(placement)
    judgement.judge("flow-placement", placement,
                    "check_placement: " + ("; ".join(placement[:3]) if placement else "clean"))
    judgement.figures["unconnected_supply_pins"] = len(supply)
    judgement.judge("flow-supply-pins", supply,
                    f"{len(supply)} supply pins on no net" + (f": {', '.join(supply[:3])}" if supply else ""))


def judge_grid(judgement, records):
    nets = {}
    messages = {}
    for key, fields in records:
        if key == "grid":
            nets[fields[0]] = (fields[1], int(fields[2]))
        elif key == "grid_message":
            messages.setdefault(fields[0], []).append(fields[1])
    if not nets:
        judgement.error("the power grid session found no supply net")
    for net, (state, count) in nets.items():
        judgement.figures.setdefault("power_grid", {})[net] = state
        judgement.judge(f"flow-power-grid-{net}", state != "whole",
                        f"check_power_grid -net {net}: {state}, {count} messages"
                        + (f", first: {messages[net][0]}" if messages.get(net) else ""))


def judge_wiring(judgement, records):
    found = {"unrouted": [], "open": []}
    for key, fields in records:
        if key == "routed_nets":
            judgement.figures["routed_nets"] = int(fields[0])
        elif key in found:
            found[key].append(fields[0])
    judgement.figures["unrouted_nets"] = len(found["unrouted"])
    judgement.figures["open_nets"] = len(found["open"])
    judgement.judge("flow-unrouted", found["unrouted"],
                    f"{len(found['unrouted'])} signal nets without wires"
                    + (f": {', '.join(found['unrouted'][:3])}" if found["unrouted"] else ""))
    judgement.judge("flow-open", found["open"],
                    f"{len(found['open'])} routed nets whose wires do not join all their pins"
                    + (f": {', '.join(found['open'][:3])}" if found["open"] else ""))


def judge_drc(judgement, report):
    text = report.read_text(errors="replace")
    kinds = {}
    for match in re.finditer(r"^\s*violation type:\s*(.*?)\s*$", text, re.MULTILINE):
        kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
    count = sum(kinds.values())
    judgement.figures["drc_violations"] = count
    judgement.judge("flow-drc", count,
                    f"{count} router DRC violations in {report.name}"
                    + (": " + ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items())) if count else ""))


# wiring session, run inside openroad -python

def strip_patches(source, target):
    """Copies a DEF without the router's RECT patches.

    odb's wire ordering takes each patch for a piece of its own and reports the net disconnected. A patch only
    widens metal at a point that the wire already reaches, so dropping it cannot join what is apart.
    """
    in_nets = False
    lead = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets:
                text = line.strip()
                if " RECT " in text and (text.startswith("NEW ") or text.startswith("+ ROUTED ")):
                    lead = lead or text.startswith("+ ROUTED ")
                    if text.endswith(";"):
                        writer.write("      ;\n")
                        lead = False
                    continue
                if lead and text.startswith("NEW "):
                    line = line.replace("NEW", "+ ROUTED", 1)
                    lead = False
            writer.write(line)


def wiring_session(def_path, result_path):
    import odb
    from openroad import Design, Tech

    with open(result_path, "w") as result:
        def record(key, *fields):
            result.write("\t".join([key, "0", *map(str, fields)]) + "\n")
            result.flush()

        stripped = Path(result_path).with_suffix(".def")
        strip_patches(def_path, stripped)
        tech = Tech()
        for lef in os.environ["CHECK_LEFS"].split():
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(str(stripped))
        stripped.unlink()
        block = design.getBlock()
        record("read")

        unrouted = set()
        routed = 0
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            if len(net.getITerms()) + len(net.getBTerms()) < 2:
                continue
            if net.getWire() is None:
                unrouted.add(net.getName())
                record("unrouted", net.getName())
            else:
                routed += 1
        record("routed_nets", routed)

        odb.orderWires(design.getLogger(), block)
        for net in block.getNets():
            if net.isDisconnected() and net.getName() not in unrouted:
                record("open", net.getName())
        record("done")


# the gate

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/pfb/results/asap7/pfb/base")
    parser.add_argument("--reports", default="build/pfb/reports/asap7/pfb/base")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default: RESULTS/6_final.def)")
    parser.add_argument("--spef", help="parasitics (default: RESULTS/6_final.spef); 'none' estimates them")
    parser.add_argument("--drc", help="the router's DRC report (default: REPORTS/5_route_drc.rpt)")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="another SDC for a mode")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; this check's rows are keyed flow-ITEM, or DESIGN/flow-ITEM with "
                             "--design, and ITEM may hold *")
    parser.add_argument("--design", help="another design than A0, whose pending rows apply")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    parser.add_argument("--out", default="build/pfb/ci", help="figures, session logs and results")
    parser.add_argument("--only", help="comma-separated groups: " + ",".join(GROUPS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--threads", type=int, default=4, help="threads of each openroad session")
    parser.add_argument("--jobs", type=int, default=0, help="openroad sessions at a time (default: all)")
    parser.add_argument("--rejudge", metavar="JSON", help="judge an earlier run's items against the pending list")
    parser.add_argument("--wiring-session", nargs=2, metavar=("DEF", "RESULT"), help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.wiring_session:
        wiring_session(*args.wiring_session)
        return

    started = time.monotonic()
    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    judgement = Judgement()
    pending, pending_problems = read_pending(Path(args.pending), args.design)
    for problem in pending_problems:
        judgement.error(problem)

    if args.rejudge:
        earlier = json.loads(Path(args.rejudge).read_text())
        judgement.items = [tuple(item) for item in earlier["items"]]
        judgement.errors += earlier["errors"]
        judgement.notes = earlier["notes"]
        judgement.figures = earlier["figures"]
        groups = earlier["groups"]
        inputs = earlier["inputs"]
        if inputs.get("design") != args.design:
            judgement.error(f"{args.rejudge} judged the design {inputs.get('design') or 'A0'}, not "
                            f"{args.design or 'A0'}")
    else:
        groups, inputs = measure(args, out, judgement)

    return verdict(args, out, judgement, pending, groups, inputs, started)


def measure(args, out, judgement):
    groups = args.only.split(",") if args.only else list(GROUPS)
    unknown = set(groups) - set(GROUPS)
    if unknown:
        sys.exit(f"unknown groups {', '.join(sorted(unknown))}; choose from {', '.join(GROUPS)}")
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    results = Path(args.results)
    reports = Path(args.reports)
    layout = Path(args.def_path or results / "6_final.def")
    route_db = results / "5_route.odb"
    sdcs = dict(MODES)
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        sdcs[mode] = path
    inputs = {"def": str(layout), "design": args.design, "modes": modes, "corners": corners}

    # inputs and their age
    usable = True
    if not layout.is_file():
        judgement.error(f"no routed DEF at {layout}: the flow's final stage writes it from the routed database")
        usable = False
    elif route_db.is_file() and layout.stat().st_mtime < route_db.stat().st_mtime:
        judgement.error(f"{layout} is older than {route_db}, so it is not the routed result")
        usable = False
    if not route_db.is_file() and not args.def_path:
        judgement.error(f"no routed database at {route_db}: the flow has not routed")

    spef = None
    if "timing" in groups:
        spef = Path(args.spef or results / "6_final.spef")
        if args.spef == "none":
            spef = None
            judgement.notes.append("parasitics estimated from placement, as asked (--spef none)")
        elif not spef.is_file():
            judgement.notes.append(f"no SPEF at {spef}: parasitics estimated from placement")
            spef = None
        elif layout.is_file() and spef.stat().st_mtime < layout.stat().st_mtime:
            judgement.notes.append(f"{spef} is older than the DEF: parasitics estimated from placement")
            spef = None
        for mode in modes:
            if mode not in sdcs or not Path(sdcs[mode]).is_file():
                judgement.error(f"no SDC for mode {mode} at {sdcs.get(mode)}")
                usable = False
        inputs["spef"] = str(spef) if spef else None
        inputs["sdc"] = {mode: sdcs[mode] for mode in modes}

    drc = Path(args.drc or reports / "5_route_drc.rpt")
    if "drc" in groups:
        global_route = results / "5_1_grt.odb"
        inputs["drc"] = str(drc)
        if not drc.is_file():
            judgement.error(f"no router DRC report at {drc}")
        elif not args.drc and global_route.is_file() and drc.stat().st_mtime < global_route.stat().st_mtime:
            judgement.error(f"{drc} is older than {global_route}, so it is not the last routing's")
        else:
            judge_drc(judgement, drc)

    try:
        settings = flow_settings(args.config, args.platform)
    except RuntimeError as problem:
        judgement.error(str(problem))
        usable = False
    if not usable:
        return groups, inputs

    # sessions
    lefs = " ".join(settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"])
    openroad = ["openroad", "-no_init", "-exit"]
    sessions = []
    if "timing" in groups:
        for mode in modes:
            for corner in corners:
                name = f"timing_{mode}_{corner}"
                libraries = settings[CORNERS[corner]]
                if mode == "shift":
                    try:
                        libraries = ungated_copies(libraries, out / "liberty")
                    except (OSError, RuntimeError) as problem:
                        judgement.error(str(problem))
                        return groups, inputs
                sessions.append((name, openroad + [str(HELPER)], session_environment(
                    args.threads, CHECK_TASK="timing", CHECK_LEFS=lefs, CHECK_DEF=str(layout.resolve()),
                    CHECK_LIBS=" ".join(libraries), CHECK_SDC=str(Path(sdcs[mode]).resolve()),
                    CHECK_SPEF=str(spef.resolve()) if spef else "", CHECK_SET_RC=settings["SET_RC_TCL"][0],
                    CHECK_RESULT=str((out / f"{name}.txt").resolve()))))
    for task in ("layout", "grid"):
        if task in groups:
            sessions.append((task, openroad + [str(HELPER)], session_environment(
                args.threads, CHECK_TASK=task, CHECK_LEFS=lefs, CHECK_DEF=str(layout.resolve()),
                CHECK_RESULT=str((out / f"{task}.txt").resolve()))))
    if "wiring" in groups:
        sessions.append(("wiring", ["openroad", "-python", "-exit", str(Path(__file__).resolve()),
                                    "--wiring-session", str(layout.resolve()), str((out / "wiring.txt").resolve())],
                         session_environment(args.threads, CHECK_LEFS=lefs)))

    for name, *_ in sessions:
        (out / f"{name}.txt").unlink(missing_ok=True)
    runs = []
    if sessions:
        jobs = args.jobs or len(sessions)
        print(f"check_flow: {len(sessions)} openroad sessions on {layout}, {jobs} at a time", flush=True)
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            runs = list(pool.map(lambda session: run_session(*session, out), sessions))

    seconds = {}
    for name, code, elapsed, log in runs:
        seconds[name] = round(elapsed)
        records = read_result(out / f"{name}.txt")
        if code != 0 or not records or records[-1][0] != "done":
            judgement.error(f"the {name} session did not finish (exit {code}), see {log}")
            continue
        if name.startswith("timing_"):
            _, mode, corner = name.split("_")
            judge_timing(judgement, mode, corner, sdcs[mode], records, out / f"{name}_check_setup.txt")
        elif name == "layout":
            judge_layout(judgement, records)
        elif name == "grid":
            judge_grid(judgement, records)
        elif name == "wiring":
            judge_wiring(judgement, records)
    judgement.figures["session_seconds"] = seconds
    warnings = set(judgement.figures.get("spef_warnings", {}).values()) - {0}
    if warnings:
        judgement.notes.append(f"reading the SPEF gave up to {max(warnings)} warnings, for coupling to nodes "
                               "that OpenSTA cannot find (see the timing sessions' logs)")
    return groups, inputs


def verdict(args, out, judgement, pending, groups, inputs, started):
    # Items judged in more than one session (the constraints, at each corner) fail once.
    merged = {}
    for key, failed, message in judgement.items:
        if key not in merged or failed and not merged[key][0]:
            merged[key] = (failed, message)

    print(f"check_flow: {inputs.get('def')}")
    if judgement.figures.get("timing"):
        print(f"  parasitics: {inputs.get('spef') or 'estimated from placement'}")
    for mode, corners in judgement.figures.get("timing", {}).items():
        for corner, figures in corners.items():
            print(f"  {mode:<5} {corner:<4} setup WNS {figures.get('setup_wns_ps')} ps TNS {figures.get('setup_tns_ps')} ps, "
                  f"hold WNS {figures.get('hold_wns_ps')} ps TNS {figures.get('hold_tns_ps')} ps")
    for name in ("macros", "unconnected_supply_pins", "power_grid", "routed_nets", "unrouted_nets", "open_nets",
                 "drc_violations"):
        if name in judgement.figures:
            print(f"  {name.replace('_', ' ')}: {judgement.figures[name]}")
    for note in judgement.notes:
        print(f"note: {note}")

    failures = []
    used = set()
    for key, (failed, message) in sorted(merged.items()):
        if not failed:
            continue
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row_pattern(row, args.design))]
        if rows:
            used.update(rows)
            print(f"pending {key}: {message} (listed as {rows[0]}: {pending[rows[0]]})")
        else:
            failures.append(f"FAIL {key}: {message}")
    partial = set(groups) != set(GROUPS) or inputs.get("modes", list(MODES)) != list(MODES) \
        or inputs.get("corners", list(CORNERS)) != list(CORNERS)
    for row in sorted(set(pending) - used):
        if any(fnmatch.fnmatchcase(key, row_pattern(row, args.design)) for key in merged):
            failures.append(f"FAIL stale pending row {row}: nothing under it fails ({args.pending})")
        elif partial or judgement.errors:
            print(f"not judged: pending row {row} (its check did not run)")
        else:
            failures.append(f"FAIL stale pending row {row}: it names no item of this check ({args.pending})")
    failures += [f"FAIL cannot run: {error}" for error in judgement.errors]
    for line in failures:
        print(line)

    passed = not failures
    figures = dict(judgement.figures, verdict="pass" if passed else "fail", partial=partial,
                   failures=failures, pending=sorted(used), seconds=round(time.monotonic() - started))
    record = {"figures": figures, "items": [list(item) for item in judgement.items], "errors": judgement.errors,
              "notes": judgement.notes, "groups": groups, "inputs": inputs}
    (out / "check_flow.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"check_flow: {'PASS' if passed else 'FAIL'}{' (partial: ' + ','.join(groups) + ')' if partial else ''}, "
          f"{len(failures)} failures, {len(used)} pending rows used, {figures['seconds']} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
