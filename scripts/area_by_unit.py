#!/usr/bin/env python3
"""Area by unit: tabulate scripts/area_by_unit.tcl's hierarchical mapping per top-level unit."""

import glob
import json
import os
import re
import sys
from collections import defaultdict

out = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")

# Read the macro areas
macro_area = {}
for path in sorted(glob.glob(os.path.join(platform, "fakeram*.lib"))):
    text = open(path).read()
    name = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    macro_area[name] = float(re.search(r"area\s*:\s*([\d.]+)", text).group(1))


def unit_of(module):
    module = module.lstrip("\\")
    if "$pwe." not in module:
        return "(top)"
    return module.split("$pwe.", 1)[1].split(".")[0]


# Sum the mapped netlist
text = open(os.path.join(out, "area_stat.json")).read()
stat = json.loads(text[text.index("\n{") + 1:])
cells = defaultdict(int)
area = defaultdict(float)
modules = stat["modules"]
for module, data in modules.items():
    unit = unit_of(module)
    by_type = data.get("num_cells_by_type", {})
    macros = {t: n for t, n in by_type.items() if t in macro_area}
    children = {t: n for t, n in by_type.items() if t in modules or "\\" + t in modules}
    child_area = sum(modules.get(t, modules.get("\\" + t))["area"] * n for t, n in children.items())
    cells[unit] += data["num_cells"] - sum(macros.values()) - sum(children.values())
    area[unit] += data["area"] - child_area - sum(macro_area[t] * n for t, n in macros.items())
if not cells:
    sys.exit("area_by_unit: no module in the mapped netlist")

# Count flop bits on the generic netlist
flop = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_")
flops = defaultdict(int)
enabled = defaultdict(int)
generic = json.load(open(os.path.join(out, "generic.json")))
for module, data in generic["modules"].items():
    unit = unit_of(module)
    for cell in data["cells"].values():
        match = flop.match(cell["type"])
        if match:
            flops[unit] += 1
            if match.group(1).endswith("E"):
                enabled[unit] += 1
if not flops:
    sys.exit("area_by_unit: no flop in the generic netlist")

# Print the table
units = sorted(cells, key=lambda unit: -area[unit])
total_area = sum(area.values())
print(f"{'Unit':18} {'Cells':>7} {'um2':>9} {'Share':>6} {'Flop bits':>9} {'Enabled':>8}")
for unit in units:
    print(f"{unit:18} {cells[unit]:7d} {area[unit]:9.1f} {100 * area[unit] / total_area:5.1f}% {flops[unit]:9d} {enabled[unit]:8d}")
print(f"{'total':18} {sum(cells.values()):7d} {total_area:9.1f} {100.0:5.1f}% {sum(flops.values()):9d} {sum(enabled.values()):8d}")
