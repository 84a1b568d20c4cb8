#!/usr/bin/env python3
"""Cell count of a mapped netlist."""
import re
import sys
from collections import Counter

if len(sys.argv) != 3:
    sys.exit("usage: count_cells.py NETLIST REPORT")
netlist, report = sys.argv[1:]

# Count instances by master
try:
    text = open(netlist).read()
except OSError as error:
    sys.exit(f"count_cells: {error}")
modules = re.findall(r"^module\s+(\w+)", text, re.M)
if modules != ["baarn_rtt"]:
    sys.exit(f"count_cells: expected one flat module baarn_rtt, found {modules}")
masters = Counter(re.findall(r"^\s+((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(", text, re.M))
if not masters:
    sys.exit("count_cells: no kit cells found in the netlist")

# Split the total the way the size check reads it
buffers = sum(n for cell, n in masters.items() if re.match(r"sg13g2_buf_", cell))
ties = sum(n for cell, n in masters.items() if cell in ("sg13g2_tiehi", "sg13g2_tielo"))
flops = sum(n for cell, n in masters.items() if re.match(r"sg13g2_s?dfrbp", cell))
gates = masters.get("sg13g2_slgcp_1", 0)
macros = sum(n for cell, n in masters.items() if cell.startswith("RM_IHPSG13"))
total = sum(masters.values())
rows = [
    ("synth_cells", total),
    ("logic_cells", total - buffers - ties),
    ("buffers", buffers),
    ("ties", ties),
    ("flops", flops),
    ("clock_gates", gates),
    ("macros", macros),
]
with open(report, "w") as handle:
    for name, value in rows:
        handle.write(f"{name} {value}\n")
    handle.write("\n")
    for cell, n in sorted(masters.items()):
        handle.write(f"cell {cell} {n}\n")
for name, value in rows:
    print(f"count_cells: {name} {value}")
