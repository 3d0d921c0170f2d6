import collections
import re

# UNITS
# Register name patterns of each unit, first match wins, as the layout picture colours them
UNITS = [
    ("input stage", ["u_samples.u_input."]),
    ("window", ["u_samples.u_window."]),
    ("phase distribution", ["u_samples.u_distribution."]),
    ("clock and reset", ["u_clock.", "u_run.", ".u_run_gate."]),
    ("interpolators", ["u_samples."]),
    ("phase detector", ["u_records.u_detector.", "u_records.u_votes."]),
    ("loop", ["u_loop."]),
    ("packer", ["u_records.u_packer."]),
    ("record crossing", ["u_records.u_crossing."]),
    ("delay line", ["u_records.u_delay."]),
    ("output stage", ["u_records.u_output."]),
    ("register block", ["u_registers.", "u_table_access."]),
]
CONTROL_UNITS = {"clock and reset", "loop", "record crossing", "delay line", "register block"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACRO_PREFIX = "fake"
UNIT_PASSES = 60

# CLOCKS
# Root cells of the four clocks, and the clock input of the cells that a tree passes
ROOTS = {
    "u_clock.u_gate_sclk.u_icg": "sclk",
    "u_clock.u_gate_hclk.u_icg": "hclk",
    "u_clock.u_gate_qclk.u_icg": "qclk",
    "u_clock.u_cfg_mux.u_cell": "cfg_clk",
}
TREE_INPUTS = [("BUF", "A"), ("CKINV", "A"), ("INV", "A"), ("ICG", "CLK")]
TREE_DEPTH = 40

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


class Layout:
    def __init__(self):
        self.dbu = None
        self.cells = {}  # name: (master, x, y), x and y None when unplaced
        self.orients = {}
        self.nets = {}  # name: [(instance, pin)]
        self.ports = collections.defaultdict(list)  # net: [port]
        self.special = collections.defaultdict(list)  # special net: [(instance, pin)], wildcards left out


# LEF
def read_pins(lef_files):
    """Direction and use of every pin, by (macro, pin)"""
    directions = {}
    uses = {}
    for lef in lef_files:
        macro = None
        pin = None
        with open(lef) as stream:
            for number, line in enumerate(stream, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "PIN", "DIRECTION", "USE") and (len(words) < 2 or words[1] == ";"):
                    raise ParseError(f"{lef}:{number}: {line.strip()}")
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    directions[(macro, pin)] = None
                    uses[(macro, pin)] = "SIGNAL"
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "USE" and macro and pin:
                    uses[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return {key: (directions[key], uses[key]) for key in directions}


def read_pin_directions(lef_files):
    return {key: direction for key, (direction, use) in read_pins(lef_files).items()}


def read_macro_pins(lef_files, masters):
    """Size of every master, and pin centres of the named macros, in microns"""
    sizes = {}
    pins = {}
    for lef in lef_files:
        macro = None
        pin = None
        with open(lef) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "MACRO":
                        macro = words[1]
                    elif macro and words[0] == "SIZE":
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif macro in masters and words[0] == "PIN":
                        pin = words[1]
                    elif macro in masters and pin and words[0] == "RECT" and (macro, pin) not in pins:
                        x0, y0, x1, y1 = map(float, words[1:5])
                        pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
                except (IndexError, ValueError):
                    raise ParseError(f"{lef}:{number}: {line.strip()}")
    return sizes, pins


# DEF
def read_def(path):
    """Units, components, nets and ports of a DEF. Routing is skipped."""
    layout = Layout()
    sections = ("COMPONENTS", "NETS", "SPECIALNETS")
    ended = set()
    section = None
    words = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line_words = line.split()
            if not line_words:
                continue
            if words is None:
                if line_words[0] == "UNITS" and section is None:
                    try:
                        layout.dbu = int(line_words[3])
                    except (IndexError, ValueError):
                        raise ParseError(f"{path}:{number}: {line.strip()}")
                    continue
                if line_words[0] in sections and section is None:
                    section = line_words[0]
                    continue
                if line_words[0] == "END" and line_words[1:2] == [section]:
                    ended.add(section)
                    section = None
                    continue
                if section is None:
                    continue
                if line_words[0] != "-":
                    raise ParseError(f"{path}:{number}: expected a statement of {section}: {line.strip()}")
                words = []
                start = number
                options = False

            # Nets keep their connections only, which end at the first option
            if section == "COMPONENTS":
                words.extend(line_words)
            elif not options:
                for word in line_words:
                    if word in ("+", ";"):
                        options = True
                        break
                    words.append(word)
            if not line_words[-1].endswith(";"):
                continue
            if section == "COMPONENTS":
                read_component(layout, words, f"{path}:{start}")
            else:
                read_net(layout, section, words, f"{path}:{start}")
            words = None

    if words is not None:
        raise ParseError(f"{path}:{start}: statement without its closing semicolon")
    for section in ("COMPONENTS", "NETS"):
        if section not in ended:
            raise ParseError(f"{path}: no complete {section} section")
    if layout.dbu is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS line")
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance not in layout.cells:
                raise ParseError(f"{path}: net {net} names {instance} {pin}, which is not a component")
    return layout


def read_component(layout, words, where):
    if len(words) < 4 or words[-1] != ";":
        raise ParseError(f"{where}: component {' '.join(words[:3])}")
    name, master = words[1], words[2]
    x = y = orient = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            place = words[index + 1:index + 6]
            if (len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS
                    or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2])):
                raise ParseError(f"{where}: placement of {name}: {' '.join(words[index:index + 6])}")
            x, y, orient = int(place[1]), int(place[2]), place[4]
    if name in layout.cells:
        raise ParseError(f"{where}: component {name} appears twice")
    layout.cells[name] = (master, x, y)
    layout.orients[name] = orient


