"""Shared parts of the gate-level simulations: models, stubs, port lists and the run."""

import re
import shlex
import subprocess
import sys
from pathlib import Path

import gate_netlist


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def model_files(cells_dir, macro_paths, work, flavors=("L", "SL")):
    """The kit's cell models, with copies renamed for the Vt flavors that it ships no model for."""
    cells = sorted(Path(cells_dir).glob("asap7sc7p5t_*.v")) + [Path(cells_dir) / "empty.v"]
    if not all(path.is_file() for path in cells) or len(cells) < 2:
        fail(f"no cell models in {cells_dir}")
    for flavor in flavors:
        copy = Path(work) / f"cells_{flavor}.v"
        with open(copy, "w") as handle:
            for path in cells:
                text = path.read_text(errors="replace")
                text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        cells.append(copy)
    macros = []
    for path in macro_paths:
        path = Path(path)
        macros.extend(sorted(path.glob("*.sv")) + sorted(path.glob("*.v")) if path.is_dir() else [path])
    return cells, macros


def lef_stubs(lef_paths, names):
    """Verilog stubs with undriven outputs for macros that have no model yet."""
    text = []
    for path in lef_paths:
        lef = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef, re.MULTILINE | re.DOTALL):
            name = match.group(1)
            if name not in names:
                continue
            buses = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", match.group(2), re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1).upper() in ("POWER", "GROUND"):
                    continue
                bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin.group(1))
                base, index = (bus.group(1), int(bus.group(2))) if bus else (pin.group(1), None)
                entry = buses.setdefault(base, [direction.group(1).lower() if direction else "input", -1])
                if index is not None:
                    entry[1] = max(entry[1], index)
            ports = []
            for base, (direction, high) in buses.items():
                width = f"[{high}:0] " if high >= 0 else ""
                ports.append(f"  {direction} {width}{base}")
            text.append(f"module {name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")
            names.discard(name)
    return "\n".join(text)


def port_declarations(netlist, values):
    """Testbench signals for every port of the top, and its connection list."""
    declarations = []
    connections = []
    for port in netlist.top.ports:
        direction = netlist.top.directions.get(port)
        width = netlist.top.widths.get(port)
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            declarations.append(f"  logic {range_text}{port} = {values.get(port, 0)};")
        else:
            declarations.append(f"  wire {range_text}{port};")
        connections.append(f"    .{port}({port})")
    return "\n".join(declarations), ",\n".join(connections)


def run(simulator, files, top, work, log_name):
    """Run the simulator command from tools/, with {files}, {top} and {work} filled in."""
    command = [part.format(files=files, top=top, work=work) for part in shlex.split(simulator)]
    print("running " + " ".join(shlex.quote(part) for part in command))
    with open(Path(work) / log_name, "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, (Path(work) / log_name).read_text(errors="replace")


def write_file_list(work, top_file, netlist_path, cells, macros, stub_text):
    work = Path(work)
    files = [str(Path(path).resolve()) for path in cells + macros]
    if stub_text:
        files.append(str((work / "macro_stubs.v").resolve()))
    files += [str(Path(netlist_path).resolve()), str((work / top_file).resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")
    return str((work / "files.f").resolve())


def load(args):
    netlist = gate_netlist.Netlist(args.netlist, args.top)
    cells, macros = model_files(args.cells, args.macros or [], args.work)
    outputs = gate_netlist.cell_outputs(cells + macros)
    missing = {cell for cell, _ in netlist.top.instances.values() if cell not in outputs}
    stub_text = ""
    if missing and args.macro_lef:
        stub_text = lef_stubs(args.macro_lef, set(missing))
        stub_path = Path(args.work) / "macro_stubs.v"
        stub_path.write_text(stub_text)
        stubbed = gate_netlist.cell_outputs([stub_path])
        for name in sorted(stubbed):
            print(f"note: {name} has no model; a stub from its LEF leaves its outputs undriven")
        outputs.update(stubbed)
        missing -= set(stubbed)
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")
    return netlist, cells, macros, outputs, stub_text


def add_common_arguments(parser):
    parser.add_argument("--netlist", required=True, help="final gate-level netlist")
    parser.add_argument("--top", default="pfb")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", help="macro models, files or folders")
    parser.add_argument("--macro-lef", nargs="*", help="LEF for stubs of macros that have no model")
    parser.add_argument("--work", required=True, help="scratch folder for the testbench and log")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {work} to fill in")
