#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from layout_netlist import CONTROL_UNITS, MACRO_PREFIX, PHYSICAL, ROOTS, ClockTrace, ParseError, \
    assign_units, read_def, read_pins

DISTANCE_UM = 30.0
TIE_CELLS = {"low": "tielo", "high": "tiehi"}
SCAN_PINS = {"SE", "SI"}
FLOPS = ("DFF", "SDF")

# The high net of a group ties 16 inputs (NAND2, AND2, AOI21, AO22 and AO32), the most that
# the cell list puts on one tie cell. A longer list must raise this on purpose.
TIE_FANOUT_LIMIT = 16


class Failure(Exception):
    pass


# TABLES
def table_rows(path, columns):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != columns:
                raise Failure(f"{path}:{number}: {len(words)} columns where {columns} are expected")
            rows.append((f"{path}:{number}", words))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_cell_list(path):
    kinds = {}
    for where, (kind, master, tie) in table_rows(path, 3):
        if kind in kinds:
            raise Failure(f"{where}: kind {kind} appears twice")
        if tie not in ("low", "high", "-"):
            raise Failure(f"{where}: tie {tie} is not low, high or -")
        kinds[kind] = (master, tie)
    for tie, kind in TIE_CELLS.items():
        if kinds.get(kind, (None, None))[1] != "-":
            raise Failure(f"{path}: no tie cell {kind} with - in the tie column")
    for kind, (master, tie) in kinds.items():
        if tie == "-" and kind not in TIE_CELLS.values():
            raise Failure(f"{path}: {kind} has no tie but is not a tie cell")
    return kinds


def read_group_table(path):
    groups = {}
    for where, (name, x, y, clock, serves) in table_rows(path, 5):
        if not re.fullmatch(r"g\d+", name) or name in groups:
            raise Failure(f"{where}: group name {name} is malformed or repeated")
        if clock not in ROOTS.values():
            raise Failure(f"{where}: clock {clock} of group {name} is not one of {', '.join(ROOTS.values())}")
        try:
            groups[name] = (float(x), float(y), clock, serves)
        except ValueError:
            raise Failure(f"{where}: place {x} {y} of group {name} is not a number")
    return groups


# A used tie pin: the spare tie cell, its net and the functional pin that the net now holds
def read_used_list(path):
    used = []
    for where, (cell, net, pin, distance) in table_rows(path, 4):
        if not cell.startswith("spare_") or "/" not in pin:
            raise Failure(f"{where}: {cell} is no spare or {pin} is no instance pin")
        inst, pin_name = pin.rsplit("/", 1)
        try:
            used.append((where, cell, net, inst, pin_name, float(distance)))
        except ValueError:
            raise Failure(f"{where}: distance {distance} is not a number")
    return used


