#!/usr/bin/env python3
import argparse
import collections
import sys

from layout_netlist import MACRO_PREFIX, ParseError, read_def, read_pins

RESET_PORTS = ("rst_n", "cfg_rst_n")
SUPPLY_USES = ("POWER", "GROUND")

# Input pins of the flops and latches in use. A sequential master with any other input
# stops the check, because an unknown pin may be an asynchronous set or clear.
DATA_PINS = {"D", "SE", "SI"}
ASYNCHRONOUS_PINS = {"SETN", "RESETN"}
GATED_CLOCK_PINS = {"GCLK"}


class Failure(Exception):
    pass


# MASTERS
def classify(master, pins):
    """Kind of a master and the input pins that the walk goes on through"""
    inputs = sorted(pin for pin, (direction, use) in pins.items()
                    if direction == "INPUT" and use not in SUPPLY_USES)
    outputs = {pin for pin, (direction, use) in pins.items() if direction == "OUTPUT"}
    clocks = [pin for pin in inputs if pins[pin][1] == "CLOCK"]
    if master.startswith(MACRO_PREFIX):
        return "macro", []
    if clocks and outputs & GATED_CLOCK_PINS:
        return "clock gate", clocks
    if clocks:
        unknown = sorted(set(inputs) - set(clocks) - DATA_PINS - ASYNCHRONOUS_PINS)
        if unknown:
            raise Failure(f"sequential master {master}: input {', '.join(unknown)} is neither clock, data "
                          f"nor a known asynchronous set or clear")
        return "register", sorted(set(inputs) & ASYNCHRONOUS_PINS)
    if "CLK" in inputs:
        raise Failure(f"master {master}: pin CLK is not a clock pin in its LEF, so the master can't be classified")
    if not inputs:
        return ("tie" if outputs else "physical"), []
    return "logic", inputs


def master_table(layout, lef_pins):
    by_master = collections.defaultdict(dict)
    for (master, pin), value in lef_pins.items():
        by_master[master][pin] = value

    used = sorted({master for master, x, y in layout.cells.values()})
    unknown = [master for master in used if master not in by_master]
    if unknown:
        raise Failure(f"no LEF macro for {', '.join(unknown[:5])}")
    for master in used:
        for pin, (direction, use) in sorted(by_master[master].items()):
            if direction is None:
                raise Failure(f"pin {pin} of {master} has no direction")
            if direction not in ("INPUT", "OUTPUT") and use not in SUPPLY_USES:
                raise Failure(f"pin {pin} of {master} is a {direction} signal, whose driver can't be told")

    table = {}
    for master in used:
        kind, walked = classify(master, by_master[master])
        table[master] = (kind, walked, by_master[master])
    return table


# WALK
class ResetReach:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of_pin = {}
        self.drivers = collections.defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                master = layout.cells[instance][0]
                pins = masters[master][2]
                if pin not in pins:
                    raise Failure(f"net {net} names pin {pin} of {instance}, which {master} does not have")
                self.net_of_pin[(instance, pin)] = net
                if pins[pin][0] == "OUTPUT":
                    self.drivers[net].append(instance)
        self.memo = {}
        self.registers = set()
        self.undriven = set()

    def inputs_of(self, net):
        """Nets one step back from a net, each with the register it passes, else None"""
        steps = []
        for instance in self.drivers[net]:
            kind, walked, pins = self.masters[self.layout.cells[instance][0]]
            for pin in walked:
                before = self.net_of_pin.get((instance, pin))
                if before is not None:
                    steps.append((before, (instance, pin) if kind == "register" else None))
        return steps

    def ends_of(self, net):
        """Reset ports and first asynchronous registers that a net reaches, as a set of
        (port, register, pin), register and pin None on a path through logic only"""
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            steps = self.inputs_of(current)
            if current not in opened:
                opened.add(current)
                for before, register in steps:
                    if before in opened and before not in self.memo:
                        raise Failure(f"loop through net {before} on the way back from net {net}")
                    if before not in self.memo:
                        stack.append(before)
                continue

            ends = {(port, None, None) for port in self.layout.ports.get(current, []) if port in RESET_PORTS}
            if not self.drivers[current] and not self.layout.ports.get(current):
                self.undriven.add(current)
            for before, register in steps:
                if register:
                    self.registers.add(register[0])
                    ends.update((port, register[0], register[1]) for port, first, pin in self.memo[before])
                else:
                    ends.update(self.memo[before])
            self.memo[current] = frozenset(ends)
            stack.pop()
        return self.memo[net]


def describe(ends):
    parts = []
    for port, register, pin in sorted(ends, key=lambda end: (end[0], end[1] or "", end[2] or "")):
        if register:
            parts.append(f"{port} through {pin} of {register}")
        else:
            parts.append(f"{port} through logic only, no register")
    return " and ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Name every SRAM input that the reset ports reach "
                                                 "through logic and asynchronous sets and clears.")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="cell and macro LEFs of every master in the DEF")
    arguments = parser.parse_args()

    try:
        lef_pins = read_pins(arguments.lef)
        layout = read_def(arguments.def_file)
        masters = master_table(layout, lef_pins)
        reach = ResetReach(layout, masters)

        # Macro inputs
        walked = 0
        open_pins = 0
        named = []
        for instance, (master, x, y) in sorted(layout.cells.items()):
            kind, inputs, pins = masters[master]
            if kind != "macro":
                continue
            for pin in sorted(pins):
                direction, use = pins[pin]
                if direction != "INPUT" or use in SUPPLY_USES:
                    continue
                net = reach.net_of_pin.get((instance, pin))
                if net is None:
                    open_pins += 1
                    continue
                walked += 1
                ends = reach.ends_of(net)
                if ends:
                    named.append(f"{instance}/{pin}: reaches {describe(ends)}")
    except OSError as error:
        print(f"FAIL reset reach: cannot read {error.filename}: {error.strerror}")
        sys.exit(1)
    except (ParseError, Failure) as error:
        print(f"FAIL reset reach: {error}")
        sys.exit(1)

    macros = sum(1 for master, x, y in layout.cells.values() if masters[master][0] == "macro")
    print(f"FIGURE reset_reach_macros {macros}")
    print(f"FIGURE reset_reach_macro_inputs {walked}")
    print(f"FIGURE reset_reach_open_macro_inputs {open_pins}")
    print(f"FIGURE reset_reach_nets_walked {len(reach.memo)}")
    print(f"FIGURE reset_reach_undriven_nets {len(reach.undriven)}")
    print(f"FIGURE reset_reach_asynchronous_registers {len(reach.registers)}")
    print(f"FIGURE reset_reach_named {len(named)}")
    if macros == 0 or walked == 0:
        print(f"FAIL reset reach: {macros} macros and {walked} macro inputs on nets, nothing to walk")
        sys.exit(1)
    if named:
        print("\n".join(f"FAIL {line}" for line in named))
        sys.exit(1)
    print(f"PASS reset reach: none of {walked} inputs of {macros} macros reaches {' or '.join(RESET_PORTS)}")


if __name__ == "__main__":
    main()
