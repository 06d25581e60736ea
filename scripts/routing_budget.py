#!/usr/bin/env python3
"""Routing budget of the floorplan: nets between units against the tracks of each cut line."""

import argparse
import bisect
import collections
import json
import math
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The counted nets may take at most half of a cut line's tracks, because the cells placed
# along the line need the other half for their own wiring, repair buffers and detours.
SHARE = 0.50

# cell row height, um
ROW = 3.78

# regions, as the floorplan intends them
UNIT_REGIONS = {
    "g_ch[0].u_seq": "band west",
    "g_ch[1].u_seq": "band west",
    "g_ch[2].u_seq": "band west",
    "g_ch[3].u_seq": "band west",
    "g_ch[4].u_seq": "band east",
    "g_ch[5].u_seq": "band east",
    "g_ch[6].u_seq": "band east",
    "g_ch[7].u_seq": "band east",
    "u_tracker": "band centre",
    "u_reloc": "band centre",
    "u_parity": "band centre",
    "u_rcheck": "band centre",
    "u_axi": "band centre",
    "u_ingress": "band centre",
    "u_regs": "band centre",
    "u_rst_core": "band centre",
    "u_rst_h_in_core": "band centre",
    "u_ahb": "register pocket",
    "u_bridge": "register pocket",
    "u_rst_h": "register pocket",
    "u_rst_core_in_h": "register pocket",
    "u_parity.u_acc0 low": "band top",
    "u_parity.u_acc0 high": "band top",
    "u_parity.u_acc1 low": "row 1 channel west",
    "u_parity.u_acc1 high": "row 1 channel east",
    "u_parity.u_acc2 low": "row 2 channel west",
    "u_parity.u_acc2 high": "row 2 channel east",
    "u_reloc.u_bad_block_map": "west corridor",
    "u_reloc.u_member_table": "east corridor",
}

# port groups: name, pattern, region
PORT_GROUPS = [(f"channel {index} pins", rf"^(cmd|sts){index}_", "band west") for index in range(4)]
PORT_GROUPS += [
    ("host write pins", r"^wr_", "band centre"),
    ("parity output pins", r"^par_", "band centre"),
    ("AXI4 pins", r"^axi_", "band centre"),
    ("read-back pins", r"^rb_", "band centre"),
]
PORT_GROUPS += [(f"channel {index} pins", rf"^(cmd|sts){index}_", "band east") for index in range(4, 8)]
PORT_GROUPS += [
    ("AHB-Lite pins", r"^(ahb_\w+|irq|hclk|hresetn)(\[\d+\])?$", "register pocket"),
    ("scan chain pins", r"^(scan_in|scan_out)(\[\d+\])?$", "register pocket"),
    ("core clock pins", r"^(clk_core|rst_core_n)$", "gap top"),
    ("test control pins", r"^(scan_en|test_mode)$", "gap top"),
]

# The band and the corridors below the map and the table form one logic region, whose parts
# differ only in where their cells sit. The map's and the table's pins face south into it, so
# their nets cross the same cut lines as the band's.
AREAS = {
    "band west": "logic region",
    "band centre": "logic region",
    "band east": "logic region",
    "band top": "logic region",
    "west corridor": "logic region",
    "east corridor": "logic region",
}

