#!/usr/bin/env python3
# ==============================================================================
# synth_report.py    Synthesized cell count by module
# ==============================================================================

import json
import re
import sys
from collections import defaultdict

stat_file, top, report_file = sys.argv[1:4]

with open(stat_file) as handle:
    text = handle.read()
stat = json.loads(text[text.index("{"):])
modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}


def own_cells(data):
    """Leaf cells of a module, its submodules left out."""
    count = 0
    for cell_type, number in data["num_cells_by_type"].items():
        if cell_type.lstrip("\\") not in modules:
            count += number
    return count


def own_area(data):
    """Area of a module less that of its submodules, which stat counts in."""
    area = float(data.get("area", 0.0))
    for cell_type, number in data["num_cells_by_type"].items():
        child = cell_type.lstrip("\\")
        if child in modules:
            area -= number * float(modules[child].get("area", 0.0))
    return area


# Instances of each module under the top
instances = defaultdict(int)


def walk(name, copies):
    instances[name] += copies
    for cell_type, number in modules[name]["num_cells_by_type"].items():
        child = cell_type.lstrip("\\")
        if child in modules:
            walk(child, copies * number)


walk(top, 1)


# Parameterized copies count under their source module
def base_name(name):
    return re.sub(r"\$.*$", "", name)


rows = defaultdict(lambda: [0, 0, 0.0])
for name, copies in instances.items():
    data = modules[name]
    row = rows[base_name(name)]
    row[0] += copies
    row[1] += copies * own_cells(data)
    row[2] += copies * own_area(data)

# Vt and flop census over the whole hierarchy
census = defaultdict(int)
for name, copies in instances.items():
    for cell_type, number in modules[name]["num_cells_by_type"].items():
        cell_type = cell_type.lstrip("\\")
        if cell_type in modules:
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell_type)
        census["vt_" + (match.group(1) if match else "macro")] += copies * number
        if cell_type.startswith("DFF"):
            census["flops"] += copies * number

total_cells = sum(row[1] for row in rows.values())
total_area = sum(row[2] for row in rows.values())

with open(report_file, "w") as out:
    out.write(f"Synthesized cells of {top} by module (each module's own cells, submodules left out)\n\n")
    out.write(f"{'module':<24}{'instances':>10}{'cells':>10}{'area_um2':>12}{'share':>8}\n")
    for name, (copies, cells, area) in sorted(rows.items(), key=lambda item: -item[1][1]):
        share = 100.0 * cells / total_cells if total_cells else 0.0
        out.write(f"{name:<24}{copies:>10}{cells:>10}{area:>12.1f}{share:>7.1f}%\n")
    out.write(f"{'total':<24}{'':>10}{total_cells:>10}{total_area:>12.1f}\n\n")
    vt_cells = census["vt_L"] + census["vt_R"] + census["vt_SL"]
    for vt in ("L", "R", "SL"):
        share = 100.0 * census["vt_" + vt] / vt_cells if vt_cells else 0.0
        out.write(f"{vt + 'VT' if vt != 'SL' else 'SLVT':<24}{census['vt_' + vt]:>20}{share:>19.1f}%\n")
    out.write(f"{'macros':<24}{census['vt_macro']:>20}\n")
    out.write(f"{'flops':<24}{census['flops']:>20}\n")

with open(report_file) as handle:
    sys.stdout.write(handle.read())
