#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Floorplan and scan rules on a placed database
# ==============================================================================

import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The database is read through OpenROAD's own Python
try:
    import odb
except ImportError:
    if not shutil.which("openroad"):
        sys.exit("check_floorplan: openroad is not installed")
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init",
                           os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.join(ROOT, "flow"))
import scan  # noqa: E402

# ------------------------------------------------------------------------------
# Rules of the specification
# ------------------------------------------------------------------------------

RULES = {
    "CORE_UTILIZATION": 53.0,
    "ASPECT_RATIO":     1.25,
    "CHANNEL_MIN":      16.0,
    "ESTIMATE_GAP":     0.096,
    "ROW_SEGMENT_MIN":  14.0,
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
    "SUPPLY_PIN_LAYER": "M9",
    "SCAN_CHAINS":      8,
    "SLVT_MAX_PCT":     25.0,
}
UTILIZATION_TOLERANCE = 0.25
ASPECT_TOLERANCE = 0.005
FLUSH_UM = 0.05

EDGES = [
    (r"^s_axis_", "north"),
    (r"^(casc_in|ring_in_)", "west"),
    (r"^(casc_out|ring_out_)", "east"),
    (r"^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in|scan_out)\b", "south"),
]
PARTNERS = [(r"^casc_in(\[\d+\])$", "casc_out"),
            (r"^ring_in_(\w+?)(\[\d+\])?$", "ring_out_")]

results = []


def rule(name, ok, detail=""):
    results.append((name, ok, detail))
    print(f"{'PASS' if ok else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_database(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def overlaps(a, b):
    return (a.xMin() < b.xMax() and b.xMin() < a.xMax() and
            a.yMin() < b.yMax() and b.yMin() < a.yMax())


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if len(sys.argv) < 2:
    sys.exit("usage: check_floorplan.py PLACED.odb [FLOORPLAN.odb]")
placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else \
    os.path.join(os.path.dirname(placed_path), "2_1_floorplan.odb")
settings = read_settings(os.path.join(ROOT, "flow", "settings.mk"))

db, block = read_database(placed_path)
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# ------------------------------------------------------------------------------
# Settings against the rules
# ------------------------------------------------------------------------------

for key in ("CORE_UTILIZATION", "ASPECT_RATIO", "ESTIMATE_GAP", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "SCAN_CHAINS"):
    expected = RULES[key]
    value = settings.get(key)
    if isinstance(expected, float):
        ok = value is not None and abs(float(value) - expected) < 1e-9
    else:
        ok = value is not None and str(value) == str(expected)
    rule(f"settings {key}", ok, f"{value} against {expected}")
for key in ("CHANNEL_MIN", "ROW_SEGMENT_MIN"):
    value = settings.get(key)
    rule(f"settings {key}", value is not None and float(value) >= RULES[key],
         f"{value} against at least {RULES[key]}")

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

aspect = die.dy() / die.dx()
rule("outline aspect", abs(aspect - RULES["ASPECT_RATIO"]) <= ASPECT_TOLERANCE,
     f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um, height/width {aspect:.4f}")

frozen = str(settings.get("DIE_OUTLINE_UM") or "").split()
if frozen:
    width, height = (float(value) for value in frozen)
    rule("outline as frozen", abs(um(die.dx()) - width) < 1e-3 and abs(um(die.dy()) - height) < 1e-3,
         f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um against {width:.3f} x {height:.3f} um")

# A frozen outline was sized at the freeze's utilization, and a later
# netlist fills it to whatever share it needs, so only a free outline is
# held to the utilization rule
if os.path.exists(floorplan_path):
    _, floorplan = read_database(floorplan_path)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in floorplan.getInsts())
    fp_core = floorplan.getCoreArea()
    utilization = 100.0 * area / (fp_core.dx() * fp_core.dy())
    if frozen:
        print(f"INFO  utilization at floorplan: {utilization:.2f}% in the frozen outline "
              f"(sized at {RULES['CORE_UTILIZATION']}%)")
    else:
        rule("utilization at floorplan",
             abs(utilization - RULES["CORE_UTILIZATION"]) <= UTILIZATION_TOLERANCE,
             f"{utilization:.2f}% against {RULES['CORE_UTILIZATION']}%")
    same = (fp_core.dx(), fp_core.dy()) == (core.dx(), core.dy())
    rule("outline unchanged since floorplan", same)
else:
    rule("utilization at floorplan", False, f"{floorplan_path} not found")

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
orients = {inst.getOrient() for inst in macros}
rule("macro count", len(macros) == 7, f"{len(macros)}")
rule("macro orientation all equal", len(orients) == 1,
     ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in macros) if len(orients) > 1
     else next(iter(orients), ""))
rule("macros fixed", all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in macros))


def inside(box, outer):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax() and
            outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


rule("macros inside core", all(inside(inst.getBBox(), core) for inst in macros))
overlapping = [(a.getName(), b.getName()) for i, a in enumerate(macros)
               for b in macros[i + 1:] if overlaps(a.getBBox(), b.getBBox())]