# Cut lines crossed between two areas. The slices of rows 1 and 2 are counted up the column
# gap, although their channels also open onto the corridors at their outer ends. The pocket
# reaches the logic region across the map's row, over the map on TopMetal1 or down the
# keep-out slots beside it. Only the core's edge lies above the table, so no line crosses
# the east corridor.
ROUTES = {
    ("logic region", "register pocket"): ["band top edge", "map row"],
    ("logic region", "gap top"): ["band top edge", "column gap"],
    ("logic region", "row 1 channel west"): ["band top edge", "column gap", "row 1 channel west"],
    ("logic region", "row 1 channel east"): ["band top edge", "column gap", "row 1 channel east"],
    ("logic region", "row 2 channel west"): ["band top edge", "column gap", "row 2 channel west"],
    ("logic region", "row 2 channel east"): ["band top edge", "column gap", "row 2 channel east"],
    ("gap top", "register pocket"): ["array on Metal5"],
    ("gap top", "row 1 channel west"): ["row 1 channel west"],
    ("gap top", "row 1 channel east"): ["row 1 channel east"],
    ("gap top", "row 2 channel west"): ["row 2 channel west"],
    ("gap top", "row 2 channel east"): ["row 2 channel east"],
    ("register pocket", "row 1 channel west"): ["band top edge", "map row"],
    ("register pocket", "row 2 channel west"): ["band top edge", "map row"],
    ("register pocket", "row 1 channel east"): ["band top edge", "map row", "row 1 channel west",
                                                "row 1 channel east"],
    ("register pocket", "row 2 channel east"): ["band top edge", "map row", "row 2 channel west",
                                                "row 2 channel east"],
}

CUT_ORDER = ["band top edge", "map row", "column gap",
             "row 1 channel west", "row 1 channel east", "row 2 channel west", "row 2 channel east",
             "array on TopMetal1", "array on Metal5"]

failures = []


def fail(name, detail):
    failures.append(name)
    print(f"FAIL {name} {detail}")


def stop(name, detail):
    fail(name, detail)
    sys.exit(1)


def area_of(region):
    return AREAS.get(region, region)


def route(first, second):
    first, second = area_of(first), area_of(second)
    if first == second:
        return []
    if (first, second) in ROUTES:
        return ROUTES[(first, second)]
    if (second, first) in ROUTES:
        return ROUTES[(second, first)]
    return None


# flow settings
def read_config(path):
    if not os.path.exists(path):
        stop("config/present", f"no file {path}")
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    needed = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "LAYER_ADJUSTMENTS", "RESERVED_LAYER",
              "RESERVED_PITCH", "RESERVED_EVERY", "RESERVED_INDEX"]
    missing = [name for name in needed if name not in settings]
    if missing:
        stop("config/settings", f"{path} sets no {' '.join(missing)}")
    words = settings["LAYER_ADJUSTMENTS"].split()
    if len(words) % 2:
        stop("config/adjustments", f"unparsed LAYER_ADJUSTMENTS '{settings['LAYER_ADJUSTMENTS']}'")
    try:
        settings["adjustments"] = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        settings["reserved"] = (settings["RESERVED_LAYER"], float(settings["RESERVED_PITCH"]),
                                int(settings["RESERVED_EVERY"]), int(settings["RESERVED_INDEX"]))
    except ValueError as error:
        stop("config/numbers", str(error))
    return settings


