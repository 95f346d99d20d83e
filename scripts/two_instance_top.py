#!/usr/bin/env python3
# ==============================================================================
# two_instance_top.py    Two chained skagway_opd instances, netlist and SPEF
# ==============================================================================

import argparse
import math
import re
import sys
import time

from lef_abstract import read_macro

TOP = "skagway_opd_pair"
BLOCK = "skagway_opd"
WEST = "u_west"
EAST = "u_east"

# Ports that both instances share, one top port each
SHARED = ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en")

# East-going links: the west instance's output drives the east one's input
LINKS = {
    "casc_out": "casc_in",
    "ring_out_data": "ring_in_data",
    "ring_out_valid": "ring_in_valid",
}

# Repeated route. A sweep of LVT buffers on 1.2 mm of M7 at SS, driven by a
# BUFx4 and without derates, gave 409 to 412 ps for BUFx12f with 5 to 7
# repeaters, 431 ps for the best BUFx16f chain and 445 ps for the best
# BUFx6f. Segments of 150 um sit on that flat optimum and keep the route's
# delay near its length whatever the gap.
REPEATER = "BUFx12f_ASAP7_75t_L"
REPEATER_PINS = ("A", "Y")
SEGMENT_UM = 150.0

# The block drives each east pin with a BUFx2, which is slow into 150 um of
# M7, so the first repeater stands at the pin. That took 35 ps off the 500 ps
# of a chain from a BUFx2 in the same sweep.
PIN_STUB_UM = 2.0

# Each wire segment is cut into pi sections no longer than this
SECTION_UM = 10.0
JOINT_OHM = 0.001


def fail(message):
    sys.exit(f"two_instance_top: {message}")


# ------------------------------------------------------------------------------
# Block abstract
# ------------------------------------------------------------------------------

def read_lef(path):
    """Returns the macro size and each signal pin's direction, layer and box."""
    size, pins, _ = read_macro(path, BLOCK)
    if size is None or not pins:
        fail(f"{path} has no macro {BLOCK} with signal pins")
    return size, pins


def buses(pins):
    """Groups pin names into buses: name -> (direction, width or None)."""
    groups = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            fail(f"pin {name} has direction {pin['direction']}")
        if base in groups and groups[base][0] != direction:
            fail(f"bus {base} mixes directions")
        width = None if bit is None else max(bit + 1, (groups.get(base, (None, 0))[1] or 0))
        groups[base] = (direction, width)
    return groups


def bits(name, width):
    return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


# ------------------------------------------------------------------------------
# Abutment
# ------------------------------------------------------------------------------

def check_abutment(size, pins, groups):
    """Every east pin must lie at the offset and on the layer of its west partner."""
    width = size[0]
    errors = []
    for out_name, in_name in LINKS.items():
        for out_bit, in_bit in zip(bits(out_name, groups[out_name][1]), bits(in_name, groups[in_name][1])):
            east = pins[out_bit]["shapes"]
            west = pins[in_bit]["shapes"]
            if not east or not west:
                errors.append(f"{out_bit} or {in_bit} has no shape")
                continue
            layer_e, x1e, y1e, x2e, y2e = east[0]
            layer_w, x1w, y1w, x2w, y2w = west[0]
            if layer_e != layer_w:
                errors.append(f"{out_bit} on {layer_e}, {in_bit} on {layer_w}")
            if abs(y1e - y1w) > 1e-3 or abs(y2e - y2w) > 1e-3:
                errors.append(f"{out_bit} at y {y1e:.3f}, {in_bit} at y {y1w:.3f}")
            if abs(x2e - width) > 1e-3 or abs(x1w) > 1e-3:
                errors.append(f"{out_bit} or {in_bit} is not on its edge")
    if errors:
        fail("pins do not abut:\n  " + "\n  ".join(errors[:20]))


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

def spef_header():
    return [
        '*SPEF "IEEE 1481-1998"',
        f'*DESIGN "{TOP}"',
        f'*DATE "{time.strftime("%a %b %d %H:%M:%S %Y")}"',
        '*VENDOR "Skagway-OPD"',
        '*PROGRAM "two_instance_top.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
    ]