# CHECK
class SpareCheck:
    def __init__(self, layout, pins, groups, kinds, used=()):
        self.layout = layout
        self.cells = layout.cells
        self.pins = pins
        self.groups = groups
        self.kinds = kinds
        self.failures = []
        self.figures = []
        self.used = used
        self.used_cells = {cell for where, cell, net, inst, pin, distance in used}
        self.by_master = collections.defaultdict(list)
        for (macro, pin), (direction, use) in pins.items():
            self.by_master[macro].append((pin, direction, use))
        self.net_of_pin = {}
        for nets in (layout.nets, layout.special):
            for net, connections in nets.items():
                for inst, pin in connections:
                    if not inst.startswith("spare_"):
                        continue
                    if (inst, pin) in self.net_of_pin:
                        self.fail(f"{inst}: pin {pin} is on {self.net_of_pin[(inst, pin)]} and on {net}")
                    self.net_of_pin[(inst, pin)] = net
        self.trace = ClockTrace(self.cells, layout.nets, {key: value[0] for key, value in pins.items()})

    def fail(self, message):
        self.failures.append(f"FAIL {message}")

    def master_pins(self, master, direction, use=None):
        return sorted(pin for pin, pin_direction, pin_use in self.by_master[master]
                      if pin_direction == direction and (use is None or pin_use == use))

    def spare_name(self, group, kind):
        return f"spare_{group}_{kind}"

    def run(self):
        self.check_cells()
        self.check_used()
        self.check_ties()
        self.check_outputs()
        self.check_flops()
        self.check_distance()

    # GROUPS AND CELLS
    def check_cells(self):
        expected = {self.spare_name(group, kind) for group in self.groups for kind in self.kinds}
        spares = sorted(name for name in self.cells if name.startswith("spare_"))
        for group, (x, y, clock, serves) in self.groups.items():
            if serves != "control" and not self.cells.get(serves, ("",))[0].startswith(MACRO_PREFIX):
                self.fail(f"group {group}: serves {serves}, which is no SRAM of the layout")
            names = [self.spare_name(group, kind) for kind in self.kinds]
            if not any(name in self.cells for name in names):
                self.fail(f"group {group}: missing, the layout has no spare_{group}_* cell")
                continue
            for kind, (master, tie) in self.kinds.items():
                name = self.spare_name(group, kind)
                if name not in self.cells:
                    self.fail(f"group {group}: no {name} ({master})")
                elif self.cells[name][0] != master:
                    self.fail(f"{name}: master {self.cells[name][0]}, the list gives {master}")
                elif self.cells[name][1] is None:
                    self.fail(f"{name}: not placed")
        for name in spares:
            if name not in expected:
                self.fail(f"{name}: a spare cell that the tables do not name")
        if len(spares) != len(expected):
            self.fail(f"spare cells: {len(spares)} in the layout, {len(self.groups)} groups of "
                      f"{len(self.kinds)} make {len(expected)}")
        for (inst, pin), net in self.net_of_pin.items():
            if inst in self.cells and (self.cells[inst][0], pin) not in self.pins:
                self.fail(f"{inst}: net {net} names pin {pin}, which {self.cells[inst][0]} does not have")
        self.figures.append(f"spare_groups {len(self.groups)}")
        self.figures.append(f"spare_cells {len(spares)}")

    # USED TIE PINS
    # Only a tie cell may be used, and each listed pin must be on the net that its tie cell
    # drives, at the distance listed.
    def check_used(self):
        dbu = self.layout.dbu
        for where, cell, net, inst, pin, distance in self.used:
            if cell not in self.cells:
                self.fail(f"{where}: used spare {cell} is not in the layout")
                continue
            kind = cell.rsplit("_", 1)[-1]
            if kind not in TIE_CELLS.values():
                self.fail(f"{where}: used spare {cell} is no tie cell")
                continue
            tie_pins = self.master_pins(self.cells[cell][0], "OUTPUT")
            if not any(self.net_of_pin.get((cell, tie_pin)) == net for tie_pin in tie_pins):
                self.fail(f"{where}: {cell} does not drive {net}")
            if (inst, pin) not in set(self.layout.nets.get(net, [])):
                self.fail(f"{where}: {inst} {pin} is not on {net}")
                continue
            if inst not in self.cells or self.cells[inst][1] is None or self.cells[cell][1] is None:
                self.fail(f"{where}: {inst} or {cell} is not placed")
                continue
            measured = (abs(self.cells[inst][1] - self.cells[cell][1]) + abs(self.cells[inst][2] - self.cells[cell][2])) / dbu
            if abs(measured - distance) > 0.001:
                self.fail(f"{where}: {inst} is {measured:.3f} um from {cell}, the list gives {distance:.3f}")
            self.figures.append(f"spare_used {cell} {net} {inst}/{pin} {measured:.3f}")
        self.figures.append(f"spare_used_pins {len(self.used)}")

    # TIES
    def check_ties(self):
        tie_nets = 0
        for group in self.groups:
            for tie, tie_kind in TIE_CELLS.items():
                tie_cell = self.spare_name(group, tie_kind)
                if tie_cell not in self.cells:
                    continue
                net = f"spare_{group}_{tie}"
                allowed = {(tie_cell, pin) for pin in self.master_pins(self.cells[tie_cell][0], "OUTPUT")}
                for kind, (master, kind_tie) in self.kinds.items():
                    if kind_tie == tie:
                        name = self.spare_name(group, kind)
                        allowed.update((name, pin) for pin in self.master_pins(master, "INPUT", "SIGNAL"))
                listed = {(inst, pin) for where, cell, used_net, inst, pin, distance in self.used
                          if cell == tie_cell and used_net == net}
                allowed |= listed
                for pin in self.master_pins(self.cells[tie_cell][0], "OUTPUT"):
                    if self.net_of_pin.get((tie_cell, pin)) != net:
                        self.fail(f"{tie_cell}: output {pin} is on {self.net_of_pin.get((tie_cell, pin), 'no net')}, "
                                  f"not {net}")
                if net not in self.layout.nets:
                    self.fail(f"net {net}: missing")
                    continue
                tie_nets += 1
                connections = self.layout.nets[net]
                for inst, pin in connections:
                    if (inst, pin) not in allowed:
                        self.fail(f"net {net}: carries {inst} {pin}, which is not an input of group {group} "
                                  f"tied {tie} nor its {tie_kind} output")
                for port in self.layout.ports.get(net, []):
                    self.fail(f"net {net}: carries the port {port}")
                loads = len(connections) - 1 - len(listed & set(connections))
                if loads > TIE_FANOUT_LIMIT:
                    self.fail(f"net {net}: {loads} loads, more than the tie fanout limit of {TIE_FANOUT_LIMIT}")

        for group in self.groups:
            for kind, (master, tie) in self.kinds.items():
                name = self.spare_name(group, kind)
                if tie == "-" or name not in self.cells:
                    continue
                net = f"spare_{group}_{tie}"
                for pin in self.master_pins(self.cells[name][0], "INPUT", "SIGNAL"):
                    found = self.net_of_pin.get((name, pin))
                    if found is None:
                        self.fail(f"{name}: input {pin} is open, it must be on {net}")
                    elif found != net:
                        self.fail(f"{name}: input {pin} is on {found}, not on {net}")
        self.figures.append(f"spare_tie_nets {tie_nets}")

    # OUTPUTS
    def check_outputs(self):
        for group in self.groups:
            for kind in self.kinds:
                name = self.spare_name(group, kind)
                if kind in TIE_CELLS.values() or name not in self.cells:
                    continue
                for pin in self.master_pins(self.cells[name][0], "OUTPUT"):
                    if (name, pin) in self.net_of_pin:
                        self.fail(f"{name}: output {pin} drives net {self.net_of_pin[(name, pin)]}")

    # FLOPS
    def leaf_problem(self, net):
        """Why a net is no leaf clock net, or None"""
        if self.layout.ports.get(net):
            return f"it reaches the port {self.layout.ports[net][0]}"
        drivers = 0
        for inst, pin in self.layout.nets[net]:
            master = self.cells[inst][0]
            direction, use = self.pins.get((master, pin), (None, None))
            if direction == "OUTPUT":
                drivers += 1
            elif not (master.startswith(FLOPS) and use == "CLOCK"):
                return f"it also reaches {inst} {pin}"
        if drivers != 1:
            return f"it has {drivers} drivers"
        return None

    def check_flops(self):
        flop_kinds = [kind for kind, (master, tie) in self.kinds.items() if master.startswith(FLOPS)]
        on_leaf = collections.defaultdict(list)
        for group, (x, y, clock, serves) in self.groups.items():
            for kind in flop_kinds:
                name = self.spare_name(group, kind)
                if name not in self.cells:
                    continue
                master = self.cells[name][0]
                master_pins = {pin for pin, direction, use in self.by_master[master]}
                if master.startswith("SDF") or master_pins & SCAN_PINS:
                    self.fail(f"{name}: {master} is a scan flop")
                for pin in sorted(SCAN_PINS):
                    if (name, pin) in self.net_of_pin:
                        self.fail(f"{name}: scan pin {pin} is on {self.net_of_pin[(name, pin)]}")
                for pin in self.master_pins(master, "INPUT", "CLOCK"):
                    net = self.net_of_pin.get((name, pin))
                    if net is None:
                        self.fail(f"{name}: clock pin {pin} is open")
                        continue
                    problem = self.leaf_problem(net)
                    if problem:
                        self.fail(f"{name}: clock pin {pin} is on {net}, which is no leaf clock net, because {problem}")
                        continue
                    found = self.trace.clock_of(net)
                    if found != clock:
                        self.fail(f"{name}: clock pin {pin} is on leaf net {net} of {found or 'no clock root'}, "
                                  f"group {group} takes {clock}")
                    on_leaf[net].append(name)
        for net, names in sorted(on_leaf.items()):
            if len(names) > 1:
                self.fail(f"net {net}: leaf net of {len(names)} spare flops, {', '.join(names)}")
        self.figures.append(f"spare_leaf_nets {len(on_leaf)}")

    # DISTANCE
    # Cell origins, as the plan measured, in database units to keep ties exact. A group is
    # as far as its farthest cell.
    def check_distance(self):
        dbu = self.layout.dbu
        limit = round(DISTANCE_UM * dbu)
        directions = {key: value[0] for key, value in self.pins.items()}
        unit = assign_units(self.cells, self.layout.nets, directions)
        places = {}
        for group in self.groups:
            points = [self.cells[name][1:] for name in (self.spare_name(group, kind) for kind in self.kinds)
                      if name in self.cells and self.cells[name][1] is not None and name not in self.used_cells]
            if points:
                places[group] = points
        control = [name for name, (master, x, y) in self.cells.items()
                   if unit.get(name) in CONTROL_UNITS and not name.startswith("spare_")
                   and not master.startswith(PHYSICAL + (MACRO_PREFIX,))]
        if not control or not places:
            self.fail(f"distance: {len(control)} control cells and {len(places)} placed groups, nothing to measure")
            return

        worst = None
        beyond = 0
        for name in control:
            master, x, y = self.cells[name]
            if x is None:
                self.fail(f"{name}: control cell not placed")
                continue
            distance, group = min((max(abs(x - px) + abs(y - py) for px, py in points), group)
                                  for group, points in places.items())
            if distance > limit:
                beyond += 1
            if worst is None or distance > worst[0]:
                worst = (distance, name, group)
        if worst is None:
            return
        distance, name, group = worst
        self.figures.append(f"spare_control_cells {len(control)}")
        self.figures.append(f"spare_worst_distance_um {distance / dbu:.3f} {name} ({unit[name]}) group {group}")
        if beyond:
            count = "1 control cell in all is" if beyond == 1 else f"{beyond} control cells in all are"
            self.fail(f"distance: {name} ({unit[name]}) is {distance / dbu:.3f} um from group {group}, the nearest "
                      f"whole group, and {count} over {DISTANCE_UM:g} um")


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups of a layout against their tables.")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="cell and macro LEFs of every master in the DEF")
    parser.add_argument("--groups", default="eco/spare_groups.txt")
    parser.add_argument("--cells", default="eco/spare_cells.txt")
    parser.add_argument("--used", help="tie pins that an ECO uses, as its stage lists them")
    arguments = parser.parse_args()

    try:
        kinds = read_cell_list(arguments.cells)
        groups = read_group_table(arguments.groups)
        used = read_used_list(arguments.used) if arguments.used else []
        pins = read_pins(arguments.lef)
        layout = read_def(arguments.def_file)
        macros = {macro for macro, pin in pins}
        unknown = sorted({master for master, x, y in layout.cells.values()} - macros)
        unknown += sorted({master for master, tie in kinds.values()} - macros)
        if unknown:
            raise Failure(f"no LEF macro for {', '.join(unknown[:5])}")
        for kind, (master, tie) in kinds.items():
            if any(direction is None for (macro, pin), (direction, use) in pins.items() if macro == master):
                raise Failure(f"a pin of {master} has no direction")
    except OSError as error:
        print(f"FAIL spares: cannot read {error.filename}: {error.strerror}")
        sys.exit(1)
    except (ParseError, Failure) as error:
        print(f"FAIL spares: {error}")
        sys.exit(1)

    check = SpareCheck(layout, pins, groups, kinds, used)
    check.run()
    for figure in check.figures:
        print(f"FIGURE {figure}")
    if check.failures:
        print("\n".join(check.failures))
        sys.exit(1)
    print(f"PASS spares: {len(groups)} groups of {len(kinds)} cells, tied, open and clocked as listed, "
          f"{len(used)} used tie pins as listed, every control cell within {DISTANCE_UM:g} um of a whole group"
          + (" without the used cells" if used else ""))


if __name__ == "__main__":
    main()