# elaboration with the hierarchy kept
def elaborate(design_file, work):
    if not os.path.exists(design_file):
        stop("netlist/design", f"no file {design_file}")
    with open(design_file) as design:
        files = [os.path.join(REPOSITORY, name) for name in json.load(design)["files"]]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        stop("netlist/sources", f"missing {' '.join(missing)}")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libraries = [os.path.join(kit, "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += [os.path.join(sram, f"RM_IHPSG13_{cell}_c2_bm_bist_typ_1p20V_25C.lib")
                  for cell in ("2P_512x32", "1P_512x32", "1P_256x32")]
    missing = [name for name in libraries if not os.path.exists(name)]
    if missing:
        stop("netlist/libraries", f"missing {' '.join(missing)}")

    output = os.path.join(work, "netlist.json")
    script = "; ".join([f"read_liberty -lib {name}" for name in libraries] + [
        f"read_slang --keep-hierarchy {' '.join(files)} --top monohull_pvr",
        "hierarchy -top monohull_pvr",
        f"write_json {output}",
    ])
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop("netlist/yosys", str(error))
    if result.returncode != 0 or not os.path.exists(output):
        stop("netlist/yosys", (result.stderr or result.stdout).strip()[-2000:])
    with open(output) as netlist:
        return json.load(netlist)


# floorplan geometry from the database
def dump_geometry(database, work):
    if not os.path.exists(database):
        stop("geometry/database", f"no file {database}")
    output = os.path.join(work, "geometry.json")
    if os.path.exists(output):
        os.remove(output)
    helper = os.path.join(REPOSITORY, "scripts", "floorplan_geometry.py")
    command = ["openroad", "-python", "-exit", "-threads", "4", helper, database, output]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop("geometry/openroad", str(error))
    if result.returncode != 0 or not os.path.exists(output):
        stop("geometry/openroad", (result.stderr + result.stdout).strip()[-2000:])
    with open(output) as geometry:
        return json.load(geometry)


# nets between nodes
# A unit instance of the top level is one node. Inside u_parity each accumulator becomes two
# slices (the low and high words), inside u_reloc the map and the table are nodes, and the
# rest of each of the two stays the unit's own node.
EXPANDED = {"u_parity", "u_reloc"}


def child_node(unit, cell_name, port, index):
    if unit == "u_parity":
        match = re.match(r"^(u_acc\d)$", cell_name)
        if match:
            slice_name = f"u_parity.{match.group(1)}"
            if port in ("beat_data", "read_data"):
                return [f"{slice_name} {'low' if index < 32 else 'high'}"]
            return [f"{slice_name} low", f"{slice_name} high"]
    if unit == "u_reloc" and cell_name in ("u_bad_block_map", "u_member_table"):
        return [f"u_reloc.{cell_name}"]
    return [unit]


def port_group(name):
    for group, pattern, _ in PORT_GROUPS:
        if re.match(pattern, name):
            return group
    return None


def build_nets(netlist):
    modules = netlist["modules"]
    if "monohull_pvr" not in modules:
        stop("netlist/top", "no module monohull_pvr in the netlist")
    top = modules["monohull_pvr"]
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(first, second):
        parent[find(first)] = find(second)

    endpoints = []

    # top ports
    for name, port in top["ports"].items():
        group = port_group(name)
        if group is None:
            stop("netlist/ports", f"port {name} is in no port group")
        for bit in port["bits"]:
            if isinstance(bit, int):
                endpoints.append((("top", bit), group, port["direction"] == "input"))

    # top cells
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind == "$buf":
            for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                if isinstance(a, int) and isinstance(y, int):
                    join(("top", a), ("top", y))
            continue
        if kind.startswith("$"):
            stop("netlist/top_cells", f"unexpected {kind} cell {cell_name} at the top level")
        if cell_name not in UNIT_REGIONS and cell_name not in EXPANDED:
            stop("netlist/regions", f"unit {cell_name} has no region")
        if cell_name in EXPANDED:
            child = modules.get(kind)
            if child is None:
                stop("netlist/hierarchy", f"no module {kind} for {cell_name}")
            for port, bits in cell["connections"].items():
                for top_bit, child_bit in zip(bits, child["ports"][port]["bits"]):
                    if isinstance(top_bit, int) and isinstance(child_bit, int):
                        join(("top", top_bit), (cell_name, child_bit))
            for inner_name, inner in child["cells"].items():
                if inner["type"] == "$buf":
                    for a, y in zip(inner["connections"]["A"], inner["connections"]["Y"]):
                        if isinstance(a, int) and isinstance(y, int):
                            join((cell_name, a), (cell_name, y))
                    continue
                for port, bits in inner["connections"].items():
                    direction = inner["port_directions"].get(port)
                    if direction is None:
                        stop("netlist/directions", f"{cell_name}.{inner_name} port {port} has no direction")
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, int):
                            continue
                        nodes = child_node(cell_name, inner_name, port, index)
                        # a slice's control output is counted once, from the low word
                        if direction == "output":
                            nodes = nodes[:1]
                        for node in nodes:
                            endpoints.append(((cell_name, bit), node, direction == "output"))
            continue
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            if direction is None:
                stop("netlist/directions", f"{cell_name} port {port} has no direction")
            for bit in bits:
                if isinstance(bit, int):
                    endpoints.append((("top", bit), cell_name, direction == "output"))

    nets = collections.defaultdict(lambda: {"drivers": set(), "loads": set()})
    for key, node, drives in endpoints:
        net = nets[find(key)]
        net["drivers" if drives else "loads"].add(node)

    result = []
    for key, net in nets.items():
        nodes = net["drivers"] | net["loads"]
        if len(nodes) < 2:
            continue
        if len(net["drivers"]) != 1:
            drivers = sorted(net["drivers"]) or "none"
            stop("netlist/drivers", f"net {key} has drivers {drivers} and loads {sorted(net['loads'])}")
        driver = next(iter(net["drivers"]))
        result.append((driver, sorted(net["loads"] - {driver})))
    return result


