#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GROUPS = ["outline", "halos", "pins", "macros", "roots", "scan", "layers"]

PIN_SIDES = [
    (["smp_*", "sclk", "rst_n", "div_sync"], "west"),
    (["rec_*"], "east"),
    (["cfg_*"], "north"),
    (["scan_*"], "south"),
]
BANK_MASTER = "fakeregfile_128x64"
JITTER_MASTER = "fakeram7_256x32"
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}
SETTINGS = [
    "DIE_AREA", "CORE_AREA", "ROOT_GATES", "TABLE_CHANNEL", "MACRO_ROWS_HALO_X",
    "MACRO_ROWS_HALO_Y", "SCAN_CHAINS", "SCAN_DOMAIN_GATES", "SCAN_DOMAIN_PORTS",
    "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "POWER_MESH_LAYERS",
    "PDN_STRAPS", "IO_PLACER_H", "IO_PLACER_V", "MACRO_MASTERS", "SYNC_FIRST_STAGE_PATTERN",
    "TECH_LEF", "TABLE_MASTER",
]
OUTLINE_TOLERANCE = 0.001
OUTLINE_ASPECT = 1.5
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.05
ASPECT_TOLERANCE = 0.1
# The root gates sit side by side in the row through the core centre, their span
# centred within this many um of it
ROOT_SPAN = 3.0
CHANNEL_TOLERANCE = 1.0
FLUSH_TOLERANCE = 0.05
CENTRE_TOLERANCE = 0.1
PIN_LAYER = "M4"
# Unrotated orientations and the LEF symmetry each needs
ORIENTATION_SYMMETRY = {"N": set(), "FS": {"X"}, "FN": {"Y"}, "S": {"X", "Y"}}


class Failure(Exception):
    pass


# SETTINGS
def read_settings(path):
    if not os.path.exists(path):
        raise Failure(f"settings file {path} is missing")
    script = (
        "if {![info exists ::env(PLATFORM_DIR)]} {set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7}\n"
        f"if {{[catch {{source {{{path}}}}} message]}} {{puts stderr $message; exit 1}}\n"
        f"foreach name {{{' '.join(SETTINGS)}}} {{\n"
        "    if {[info exists $name]} {puts \"$name\\t[string map {\\n { }} [set $name]]\"}\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    return values


def setting(settings, name, kind=str):
    if name not in settings:
        raise Failure(f"setting {name} is missing")
    value = settings[name]
    return kind(value[0]) if len(value) == 1 else [kind(item) for item in value]


# LEF
def read_lef(paths):
    lef = {"directions": {}, "sizes": {}, "symmetry": {}, "pin_y": {}, "grid": None}
    for path in paths:
        master = pin = None
        use = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    lef["grid"] = float(words[1])
                elif words[0] == "MACRO":
                    master = words[1]
                    lef["directions"][master] = {}
                    lef["pin_y"][master] = {}
                elif master and words[0] == "SIZE":
                    lef["sizes"][master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "SYMMETRY":
                    lef["symmetry"][master] = set(words[1:])
                elif master and words[0] == "PIN":
                    pin, use, layer = words[1], "SIGNAL", None
                elif master and pin and words[0] == "DIRECTION":
                    lef["directions"][master][pin] = words[1]
                elif master and pin and words[0] == "USE":
                    use = words[1]
                elif master and pin and words[0] == "LAYER":
                    layer = words[1]
                elif master and pin and words[0] == "RECT" and use == "SIGNAL":
                    if pin not in lef["pin_y"][master]:
                        y0, y1 = float(words[-3]), float(words[-1])
                        lef["pin_y"][master][pin] = (layer, (y0 + y1) / 2.0)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return lef


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        raise Failure(f"DEF {path} is missing")
    with open(path) as stream:
        text = "\n".join(line.split("#", 1)[0] for line in stream)
    design = {"units": 1000, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special": defaultdict(set), "die": None, "routed_layers": set(), "tracks": {}}
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                 max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step, words[2]))
            elif words[0] == "TRACKS" and "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                design["tracks"][(words[1], layer)] = (int(words[2]), int(words[6]))
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5], status)
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = unescape(words[1])
            layer = rect = place = None
            if "LAYER" in words:
                at = words.index("LAYER")
                layer = words[at + 1]
                rect = [int(words[at + k]) for k in (3, 4, 7, 8)]
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            design["pins"][name] = (layer, rect, place)
        elif section == "NETS":
            name = unescape(words[1])
            members = []
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                members.append((unescape(match.group(1)), unescape(match.group(2))))
            design["nets"][name] = members
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
                design["routed_layers"].add(match.group(1))
        elif section == "SPECIALNETS":
            name = unescape(words[1])
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                design["special"][name].add(match.group(1))
    return design