def spef_net(net, driver, loads, length=0.0, ohm_per_um=0.0, ff_per_um=0.0):
    """A wire from the driver to its loads as pi sections, or a bare joint.

    Pins are (name, direction) with the direction I or O, a top port's name
    without an instance. Returns the net as connections, caps and resistors.
    """
    total = ff_per_um * length
    sections = max(1, math.ceil(length / SECTION_UM)) if length > 0 else 1
    nodes = [driver[0]] + [f"{net}:{i}" for i in range(1, sections)] + [loads[0][0]]
    caps = {node: 0.0 for node in nodes}
    for i in range(sections):
        caps[nodes[i]] += total / sections / 2
        caps[nodes[i + 1]] += total / sections / 2

    # Touching pins and top-level joints get a token resistance, so that
    # every load has a path to its driver and the net counts as annotated.
    ohms = ohm_per_um * length / sections if length > 0 else JOINT_OHM
    resistors = [(nodes[i], nodes[i + 1], ohms) for i in range(sections)]
    resistors += [(driver[0], name, JOINT_OHM) for name, _ in loads[1:]]
    return {"name": net, "conns": [driver] + loads, "caps": caps, "resistors": resistors}


def read_port_nets(path):
    """The block's SPEF nets that reach a port, by port, in ohm and fF."""
    scale = {"OHM": 1.0, "KOHM": 1000.0}
    ff_scale = {"FF": 1.0, "PF": 1000.0}
    ohm_scale = None
    cap_scale = None
    nets = {}
    net = None
    section = None
    name_map = {}

    # Names of the name map, in nets, nodes (*12:3) and pins (*40:A)
    def unmap(token):
        key, colon, rest = token.partition(":")
        return name_map.get(key, key) + colon + rest

    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "*NAME_MAP"
                continue
            elif section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                name_map[words[0]] = words[1]
                continue
            if section == "*NAME_MAP" and not words[0][1:].isdigit():
                section = None
            words = [words[0]] + [unmap(word) for word in words[1:]]
            if words[0] == "*R_UNIT":
                ohm_scale = float(words[1]) * scale[words[2].upper()]
            elif words[0] == "*C_UNIT":
                cap_scale = float(words[1]) * ff_scale[words[2].upper()]
            elif words[0] == "*D_NET":
                net = {"name": words[1], "ports": [], "conns": [], "caps": [], "resistors": []}
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                for port in net["ports"]:
                    nets[port] = net
                net = None
            elif section == "*CONN" and words[0] == "*P":
                net["ports"].append(words[1])
            elif section == "*CONN" and words[0] == "*I":
                net["conns"].append((words[1], words[2]))
            elif section == "*CAP" and len(words) == 3:
                net["caps"].append((words[1], float(words[2]) * cap_scale))
            elif section == "*CAP" and len(words) == 4:
                # Coupling capacitance counts to ground at this net's node
                own = set(net["ports"]) | {pin for pin, _ in net["conns"]}
                node = words[1] if (words[1].startswith(net["name"] + ":") or words[1] in own) else words[2]
                net["caps"].append((node, float(words[3]) * cap_scale))
            elif section == "*RES":
                net["resistors"].append((words[1], words[2], float(words[3]) * ohm_scale))
    if ohm_scale is None or cap_scale is None or not nets:
        fail(f"{path} has no resistance or capacitance unit, or no port nets")
    return nets