rule("macros apart", not overlapping, str(overlapping[:3]))

samples = sorted((inst for inst in macros
                  if inst.getMaster().getName() == "fakeram_256x128" and
                  "u_chan_est" not in inst.getName()),
                 key=lambda inst: inst.getBBox().xMin())
estimate = [inst for inst in macros if "u_chan_est" in inst.getName()]
flush = FLUSH_UM * dbu


def sample_index(inst):
    match = re.search(r"\\?\[(\d+)\\?\][^\[]*u_sample_buf", inst.getName())
    return int(match.group(1)) if match else None


rule("sample buffers flush north", len(samples) == 4 and
     all(core.yMax() - inst.getBBox().yMax() <= flush for inst in samples))
rule("sample buffers west to east by subchannel",
     [sample_index(inst) for inst in samples] == [0, 1, 2, 3],
     str([inst.getName() for inst in samples]))

channel_min = RULES["CHANNEL_MIN"] * dbu
for inst in samples:
    box = inst.getBBox()
    west_limit = core.xMin()
    for other in macros:
        other_box = other.getBBox()
        if other is not inst and other_box.xMax() <= box.xMin() and \
                other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax():
            west_limit = max(west_limit, other_box.xMax())
    channel = box.xMin() - west_limit
    rule(f"west channel of {inst.getName()}", channel >= channel_min - 1,
         f"{um(channel):.2f} um")

if len(estimate) == 1 and len(samples) == 4:
    below = estimate[0].getBBox()
    above = samples[3].getBBox()
    gap = above.yMin() - below.yMax()
    rule("estimate SRAM under sample buffer 3",
         below.xMin() == above.xMin() and gap == round(RULES["ESTIMATE_GAP"] * dbu),
         f"gap {um(gap):.3f} um")
else:
    rule("estimate SRAM under sample buffer 3", False, "macros not found")

south = [inst for inst in macros
         if inst.getMaster().getName() in ("fakeregfile_64x64", "fakeram7_64x28")]
rule("survivors and color table flush south", len(south) == 2 and
     all(inst.getBBox().yMin() - core.yMin() <= flush for inst in south))

# ------------------------------------------------------------------------------
# Keep-outs and row segments
# ------------------------------------------------------------------------------

halo = float(settings.get("MACRO_HALO", "0")) * dbu
narrow, in_halo = [], []
for row in block.getRows():
    box = row.getBBox()
    if box.dx() < RULES["ROW_SEGMENT_MIN"] * dbu - 1:
        narrow.append(f"{row.getName()} {um(box.dx()):.2f} um")
    for inst in macros:
        keep_out = inst.getBBox()
        grown = odb.Rect(keep_out.xMin() - int(halo) + 1, keep_out.yMin() - int(halo) + 1,
                         keep_out.xMax() + int(halo) - 1, keep_out.yMax() + int(halo) - 1)
        if overlaps(box, grown):
            in_halo.append(f"{row.getName()} at {inst.getName()}")
rule("row segments at least 14 um", not narrow, "; ".join(narrow[:5]))
rule("no row inside a macro keep-out", not in_halo, "; ".join(in_halo[:5]))

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

min_level = tech.findLayer(RULES["MIN_ROUTING_LAYER"]).getRoutingLevel()
max_level = tech.findLayer(RULES["MAX_ROUTING_LAYER"]).getRoutingLevel()
supply_layer = RULES["SUPPLY_PIN_LAYER"]