def core_box(design):
    if not design["rows"]:
        raise Failure("the DEF has no rows to give the core")
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]),
            max(row[1] for row in design["rows"]) + row_height(design))


def row_height(design):
    ys = sorted({row[1] for row in design["rows"]})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    return min(steps) if steps else 270


def placed_box(component, sizes, units):
    master, place = component
    if place is None or master not in sizes:
        return None
    width, height = sizes[master]
    if place[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = place[0] / units, place[1] / units
    return (x, y, x + width, y + height)


def macros_of(design, settings):
    masters = setting(settings, "MACRO_MASTERS")
    masters = masters if isinstance(masters, list) else [masters]
    return {name: comp for name, comp in design["components"].items() if comp[0] in masters}


# CHECKS
def check_outline(design, settings, sizes, result, drop_in=False):
    units = design["units"]
    core = [value / units for value in core_box(design)]
    if design["die"] is None:
        raise Failure("the DEF has no die area")
    die = [value / units for value in design["die"]]
    for label, box, name in (("die", die, "DIE_AREA"), ("core", core, "CORE_AREA")):
        fixed = setting(settings, name, float)
        result.check("outline", all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(box, fixed)),
                     f"{label} ({' '.join(f'{value:.3f}' for value in box)}) is the fixed"
                     f" {name} ({' '.join(f'{value:.3f}' for value in fixed)})")
    x0, y0, x1, y1 = core
    width, height = x1 - x0, y1 - y0
    result.check("outline", abs(width / height - OUTLINE_ASPECT) <= ASPECT_TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um, width over height {width / height:.2f}"
                 f" against {OUTLINE_ASPECT:.2f}")
    area = 0.0
    for name, (master, place) in design["components"].items():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            raise Failure(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (width * height)
    if drop_in:
        # A drop-in keeps another release's outline, so only a netlist that overfills it fails.
        result.check("outline", utilization - UTILIZATION <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.2f}% of the fixed core against at most {UTILIZATION:.1f}%"
                     f" for a drop-in")
    else:
        result.check("outline", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.2f}% of the fixed core against {UTILIZATION:.1f}%")


def check_root_gates(design, settings, sizes, result):
    units = design["units"]
    x0, y0, x1, y1 = core_box(design)
    names = setting(settings, "ROOT_GATES")
    names = names if isinstance(names, list) else [names]
    components = design["components"]
    missing = [name for name in names if name not in components or components[name][1] is None]
    result.check("roots", not missing, f"{len(names) - len(missing)} of {len(names)} root gates placed"
                 + (f", missing {' '.join(missing)}" if missing else ""))
    places = [components[name][1] for name in names if name not in missing]
    for name in names:
        if name not in missing:
            status = components[name][1][3]
            result.check("roots", status == "FIXED", f"{name} is {status}, expected FIXED")
    if not places:
        return
    row = row_height(design)
    boxes = [placed_box(components[name], sizes, units) for name in names if name not in missing]
    if None in boxes:
        raise Failure("a root gate has no LEF size")
    same_row = len({place[1] for place in places}) == 1
    centre_x, centre_y = (x0 + x1) / 2.0 / units, (y0 + y1) / 2.0 / units
    off_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0 - centre_x
    off_y = boxes[0][1] - centre_y
    result.check("roots", same_row and abs(off_x) <= ROOT_SPAN and -row / units < off_y <= 0,
                 f"root gates {'in one row' if same_row else 'in several rows'},"
                 f" {off_x:+.3f} um and {off_y:+.3f} um from the core centre")