def read_net(layout, section, words, where):
    if len(words) < 2 or (len(words) - 2) % 4:
        raise ParseError(f"{where}: connections of net {' '.join(words[1:2])}")
    name = words[1]
    pins = []
    for index in range(2, len(words), 4):
        opening, instance, pin, closing = words[index:index + 4]
        if opening != "(" or closing != ")":
            raise ParseError(f"{where}: connection of net {name}: {' '.join(words[index:index + 4])}")
        if instance == "PIN" and section == "NETS":
            layout.ports[name].append(pin)
        elif instance not in ("PIN", "*"):
            pins.append((instance, pin))
    if section == "SPECIALNETS":
        layout.special[name].extend(pins)
    elif name in layout.nets:
        raise ParseError(f"{where}: net {name} appears twice")
    else:
        layout.nets[name] = pins


# UNIT ASSIGNMENT
# A cell without a register name takes the unit of most of its loads, else of its drivers,
# as soon as a neighbour has one, in the order of the DEF. The layout picture
# (flow/picture.tcl) instead takes loads in every pass before drivers and reads signal nets
# only. On the release 1.1 layout it puts 6,168 cells in the control units and this order
# 6,466. The spare plan was made with this order, and a check of the plan must use it too.
def unit_of_name(name):
    for unit, patterns in UNITS:
        for pattern in patterns:
            if name.startswith(pattern) or (pattern.startswith(".") and pattern in name):
                return unit
    return None


def assign_units(cells, nets, directions):
    """Unit of each cell, clock tree buffers (clkbuf_*) left out"""
    unit = {}
    for name in cells:
        found = unit_of_name(name)
        if found:
            unit[name] = found
    loads_of = collections.defaultdict(list)
    drivers_of = collections.defaultdict(list)
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if directions.get((cells[inst][0], pin)) == "OUTPUT"]
        loads = [inst for inst, pin in pins if directions.get((cells[inst][0], pin)) == "INPUT"]
        for driver in drivers:
            loads_of[driver].extend(loads)
        for load in loads:
            drivers_of[load].extend(drivers)
    open_cells = [name for name, (master, x, y) in cells.items()
                  if name not in unit and not master.startswith(PHYSICAL) and not master.startswith(MACRO_PREFIX)
                  and not name.startswith("clkbuf_")]
    for _ in range(UNIT_PASSES):
        changed = False
        for name in open_cells:
            if name in unit:
                continue
            for neighbours in (loads_of[name], drivers_of[name]):
                votes = collections.Counter(unit[other] for other in neighbours if other in unit)
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed = True
                    break
        if not changed:
            break
    return unit


# CLOCK TRACING
class ClockTrace:
    def __init__(self, cells, nets, directions):
        self.cells = cells
        self.driver_of = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if directions.get((cells[inst][0], pin)) == "OUTPUT":
                    self.driver_of[net] = inst
        self.net_of_pin = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}

    def clock_of(self, net):
        """The clock whose root cell the net reaches up the tree, else None"""
        for _ in range(TREE_DEPTH):
            inst = self.driver_of.get(net)
            if inst is None:
                return None
            if inst in ROOTS:
                return ROOTS[inst]
            master = self.cells[inst][0]
            inputs = [pin for prefix, pin in TREE_INPUTS if master.startswith(prefix)]
            if not inputs:
                return None
            net = self.net_of_pin.get((inst, inputs[0]))
        return None