def pin_shape(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


wrong_edge, wrong_layer, missing, shapes = [], [], [], {}
for bterm in block.getBTerms():
    name = bterm.getName()
    box = pin_shape(bterm)
    if box is None:
        missing.append(name)
        continue
    shapes[name] = box
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {b.getTechLayer().getName() for p in bterm.getBPins() for b in p.getBoxes()}
        if layers != {supply_layer}:
            wrong_layer.append(f"{name} on {sorted(layers)}")
        continue
    level = box.getTechLayer().getRoutingLevel()
    if not min_level <= level <= max_level:
        wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
    expected = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
    if expected is None or edge_of(box) != expected:
        wrong_edge.append(f"{name} on {edge_of(box)}, expected {expected}")

rule("every port has a pin", not missing, ", ".join(missing[:5]))
rule("pin sides", not wrong_edge, "; ".join(wrong_edge[:5]))
rule("pin layers", not wrong_layer, "; ".join(wrong_layer[:5]))

clock = shapes.get("clk")
track = 0.048 * dbu
rule("clk at the center of the south edge", clock is not None and
     abs((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) <= track)

unmatched = []
for name, box in shapes.items():
    for pattern, east_prefix in PARTNERS:
        match = re.match(pattern, name)
        if not match:
            continue
        partner = east_prefix + "".join(group or "" for group in match.groups())
        other = shapes.get(partner)
        if other is None or (other.yMin(), other.yMax()) != (box.yMin(), box.yMax()) or \
                other.getTechLayer().getName() != box.getTechLayer().getName():
            unmatched.append(f"{name} / {partner}")
rule("west and east pins matched", not unmatched and len(shapes) > 0,
     "; ".join(unmatched[:5]))

# ------------------------------------------------------------------------------
# Cells: Vt share and scan flops
# ------------------------------------------------------------------------------

# The scan enable nets: the port's net and the buffer tree below it, which
# the clock tree stage builds
scan_en = block.findBTerm("scan_en")
scan_en_nets = set()
pending = [scan_en.getNet()] if scan_en and scan_en.getNet() else []
while pending:
    net = pending.pop()
    if net.getName() in scan_en_nets:
        continue
    scan_en_nets.add(net.getName())
    for iterm in net.getITerms():
        cell = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"BUF", cell.getMaster().getName()):
            output = cell.getFirstOutput()
            if output is not None and output.getNet() is not None:
                pending.append(output.getNet())

vt_count = {"L": 0, "R": 0, "SL": 0}
plain_flops, open_enables = [], []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if match:
        vt_count[match.group(1)] += 1
    if scan.FLOP.match(name):
        plain_flops.append(inst.getName())
    enable = inst.findITerm("SE").getNet() if scan.SCAN_FLOP.match(name) else None
    if scan.SCAN_FLOP.match(name) and (enable is None or enable.getName() not in scan_en_nets):
        open_enables.append(inst.getName())

slvt = 100.0 * vt_count["SL"] / max(1, sum(vt_count.values()))
rule("SLVT share", slvt <= RULES["SLVT_MAX_PCT"], f"{slvt:.1f}% of {sum(vt_count.values())} cells")
rule("every flop is a scan flop", not plain_flops, ", ".join(plain_flops[:5]))
rule("every scan enable on scan_en", not open_enables, ", ".join(open_enables[:5]))

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------


def fanout(net):
    """Scan inputs and ports that a net reaches, through buffers and inverters."""
    scan_inputs, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += list(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            master = cell.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and scan.SCAN_FLOP.match(master):
                scan_inputs.append(cell)
            elif scan.THROUGH_CELLS.match(master):
                pending.append(cell.getFirstOutput().getNet())
    return scan_inputs, ports


def follow_chain(number):
    """The flops from scan_in[number] to scan_out[number], or a reason."""
    start = block.findBTerm(f"scan_in[{number}]")
    end = block.findBTerm(f"scan_out[{number}]")
    if start is None or end is None:
        return None, "scan ports missing"
    net = start.getNet()
    members = []
    while net is not None:
        scan_inputs, ports = fanout(net)
        if any(port.getName() == end.getName() for port in ports):
            return members, ""
        if len(scan_inputs) != 1:
            return None, f"{len(scan_inputs)} scan inputs after {len(members)} flops"
        members.append(scan_inputs[0])
        if len(members) > 200000:
            return None, "loop"
        net = scan_inputs[0].findITerm("QN").getNet()
    return None, f"chain breaks after {len(members)} flops"


domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(("DFF", "SDF")):
        domains[inst.getName()] = scan.clock_root(inst)
first_stages = scan.synchronizer_first_stages(block, domains)
scan_flops = [inst.getName() for inst in block.getInsts()
              if scan.SCAN_FLOP.match(inst.getMaster().getName())]

chains, faults = {}, []
for number in range(RULES["SCAN_CHAINS"]):
    members, reason = follow_chain(number)
    if members is None:
        faults.append(f"chain {number}: {reason}")
        continue
    chains[number] = members

rule("scan chains stitched", not faults and len(chains) == RULES["SCAN_CHAINS"],
     "; ".join(faults[:4]))
if chains:
    covered = [inst.getName() for members in chains.values() for inst in members]
    rule("every scan flop in one chain",
         sorted(covered) == sorted(scan_flops),
         f"{len(covered)} in chains, {len(scan_flops)} scan flops")
    main = [number for number in chains if number < RULES["SCAN_CHAINS"] - 1]
    mixed = [number for number, members in chains.items()
             if {domains[inst.getName()] for inst in members} !=
             {"clk" if number in main else "ring_clk"}]
    rule("chains 0-6 on clk, chain 7 on ring_clk", not mixed, f"chains {mixed}")
    sizes = [len(chains[number]) for number in main]
    rule("clk chains balanced", sizes and max(sizes) - min(sizes) <= 1, f"{sizes}")
    ends = [number for number, members in chains.items()
            if members and members[-1].getName() in first_stages]
    rule("no chain ends on a synchronizer first stage", not ends, f"chains {ends}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

failed = [name for name, ok, _ in results if not ok]
if failed:
    print(f"FLOORPLAN RULES FAIL ({len(failed)} of {len(results)} rules)")
    sys.exit(1)
print(f"FLOORPLAN RULES PASS ({len(results)} rules)")