def check_halos(design, settings, sizes, result):
    halo_x = setting(settings, "MACRO_ROWS_HALO_X", float)
    halo_y = setting(settings, "MACRO_ROWS_HALO_Y", float)
    units = design["units"]
    keepouts = []
    for name, component in macros_of(design, settings).items():
        box = placed_box(component, sizes, units)
        if box is None:
            raise Failure(f"macro {name} is not placed")
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    if not keepouts:
        raise Failure("no macros in the DEF")
    masters = setting(settings, "MACRO_MASTERS")
    intruders = []
    for name, component in design["components"].items():
        if component[0] in masters:
            continue
        box = placed_box(component, sizes, units)
        if box is None:
            continue
        for macro, keepout in keepouts:
            if (box[0] < keepout[2] - 1e-3 and keepout[0] < box[2] - 1e-3
                    and box[1] < keepout[3] - 1e-3 and keepout[1] < box[3] - 1e-3):
                intruders.append(f"{name} near {macro}")
                break
    result.check("halos", not intruders,
                 f"{len(intruders)} cells inside a macro halo of {halo_x} x {halo_y} um"
                 + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(design, result):
    if not design["pins"]:
        raise Failure("the DEF has no pins")
    x0, y0, x1, y1 = design["die"]
    sides = {}
    for name, (layer, rect, place) in design["pins"].items():
        if place is None or rect is None:
            sides[name] = "unplaced"
            continue
        px0 = place[0] + min(rect[0], rect[2])
        px1 = place[0] + max(rect[0], rect[2])
        py0 = place[1] + min(rect[1], rect[3])
        py1 = place[1] + max(rect[1], rect[3])
        if px0 <= x0:
            sides[name] = "west"
        elif px1 >= x1:
            sides[name] = "east"
        elif py0 <= y0:
            sides[name] = "south"
        elif py1 >= y1:
            sides[name] = "north"
        else:
            sides[name] = "inside"
    for patterns, side in PIN_SIDES:
        names = [name for name in sides if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        wrong = [f"{name} ({sides[name]})" for name in sorted(names) if sides[name] != side]
        result.check("pins", names and not wrong,
                     f"{' '.join(patterns)} on the {side} edge: {len(names)} pins"
                     + (f", misplaced {', '.join(wrong[:5])}" if wrong else ""))
    west = [name for name in sides if sides[name] == "west"]
    middle = (y0 + y1) / 2.0
    span = (y1 - y0) / 4.0
    far = [name for name in west if abs(design["pins"][name][2][1] - middle) > span]
    result.check("pins", not far,
                 f"west pins within the middle half of the edge"
                 + (f", outside it {', '.join(sorted(far)[:5])}" if far else ""))


def check_macro_grid(design, macros, lef, result):
    units = design["units"]
    if lef["grid"] is None:
        raise Failure("the technology LEF gives no manufacturing grid")
    grid = round(lef["grid"] * units)
    if ("Y", PIN_LAYER) not in design["tracks"]:
        raise Failure(f"the DEF has no {PIN_LAYER} tracks")
    origin, pitch = design["tracks"][("Y", PIN_LAYER)]
    for name, (master, place) in sorted(macros.items()):
        x, y, orient = place[0], place[1], place[2]
        result.check("macros", x % grid == 0 and y % grid == 0,
                     f"{name} on the manufacturing grid ({x / units:.3f}, {y / units:.3f})")
        symmetry = lef["symmetry"].get(master, set())
        legal = orient in ORIENTATION_SYMMETRY and ORIENTATION_SYMMETRY[orient] <= symmetry
        result.check("macros", legal, f"{name} orientation {orient} is legal"
                     f" (symmetry {' '.join(sorted(symmetry)) or 'none'}, pins on {PIN_LAYER})")
        pins = {pin: pin_y for pin, (layer, pin_y) in lef["pin_y"].get(master, {}).items()
                if layer == PIN_LAYER}
        height = round(lef["sizes"][master][1] * units)
        off = []
        for pin, pin_y in sorted(pins.items()):
            local = round(pin_y * units)
            absolute = y + (height - local if orient in ("S", "FS") else local)
            if not legal or (absolute - origin) % pitch:
                off.append(pin)
        result.check("macros", pins and not off,
                     f"{name} pins on {PIN_LAYER} tracks: {len(pins) - len(off)} of {len(pins)}"
                     + (f", off track {' '.join(off[:3])}" if off else ""))


def check_macros(design, settings, lef, result):
    sizes = lef["sizes"]
    units = design["units"]
    cx0, cy0, cx1, cy1 = [value / units for value in core_box(design)]
    centre = (cx0 + cx1) / 2.0
    channel = setting(settings, "TABLE_CHANNEL", float)
    table_master = setting(settings, "TABLE_MASTER")
    macros = macros_of(design, settings)
    tables, banks, jitter = {}, {}, []
    for name, component in macros.items():
        box = placed_box(component, sizes, units)
        if box is None:
            raise Failure(f"macro {name} is not placed")
        orient = component[1][2]
        if component[0] == table_master:
            tables[int(re.search(r"u_interp_(\d+)", name).group(1))] = (name, box, orient)
        elif component[0] == BANK_MASTER:
            banks[int(re.search(r"u_bank_(\d+)", name).group(1))] = (name, box, orient)
        elif component[0] == JITTER_MASTER:
            jitter.append((name, box, orient))
    result.check("macros", sorted(tables) == list(range(8)) and sorted(banks) == list(range(8))
                 and len(jitter) == 1,
                 f"{len(tables)} coefficient tables, {len(banks)} delay banks, {len(jitter)} jitter table")
    check_macro_grid(design, macros, lef, result)

    # Coefficient tables: rows flush north (0-3) and south (4-7) west of the jitter table,
    # facing pairs MY beside R0
    west_part = min([box[0] for name, box, orient in jitter] + [cx1])
    for index, (name, box, orient) in sorted(tables.items()):
        north = index < 4
        flush = abs(box[3] - cy1) if north else abs(box[1] - cy0)
        result.check("macros", flush <= FLUSH_TOLERANCE and box[2] <= west_part + FLUSH_TOLERANCE,
                     f"{name} flush with the {'north' if north else 'south'} edge west of the"
                     f" jitter table ({box[0]:.2f}, {box[1]:.2f})")
        expected = "FN" if index % 2 == 0 else "N"
        result.check("macros", orient == expected,
                     f"{name} orientation {orient}, expected {expected}"
                     f" ({'MY' if expected == 'FN' else 'R0'})")
    for first in range(0, 8, 2):
        if first not in tables or first + 1 not in tables:
            continue
        left, right = tables[first], tables[first + 1]
        gap = right[1][0] - left[1][2]
        facing = left[2] in PINS_EAST and right[2] in PINS_WEST
        result.check("macros", facing and abs(gap - channel) <= CHANNEL_TOLERANCE,
                     f"tables {first} and {first + 1} face a {gap:.2f} um channel"
                     f" (pins {'facing' if facing else 'not facing'})")

    # Delay line: columns of two in the east half, facing pairs
    for index, (name, box, orient) in sorted(banks.items()):
        column = index % 4
        facing = orient in (PINS_EAST if column % 2 == 0 else PINS_WEST)
        result.check("macros", facing and box[0] >= centre,
                     f"{name} in the east half with its pins towards its partner ({orient})")
    for column in range(4):
        pair = [banks[index] for index in (column, column + 4) if index in banks]
        if len(pair) == 2:
            result.check("macros", abs(pair[0][1][0] - pair[1][1][0]) <= FLUSH_TOLERANCE
                         and pair[0][1][1] > pair[1][1][1],
                         f"delay banks {column} and {column + 4} form column {column}")
    for name, box, orient in jitter:
        offset = (box[0] + box[2]) / 2.0 - centre
        result.check("macros", abs(box[1] - cy0) <= FLUSH_TOLERANCE
                     and abs(offset) <= (cx1 - cx0) * CENTRE_TOLERANCE,
                     f"{name} flush south, {offset:+.2f} um from the centre line")


def check_scan(design, settings, directions, result):
    chains_expected = setting(settings, "SCAN_CHAINS", int)
    gates = dict(zip(*[iter(setting(settings, "SCAN_DOMAIN_GATES"))] * 2))
    ports = dict(zip(*[iter(setting(settings, "SCAN_DOMAIN_PORTS"))] * 2))
    components = design["components"]
    net_of_pin = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of_pin[member] = net

    def direction(inst, pin):
        master = components.get(inst, (None,))[0]
        return directions.get(master, {}).get(pin, "")

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def domain(net, depth=0):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin in ports:
                return ports[pin]
        source = driver(net)
        if source is None or depth > 64:
            return None
        inst = source[0]
        for gate_domain, gate in gates.items():
            if gate in inst:
                return gate_domain
        master = components[inst][0]
        inputs = [pin for pin, kind in directions.get(master, {}).items() if kind == "INPUT"]
        if "CLK" in inputs:
            inputs = ["CLK"]
        for pin in inputs:
            if (inst, pin) in net_of_pin:
                return domain(net_of_pin[(inst, pin)], depth + 1)
        return None

    chains = []
    index = 0
    while f"scan_in[{index}]" in design["pins"] or ("PIN", f"scan_in[{index}]") in net_of_pin:
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        flops = []
        seen = set()
        ended = False
        while net is not None and net not in seen:
            seen.add(net)
            # Repair may have put buffers or inverters between a flop and the next one.
            frontier = [net]
            loads = []
            for _ in range(16):
                members = [member for each in frontier for member in design["nets"].get(each, [])]
                loads = [inst for inst, pin in members if pin == "SI"]
                if ("PIN", f"scan_out[{index}]") in members:
                    ended = True
                if loads or ended:
                    break
                frontier = [net_of_pin.get((inst, "Y")) for inst, pin in members
                            if pin == "A" and re.match(r"(BUF|INV|HB)", components[inst][0])]
                frontier = [each for each in frontier if each]
            if ended or len(loads) != 1:
                break
            flops.append(loads[0])
            net = net_of_pin.get((loads[0], "QN"))
        domains = {domain(net_of_pin.get((flop, "CLK"))) for flop in flops}
        chains.append((index, flops, domains, ended))
        index += 1
    result.check("scan", len(chains) == chains_expected,
                 f"{len(chains)} scan chains, expected {chains_expected}")
    for index, flops, domains, ended in chains:
        result.check("scan", ended and flops,
                     f"chain {index} runs from scan_in[{index}] to scan_out[{index}]"
                     f" through {len(flops)} flops")
        result.check("scan", len(domains) == 1 and None not in domains,
                     f"chain {index} stays in one clock domain ({', '.join(sorted(map(str, domains)))})"
                     + ("" if len(domains) == 1 else ": the chain mixes domains"))
    first_stage = setting(settings, "SYNC_FIRST_STAGE_PATTERN")
    for index, flops, domains, ended in chains:
        if flops:
            result.check("scan", not fnmatch.fnmatchcase(flops[-1], first_stage),
                         f"chain {index} ends on {flops[-1]}, not a synchronizer's first stage")
    lengths = defaultdict(list)
    for index, flops, domains, ended in chains:
        if len(domains) == 1:
            lengths[next(iter(domains))].append(len(flops))
    for domain_name, counts in sorted(lengths.items(), key=lambda item: str(item[0])):
        result.check("scan", max(counts) - min(counts) <= 1,
                     f"{domain_name} chains balanced: {' '.join(map(str, counts))} flops")
    scan_flops = [name for name, comp in components.items()
                  if "SI" in directions.get(comp[0], {})]
    chained = sum(len(flops) for _, flops, _, _ in chains)
    result.check("scan", chained == len(scan_flops),
                 f"{chained} of {len(scan_flops)} scan flops are in a chain")


def check_layers(design, settings, result):
    top = setting(settings, "MAX_ROUTING_LAYER")
    low = setting(settings, "MIN_ROUTING_LAYER")
    clock_low = setting(settings, "MIN_CLK_ROUTING_LAYER")
    mesh = setting(settings, "POWER_MESH_LAYERS")
    mesh = mesh if isinstance(mesh, list) else [mesh]
    def number(layer):
        return int(layer.lstrip("M"))

    result.check("layers", top == "M7" and 1 <= number(low) <= number(clock_low) <= 7,
                 f"signal routing {low}-{top}, clock from {clock_low}: MAX_ROUTING_LAYER must be M7")
    result.check("layers", sorted(mesh) == ["M8", "M9"], f"power mesh on {' '.join(mesh)}")
    straps = setting(settings, "PDN_STRAPS")
    strap_layers = straps[0::5]
    result.check("layers", {"M8", "M9"} <= set(strap_layers)
                 and all(number(layer) <= 9 for layer in strap_layers),
                 f"straps on {' '.join(strap_layers)}")
    pin_layers = {setting(settings, "IO_PLACER_H"), setting(settings, "IO_PLACER_V")}
    result.check("layers", all(number(layer) <= 7 for layer in pin_layers),
                 f"pins on {' '.join(sorted(pin_layers))}")
    if design is None:
        raise Failure("no DEF to check the layers of")
    signal_pins = {layer for name, (layer, rect, place) in design["pins"].items()
                   if name not in ("VDD", "VSS") and layer}
    high = sorted(layer for layer in signal_pins | design["routed_layers"] if number(layer) > 7)
    result.check("layers", not high, "signal pins and wires on M1-M7"
                 + (f", found {' '.join(high)}" if high else ""))
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        result.check("layers", {"M8", "M9"} <= layers,
                     f"{net} mesh on M8 and M9 (layers {' '.join(sorted(layers))})")


# RUN
class Result:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failures = []
        self.quiet = quiet

    def check(self, group, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append((group, message))
        if not self.quiet:
            print(f"{'PASS' if condition else 'FAIL'}  {group:8s} {message}")

    def note(self, group, message):
        if not self.quiet:
            print(f"NOTE  {group:8s} {message}")


def run(groups, settings_path, floorplan_path, placed_path, platform_dir, result, drop_in=False):
    try:
        settings = read_settings(settings_path)
    except Failure as error:
        for group in groups:
            result.check(group, False, str(error))
        return
    lef_files = sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    masters = settings.get("MACRO_MASTERS", [])
    lef_files += [os.path.join(platform_dir, "lef", f"{master}.lef") for master in masters]
    tech_lef = settings.get("TECH_LEF", [""])[0]
    lef = read_lef([path for path in [tech_lef] + lef_files if os.path.exists(path)])
    directions, sizes = lef["directions"], lef["sizes"]
    designs = {}

    def load(path):
        if path not in designs:
            designs[path] = read_def(path)
        return designs[path]

    for group in groups:
        try:
            if group == "outline":
                check_outline(load(floorplan_path), settings, sizes, result, drop_in)
            elif group == "halos":
                check_halos(load(placed_path), settings, sizes, result)
            elif group == "pins":
                check_pins(load(placed_path), result)
            elif group == "macros":
                check_macros(load(placed_path), settings, lef, result)
            elif group == "roots":
                check_root_gates(load(placed_path), settings, sizes, result)
            elif group == "scan":
                check_scan(load(placed_path), settings, directions, result)
            elif group == "layers":
                check_layers(load(placed_path) if placed_path else None, settings, result)
        except (Failure, KeyError, ValueError, IndexError, AttributeError, ZeroDivisionError) as error:
            result.check(group, False, f"could not run: {error}")


def run_cases(case_dir, settings_path, platform_dir):
    """Each case must fail every check named on its '# expect: GROUP TEXT' lines."""
    ok = True
    cases = sorted(glob.glob(os.path.join(case_dir, "*")))
    if not cases:
        print(f"FAIL  cases    no cases in {case_dir}")
        return False
    for case in cases:
        with open(case) as stream:
            expected = re.findall(r"^#\s*expect:\s*(\w+)\s+(.+?)\s*$", stream.read(), re.M)
        if not expected:
            print(f"FAIL  cases    {os.path.basename(case)} names no expected failure")
            ok = False
            continue
        groups = sorted({group for group, _ in expected})
        result = Result(quiet=True)
        if case.endswith(".tcl"):
            run(groups, case, None, None, platform_dir, result)
        else:
            run(groups, settings_path, case, case, platform_dir, result)
        for group, text in expected:
            found = any(g == group and text in message for g, message in result.failures)
            ok &= found
            print(f"{'PASS' if found else 'FAIL'}  cases    {os.path.basename(case)} fails {group}"
                  f" on '{text}'")
    return ok


def main():
    build = os.environ.get("FLOW_BUILD", os.path.join(ROOT, "build", "pnr"))
    parser = argparse.ArgumentParser(
        description="Holds the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--floorplan", default=os.path.join(build, "2_floorplan.def"))
    parser.add_argument("--placed", default=os.path.join(build, "4_place.def"))
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--only", default=",".join(GROUPS), help="comma-separated groups")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "floorplan"),
                        help="folder of bad cases that must fail; 'none' skips them")
    parser.add_argument("--drop-in", action="store_true",
                        help="the outline is another release's, so utilization is bounded from above only")
    args = parser.parse_args()

    cases_ok = True
    if args.cases != "none":
        cases_ok = run_cases(args.cases, args.settings, args.platform)
    result = Result()
    run([group for group in args.only.split(",") if group], args.settings, args.floorplan,
        args.placed, args.platform, result, args.drop_in)
    failed = len(result.failures) + (0 if cases_ok else 1)
    print(f"{result.passed + (1 if cases_ok else 0)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