def splice(record, port_nets):
    """Joins the block's own wiring of each instance pin into a top net.

    The instance pin becomes an inner node of the top net, and the block's
    drivers and loads behind it become the net's pins, so that the flat
    netlist sees one network from leaf driver to leaf loads.
    """
    net = record["name"]
    next_id = [1000]

    def inner():
        next_id[0] += 1
        return f"{net}:{next_id[0]}"

    junctions = {}
    conns = []
    caps = dict(record["caps"])
    resistors = list(record["resistors"])
    for name, direction in record["conns"]:
        inst, _, port = name.partition(":")
        if inst not in (WEST, EAST):
            conns.append((name, direction))
            continue
        block = port_nets.get(port)
        if block is None:
            fail(f"the block's SPEF has no net on port {port}")
        junction = inner()
        junctions[name] = junction
        renamed = {port: junction}

        def rename(node):
            if node not in renamed:
                if node.startswith(block["name"] + ":"):
                    renamed[node] = inner()
                else:
                    renamed[node] = f"{inst}/{node}"
            return renamed[node]

        for pin, pin_direction in block["conns"]:
            conns.append((rename(pin), pin_direction))
        for node, cap in block["caps"]:
            caps[rename(node)] = caps.get(rename(node), 0.0) + cap
        resistors += [(rename(a), rename(b), ohms) for a, b, ohms in block["resistors"]]

    caps = {junctions.get(node, node): cap for node, cap in caps.items()}
    resistors = [(junctions.get(a, a), junctions.get(b, b), ohms) for a, b, ohms in resistors]
    return {"name": net, "conns": conns, "caps": caps, "resistors": resistors}


def spef_lines(record):
    total = sum(record["caps"].values())
    lines = [f"*D_NET {record['name']} {total:.5f}", "*CONN"]
    for name, direction in record["conns"]:
        lines.append(f"*{'I' if ':' in name else 'P'} {name} {direction}")
    lines.append("*CAP")
    lines += [f"{i + 1} {node} {cap:.6f}" for i, (node, cap) in enumerate(record["caps"].items())]
    lines.append("*RES")
    lines += [f"{i + 1} {a} {b} {ohms:.4f}" for i, (a, b, ohms) in enumerate(record["resistors"])]
    return lines + ["*END", ""]


# ------------------------------------------------------------------------------
# Wire RC
# ------------------------------------------------------------------------------

