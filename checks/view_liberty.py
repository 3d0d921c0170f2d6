import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')

SETUP = {"setup_rising", "setup_falling"}
HOLD = {"hold_rising", "hold_falling"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {position}")
        return token

    def statement(parent):
        name = take()
        separator = take()
        if separator == ":":
            value = take()
            take(";")
            parent.attributes[name] = value
            return
        if separator != "(":
            raise ValueError(f"expected ':' or '(' after '{name}', found '{separator}'")
        args = []
        while (token := take()) != ")":
            if token != ",":
                args.append(token)
        following = take()
        if following == ";":
            return
        if following != "{":
            raise ValueError(f"expected ';' or '{{' after {name}({', '.join(args)})")
        group = Group(name, args)
        parent.groups.append(group)
        while stream[position] != "}":
            statement(group)
        take("}")

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return root


def expand(names):
    ports = set()
    for name in names:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            for index in range(min(first, last), max(first, last) + 1):
                ports.add(f"{base}[{index}]")
        else:
            ports.add(name)
    return ports


def cell_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.args[0]] = pin
    return pins


def main():
    parser = argparse.ArgumentParser(description="Port timing of a block's Liberty model")
    parser.add_argument("liberty")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="ports without timing, a bus as NAME[HIGH:LOW]")
    parser.add_argument("--setup-only", nargs="*", default=[], help="inputs without a hold relation")
    options = parser.parse_args()

    with open(options.liberty) as handle:
        root = parse(handle.read())
    libraries = root.children("library")
    if len(libraries) != 1:
        print(f"FAIL {options.liberty}: {len(libraries)} library groups")
        return 1
    cells = [cell for cell in libraries[0].children("cell") if cell.args == [options.cell]]
    if len(cells) != 1:
        print(f"FAIL {options.liberty}: no single cell {options.cell}")
        return 1

    pins = cell_pins(cells[0])
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    constant = expand(options.constant)
    setup_only = expand(options.setup_only)
    failures = []
    for name in sorted((constant | setup_only) - set(pins)):
        failures.append(f"{name} is listed as an exception but is no pin of {options.cell}")
    if not clocks:
        failures.append(f"{options.cell} has no clock pin")

    counts = {"input": 0, "output": 0}
    for name, pin in sorted(pins.items()):
        direction = pin.attributes.get("direction")
        if name in clocks or name in constant:
            continue
        arcs = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                for timing in pin.children("timing")}
        kinds = {kind for related, kind in arcs if related in clocks}
        if direction == "input":
            counts["input"] += 1
            if not kinds & SETUP:
                failures.append(f"input {name} has no setup arc to a clock pin")
            if name not in setup_only and not kinds & HOLD:
                failures.append(f"input {name} has no hold arc to a clock pin")
        elif direction == "output":
            counts["output"] += 1
            if not kinds & CLOCK_TO_OUTPUT:
                failures.append(f"output {name} has no clock-to-output arc")
        else:
            failures.append(f"pin {name} has direction {direction}")

    print(f"FIGURE {options.liberty}: {len(pins)} pins, clocks {' '.join(sorted(clocks))}, "
          f"{counts['input']} inputs and {counts['output']} outputs checked, {len(constant)} constant")
    for failure in failures:
        print(f"FAIL {options.liberty}: {failure}")
    if failures:
        return 1
    print(f"PASS {options.liberty}: port timing of {options.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