def node_region(node):
    if node in UNIT_REGIONS:
        return UNIT_REGIONS[node]
    for group, _, region in PORT_GROUPS:
        if group == node:
            return region
    stop("netlist/regions", f"node {node} has no region")


# floorplan areas from the database
def floorplan(geometry):
    for key in ("die", "core", "layers", "macros", "pins", "supply"):
        if key not in geometry:
            stop("geometry/sections", f"no {key} in the geometry")
    macros = {macro["name"]: macro for macro in geometry["macros"]}

    def one(pattern):
        found = [macro for name, macro in macros.items() if re.match(pattern, name)]
        if len(found) != 1:
            stop("geometry/macros", f"{len(found)} macros match {pattern}")
        return found[0]["box"]

    rows = []
    for index in range(3):
        low = one(rf"^u_parity\.u_acc{index}\.u_lo\.")
        high = one(rf"^u_parity\.u_acc{index}\.u_hi\.")
        rows.append((low, high))
    west = (min(r[0][0] for r in rows), max(r[0][2] for r in rows))
    east = (min(r[1][0] for r in rows), max(r[1][2] for r in rows))
    bottoms = [min(r[0][1], r[1][1]) for r in rows]
    tops = [max(r[0][3], r[1][3]) for r in rows]
    if not all(tops[i] <= bottoms[i + 1] for i in range(2)) or west[1] >= east[0]:
        stop("geometry/array", "the accumulators do not stand in two columns and three rows")
    core = geometry["core"]
    die = geometry["die"]
    map_box = one(r"^u_reloc\.u_bad_block_map\.")
    table_box = one(r"^u_reloc\.u_member_table\.")
    # The regions hold only while the table stands within a row of the core's top, with
    # nothing above it to reach.
    if core[3] - table_box[3] >= ROW:
        fail("geometry/table", f"the table's top is {core[3] - table_box[3]:.2f} um below the core's top,"
             f" a row or more, so the east corridor above it has no cut line")
    return {
        "core": core,
        "die": die,
        "west": west,
        "east": east,
        "bottoms": bottoms,
        "tops": tops,
        "map": map_box,
        "table": table_box,
        "macros": list(macros.values()),
    }


def cut_lines(plan):
    core = plan["core"]
    west, east = plan["west"], plan["east"]
    bottom, row0_top = plan["bottoms"][0], plan["tops"][0]
    # The logic region's top edge runs under row 0 across the array and through the map's row.
    map_row = (core[0], plan["map"][1], west[0], plan["map"][3])
    # Each window is a rectangle that a crossing wire runs through on one track: upright wires
    # for a line along x, horizontal wires for a line along y.
    lines = {
        "band top edge": ("upright", [(west[0], bottom, east[1], row0_top), map_row]),
        "map row": ("upright", [map_row]),
        "column gap": ("upright", [(west[1], bottom, east[0], row0_top)]),
        "array on TopMetal1": ("upright", [(west[0], bottom, west[1], core[3]),
                                           (east[0], bottom, east[1], core[3])]),
        "array on Metal5": ("horizontal", [(west[0], bottom, west[1], core[3])]),
    }
    for row in (1, 2):
        low, high = plan["tops"][row - 1], plan["bottoms"][row]
        lines[f"row {row} channel west"] = ("horizontal", [(west[1] - 1.0, low, west[1], high)])
        lines[f"row {row} channel east"] = ("horizontal", [(east[0], low, east[0] + 1.0, high)])
    return lines