def layer_rc(path, layer):
    """set_layer_rc values of one layer, in kohm and fF per um (Liberty units)."""
    pattern = re.compile(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as rc:
        for line in rc:
            match = pattern.search(line)
            if match:
                return float(match.group(1)), float(match.group(2))
    fail(f"{path} has no set_layer_rc for {layer}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Two chained skagway_opd instances, netlist and SPEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rc", required=True, help="platform setRC.tcl")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--route-um", type=float, required=True, help="0 for abutted instances")
    parser.add_argument("--verilog")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block-spef", help="splice the block's port nets in, for flat timing")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    groups = buses(pins)
    for out_name, in_name in LINKS.items():
        if out_name not in groups or in_name not in groups:
            fail(f"the abstract lacks {out_name} or {in_name}")
        if groups[out_name][1] != groups[in_name][1]:
            fail(f"{out_name} and {in_name} differ in width")
    check_abutment(size, pins, groups)

    kohm_per_um, ff_per_um = layer_rc(args.rc, args.layer)
    ohm_per_um = kohm_per_um * 1000.0
    if args.route_um < 0:
        fail("the route length is negative")
    if args.route_um > PIN_STUB_UM:
        count = math.ceil((args.route_um - PIN_STUB_UM) / SEGMENT_UM - 1e-9)
        segment_um = (args.route_um - PIN_STUB_UM) / count
        lengths = [PIN_STUB_UM] + [segment_um] * count
    elif args.route_um > 0:
        fail(f"a route of {args.route_um:g} um is shorter than the pin stub")
    else:
        segment_um = 0.0
        lengths = [0.0]
    segments = len(lengths)

    # Top ports: shared, the chain's own ends, and each instance's others
    linked_in = set(LINKS.values())
    linked_out = set(LINKS)
    ports = []
    connect = {WEST: {}, EAST: {}}
    for name, (direction, width) in sorted(groups.items()):
        if name in SHARED:
            ports.append((direction, width, name))
            connect[WEST][name] = connect[EAST][name] = name
            continue
        for inst, side in ((WEST, "west"), (EAST, "east")):
            if (inst == WEST and name in linked_in) or (inst == EAST and name in linked_out):
                ports.append((direction, width, name))
                connect[inst][name] = name
            elif name not in linked_in and name not in linked_out:
                ports.append((direction, width, f"{side}_{name}"))
                connect[inst][name] = f"{side}_{name}"

    verilog = [
        "// Generated by scripts/two_instance_top.py: two skagway_opd instances, west to east,",
        f"// {'abutted' if args.route_um == 0 else f'{args.route_um:g} um apart'}"
        + (f", {segments - 1} x {REPEATER}, one at the pin and then every {segment_um:g} um on {args.layer}"
           if args.route_um > 0 else ""),
        "",
        f"module {TOP} (",
        ",\n".join(f"    {name}" for _, _, name in ports),
        ");",
        "",
    ]
    for direction, width, name in ports:
        verilog.append(f"    {direction} {'' if width is None else f'[{width - 1}:0] '}{name};")
    verilog.append("")

    records = []
    repeaters = []
    for out_name, in_name in LINKS.items():
        width = groups[out_name][1]
        short = out_name.replace("_out", "")
        for index, (out_bit, in_bit) in enumerate(zip(bits(out_name, width), bits(in_name, width))):
            stem = short if width is None else f"{short}_{index}"
            nets = [f"{stem}_{segment}" for segment in range(segments)]
            verilog.append(f"    wire {', '.join(nets)};")
            connect[WEST][out_bit] = nets[0]
            connect[EAST][in_bit] = nets[-1]
            driver = f"{WEST}:{out_bit}"
            for segment, net in enumerate(nets):
                if segment < segments - 1:
                    repeater = f"rep_{stem}_{segment}"
                    repeaters.append((repeater, net, nets[segment + 1]))
                    load = f"{repeater}:{REPEATER_PINS[0]}"
                else:
                    load = f"{EAST}:{in_bit}"
                records.append(spef_net(net, (driver, "O"), [(load, "I")], lengths[segment], ohm_per_um, ff_per_um))
                driver = f"{repeater}:{REPEATER_PINS[1]}" if segment < segments - 1 else None
    verilog.append("")

    # Nets of the top ports, without wire
    for direction, width, port in ports:
        pin_direction = "I" if direction == "input" else "O"
        for index, port_bit in enumerate(bits(port, width)):
            users = [(f"{inst}:{name}" if width is None else f"{inst}:{name}[{index}]", pin_direction)
                     for inst in (WEST, EAST) for name, net in connect[inst].items() if net == port]
            if not users:
                fail(f"port {port_bit} reaches no instance")
            if direction == "input":
                records.append(spef_net(port_bit, (port_bit, "I"), users))
            else:
                records.append(spef_net(port_bit, users[0], [(port_bit, "O")]))

    # Instances, bus by bus
    for inst in (WEST, EAST):
        pins_of = []
        for name, (direction, width) in sorted(groups.items()):
            if name in connect[inst]:
                pins_of.append(f"        .{name}({connect[inst][name]})")
            else:
                pins_of.append(f"        .{name}({{{', '.join(connect[inst][bit] for bit in reversed(bits(name, width)))}}})")
        verilog += [f"    {BLOCK} {inst} (", ",\n".join(pins_of), "    );", ""]
    for repeater, net_in, net_out in repeaters:
        verilog.append(f"    {REPEATER} {repeater} (.{REPEATER_PINS[0]}({net_in}), .{REPEATER_PINS[1]}({net_out}));")
    verilog += ["", "endmodule", ""]

    if args.verilog:
        with open(args.verilog, "w") as out:
            out.write("\n".join(verilog))
    if args.block_spef:
        port_nets = read_port_nets(args.block_spef)
        records = [splice(record, port_nets) for record in records]
    spef = spef_header()
    for record in records:
        spef += spef_lines(record)
    with open(args.spef, "w") as out:
        out.write("\n".join(spef) + "\n")
    spans = " ".join(f"{length:g}" for length in sorted(set(lengths)))
    print(f"two_instance_top: {len(repeaters)} repeaters, segments of {spans} um, "
          f"{args.layer} {ohm_per_um:.2f} ohm/um {ff_per_um:.4f} fF/um")


if __name__ == "__main__":
    main()
