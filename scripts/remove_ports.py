#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into plain wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to remove, repeatable")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"FAIL no module {args.top} in {args.netlist}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit(f"FAIL {args.top} has no port {name}")
        declaration = re.compile(r"\boutput\b(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;")
        if not declaration.search(body):
            sys.exit(f"FAIL {name} is not declared as an output on its own line")
        body = declaration.sub(lambda match: f"wire{match.group(1) or ''} {name};", body, count=1)
        ports.remove(name)

    new_header = f"module {args.top}(" + ",\n    ".join(ports) + ");"
    Path(args.output).write_text(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