def report_straps(geometry):
    straps = collections.defaultdict(list)
    for shape in geometry["supply"]:
        if shape["shape"] == "STRIPE":
            straps[shape["layer"]].append(shape)
    for name in ("Metal5", "TopMetal1"):
        if not straps[name]:
            fail("geometry/straps", f"no {name} straps in the database")
            continue
        upright = geometry["layers"][name]["direction"] == "VERTICAL"
        widths = sorted({round(s["box"][2] - s["box"][0] if upright else s["box"][3] - s["box"][1], 3)
                         for s in straps[name]})
        centres = sorted({round((s["box"][0] + s["box"][2]) / 2 if upright else (s["box"][1] + s["box"][3]) / 2, 3)
                          for s in straps[name] if s["net"] == "VDD"})
        steps = sorted(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        step = steps[len(steps) // 2] if steps else 0.0
        print(f"straps {name}: {len(straps[name])} shapes, width {' '.join(map(str, widths))} um,"
              f" VDD every {step} um")


def check_pins(geometry, plan):
    bottom = plan["bottoms"][0]
    die = plan["die"]
    areas = {
        "logic region": (die[0], die[1], die[2], bottom),
        "register pocket": (die[0], plan["map"][3], plan["west"][0], die[3]),
        "gap top": (plan["west"][1], plan["tops"][0], plan["east"][0], die[3]),
    }
    seen = collections.Counter()
    for pin in geometry["pins"]:
        group = port_group(pin["name"])
        if group is None:
            fail("pins/group", f"pin {pin['name']} is in no port group")
            continue
        seen[group] += 1
        area = areas[area_of(node_region(group))]
        x = (pin["box"][0] + pin["box"][2]) / 2
        y = (pin["box"][1] + pin["box"][3]) / 2
        if not (area[0] <= x <= area[2] and area[1] <= y <= area[3]):
            fail("pins/region", f"pin {pin['name']} at ({x:.2f}, {y:.2f}) is outside its region {node_region(group)}")
    for group, _, _ in PORT_GROUPS:
        if not seen[group]:
            fail("pins/present", f"no pin of the {group} in the database")


# tracks across each cut line
def track_positions(layer, low, high):
    positions = []
    for origin, count, step in layer["tracks"]:
        first = max(0, int((low - origin) // step))
        for index in range(first, count):
            position = origin + index * step
            if position > high + 1e-6:
                break
            if position >= low - 1e-6:
                positions.append(round(position, 4))
    return sorted(set(positions))


def capacity(geometry, plan, settings, direction, windows):
    layers = geometry["layers"]
    names = list(layers)
    try:
        first = names.index(settings["MIN_ROUTING_LAYER"])
        last = names.index(settings["MAX_ROUTING_LAYER"])
    except ValueError:
        stop("config/layers", "routing layers not in the database")
    reserved_layer, reserved_pitch, reserved_every, reserved_index = settings["reserved"]
    core_origin = plan["core"][1]

    # The SRAM abstracts obstruct their layers over the whole macro, and the flow adds a full
    # Metal4 obstruction over each macro while the detailed router runs.
    blockages = collections.defaultdict(list)
    for macro in plan["macros"]:
        for name in set(macro["obstructed"]) | {"Metal4"}:
            blockages[name].append(("macro", macro["box"]))
    for shape in geometry["supply"]:
        blockages[shape["layer"]].append(("supply", shape["box"]))

    result = {}
    for name in names[first:last + 1]:
        layer = layers[name]
        upright = layer["direction"] == "VERTICAL"
        if upright != (direction == "upright"):
            continue
        if not layer["tracks"]:
            stop("geometry/tracks", f"{name} has no track grid")
        counts = collections.Counter()
        for x0, y0, x1, y1 in windows:
            across = (x0, x1) if upright else (y0, y1)
            along = (y0, y1) if upright else (x0, x1)
            tracks = track_positions(layer, *across)
            counts["grid"] += len(tracks)

            # reserved tracks, if the grid still holds any
            if name == reserved_layer:
                first_index = math.ceil((across[0] - core_origin) / reserved_pitch - 1e-6)
                last_index = math.floor((across[1] - core_origin) / reserved_pitch + 1e-6)
                nominal = last_index - first_index + 1
                counts["reserved"] += nominal - len(tracks)
                kept = []
                for position in tracks:
                    index = round((position - core_origin) / reserved_pitch)
                    on_grid = abs(position - core_origin - index * reserved_pitch) < 1e-3
                    if on_grid and index % reserved_every == reserved_index:
                        counts["reserved"] += 1
                        counts["grid"] -= 1
                    else:
                        kept.append(position)
                tracks = kept

            # straps and macros
            blocked = {}
            reach = layer["width"] / 2 + layer["spacing"]
            for kind, box in blockages.get(name, []):
                shape_across = (box[0], box[2]) if upright else (box[1], box[3])
                shape_along = (box[1], box[3]) if upright else (box[0], box[2])
                if shape_along[1] <= along[0] or shape_along[0] >= along[1]:
                    continue
                start = bisect.bisect_right(tracks, shape_across[0] - reach)
                end = bisect.bisect_left(tracks, shape_across[1] + reach)
                for position in tracks[start:end]:
                    if position not in blocked or kind == "macro":
                        blocked[position] = kind
            counts["supply"] += sum(1 for kind in blocked.values() if kind == "supply")
            counts["macro"] += sum(1 for kind in blocked.values() if kind == "macro")
            counts["free"] += len(tracks) - len(blocked)
        adjustment = settings["adjustments"].get(name, 0.0)
        counts["capacity"] = int(counts["free"] * (1.0 - adjustment))
        counts["adjustment"] = adjustment
        result[name] = counts
    return result


# report
def label(driver, loads):
    def short(node):
        return node.replace("u_parity.", "") if node.startswith("u_parity.") else node

    # both words of one accumulator read as the accumulator
    names = [short(node) for node in loads]
    merged = []
    for name in names:
        base = name.rsplit(" ", 1)[0]
        if name.endswith(" low") and f"{base} high" in names:
            merged.append(base)
        elif not (name.endswith(" high") and f"{base} low" in names):
            merged.append(name)
    if len(merged) > 3:
        return f"{short(driver)} to {len(merged)} units"
    return f"{short(driver)} to {', '.join(merged)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(REPOSITORY, "build", "flow", "3_3_place.odb"))
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "budget"))
    parser.add_argument("--config", default=os.path.join(REPOSITORY, "flow", "config.mk"))
    parser.add_argument("--design", default=os.path.join(REPOSITORY, "design.json"))
    parser.add_argument("--rst", help="write the tables of the specification to this file")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    settings = read_config(arguments.config)
    netlist = elaborate(arguments.design, arguments.work)
    nets = build_nets(netlist)
    geometry = dump_geometry(arguments.odb, arguments.work)
    plan = floorplan(geometry)
    lines = cut_lines(plan)
    print(f"database {arguments.odb}")
    report_straps(geometry)
    check_pins(geometry, plan)
    print(f"netlist {len(nets)} nets between nodes")

    # bits between each pair of nodes
    pairs = collections.Counter()
    for driver, loads in nets:
        for load in loads:
            pairs[tuple(sorted((driver, load)))] += 1
    print("\nnets between node pairs")
    for (first, second), count in sorted(pairs.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:5d}  {first} - {second}")

    # demand of each cut line, a net counted once where several of its loads lie beyond it
    demand = {name: collections.Counter() for name in CUT_ORDER}
    for driver, loads in nets:
        crossing = collections.defaultdict(list)
        for load in loads:
            path = route(node_region(driver), node_region(load))
            if path is None:
                stop("routes/missing",
                     f"no route from {node_region(driver)} ({driver}) to {node_region(load)} ({load})")
            for name in path:
                crossing[name].append(load)
        for name, beyond in crossing.items():
            demand[name][(driver, tuple(beyond))] += 1

    rows = []
    for name in CUT_ORDER:
        direction, windows = lines[name]
        tracks = capacity(geometry, plan, settings, direction, windows)
        total = sum(layer["capacity"] for layer in tracks.values())
        needed = sum(demand[name].values())
        share = needed / total if total else float("inf")
        rows.append((name, demand[name], tracks, total, needed, share))

        print(f"\ncut line: {name}")
        for (driver, loads), count in demand[name].most_common():
            print(f"  {count:5d}  {label(driver, loads)}")
        print(f"  {needed:5d}  total demand")
        for layer, counts in tracks.items():
            print(f"  {layer:10s} grid {counts['grid']:5d}  reserved {counts['reserved']:4d}"
                  f"  supply {counts['supply']:4d}  macros {counts['macro']:5d}  free {counts['free']:5d}"
                  f"  adjustment {counts['adjustment']:.2f}  capacity {counts['capacity']:5d}")
        if total == 0:
            fail(f"budget/{name}", "no track crosses the line")
        elif share > SHARE:
            fail(f"budget/{name}", f"demand {needed} is {100 * share:.1f}% of {total} tracks, over {100 * SHARE:.0f}%")
        else:
            print(f"PASS budget/{name} demand {needed} is {100 * share:.1f}% of {total} tracks")

    if arguments.rst:
        write_rst(arguments.rst, rows)
    if failures:
        print(f"\nrouting budget: {len(failures)} failed")
        sys.exit(1)
    print("\nrouting budget: every cut line within its share")


def write_rst(path, rows):
    def main_unit(node):
        match = re.match(r"^u_parity\.(u_acc\d) (low|high)$", node)
        return match.group(1) if match else node

    layers = [name for name in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
              if any(name in tracks for _, _, tracks, _, _, _ in rows)]
    out = [".. list-table::", "   :header-rows: 1", "",
           "   * - Cut line", "     - Nets"]
    out += [f"     - {name}" for name in layers]
    out += ["     - Share"]
    for name, demand, tracks, total, needed, share in rows:
        out.append(f"   * - {name[0].upper() + name[1:]}")
        out.append(f"     - {needed}")
        for layer in layers:
            out.append(f"     - {tracks[layer]['capacity']}" if layer in tracks else "     -")
        out.append(f"     - {100 * share:.0f}%")
    out.append("")

    for name, demand, tracks, total, needed, share in rows:
        if not needed:
            continue
        groups = collections.Counter()
        for (driver, loads), count in demand.items():
            targets = sorted({main_unit(load) for load in loads})
            text = f"{len(targets)} units" if len(targets) > 3 else ", ".join(targets)
            groups[f"{main_unit(driver)} to {text}"] += count
        out += [f".. list-table:: {name[0].upper() + name[1:]}", "   :header-rows: 1", "",
                "   * - Nets", "     - Count"]
        shown = groups.most_common(5)
        for what, count in shown:
            out += [f"   * - {what}", f"     - {count}"]
        rest = needed - sum(count for _, count in shown)
        if rest:
            out += ["   * - other", f"     - {rest}"]
        out += ["   * - Total", f"     - {needed}", ""]
    with open(path, "w") as output:
        output.write("\n".join(out))


if __name__ == "__main__":
    main()
