"""Gives the slot table's gated registers in a netlist the names of the ungated table."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="netlist, rewritten in place")
parser.add_argument("--group-slots", type=int, default=8)
args = parser.parse_args()

# Only cell names end in the register suffix ($_DFF_P_ and the like), so the
# nets keep their names and no new name can meet an old one.
pattern = re.compile(r"u_slots\.g_group\[(\d+)\]\.group_(lap|requested|filled)\[(\d+)\](\$_[A-Z_]+)")


def ungated(match):
    group, name, index, suffix = int(match[1]), match[2], int(match[3]), match[4]
    bits = 2 if name == "lap" else 1
    return f"u_slots.{name}[{group * args.group_slots * bits + index}]{suffix}"


path = Path(args.netlist)
text, count = pattern.subn(ungated, path.read_text())
if count == 0:
    sys.exit(f"{path}: no register of a slot group")
path.write_text(text)
print(f"{path}: {count} slot group registers renamed")
