import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def parse_macro(text, cell):
    lines = [line.split("#")[0].strip() for line in text.splitlines()]
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        if line.count(";") > 1:
            raise ValueError(f"line {number}: several statements on one line")
        words = line.replace(";", " ; ").split()
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and words[1] == cell:
                macro = cell
            continue
        if keyword == "END" and len(words) >= 2 and words[1] == cell:
            return size, pins, obstructions
        if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
            continue
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": {}})
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "PORT":
            layer = None
        elif keyword == "END":
            if section == "pin" and len(words) == 2 and words[1] in pins:
                pin = None
                section = None
            elif section == "obs":
                section = None
            layer = None
        elif keyword in ("DIRECTION", "USE") and section == "pin":
            pin[keyword.lower()] = words[1]
        elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
            continue
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and layer is not None:
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].setdefault(layer, []).append(box)
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise ValueError(f"line {number}: RECT outside a pin or blockage")
        else:
            raise ValueError(f"line {number}: unknown statement '{line}'")
    raise ValueError(f"no MACRO {cell} with its END")


def netlist_ports(file_name, cell):
    ports = set()
    inside = False
    with open(file_name) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(cell)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line) if inside else None
            if match:
                if match.group(2) is None:
                    ports.add(match.group(4))
                else:
                    first, last = int(match.group(2)), int(match.group(3))
                    for index in range(min(first, last), max(first, last) + 1):
                        ports.add(f"{match.group(4)}[{index}]")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF of a block")
    parser.add_argument("lef")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", help="Verilog netlist whose ports the signal pins must match")
    options = parser.parse_args()

    with open(options.lef) as handle:
        size, pins, obstructions = parse_macro(handle.read(), options.cell)
    failures = []
    if size is None:
        failures.append("no SIZE")
        size = (0.0, 0.0)

    # SIGNAL PINS
    signal_pins = {name for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    for name in sorted(signal_pins):
        layers = set(pins[name]["shapes"])
        if not layers:
            failures.append(f"signal pin {name} has no shape")
        elif not layers <= set(SIGNAL_LAYERS):
            failures.append(f"signal pin {name} is on {' '.join(sorted(layers))}, outside M1 to M7")
    if options.netlist:
        ports = netlist_ports(options.netlist, options.cell)
        if not ports:
            failures.append(f"no ports of {options.cell} in {options.netlist}")
        for name in sorted(ports - signal_pins):
            failures.append(f"port {name} of the netlist has no signal pin")
        for name in sorted(signal_pins - ports):
            failures.append(f"signal pin {name} is no port of the netlist")

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        if name not in pins:
            failures.append(f"no supply pin {name}")
            continue
        if pins[name]["use"] != use:
            failures.append(f"{name} has USE {pins[name]['use']}, not {use}")
        for layer in SUPPLY_LAYERS:
            if not pins[name]["shapes"].get(layer):
                failures.append(f"supply pin {name} has no shape on {layer}")
    other = sorted(set(pins) - signal_pins - set(SUPPLIES))
    if other:
        failures.append(f"pins of another use: {' '.join(other)}")

    # BLOCKAGES
    whole = (0.0, 0.0, size[0], size[1])
    for layer in SIGNAL_LAYERS:
        boxes = obstructions.get(layer, [])
        if not any(box[0] <= whole[0] and box[1] <= whole[1] and box[2] >= whole[2] and box[3] >= whole[3]
                   for box in boxes):
            failures.append(f"no blockage covers the whole block on {layer}")
    for layer in SUPPLY_LAYERS:
        if obstructions.get(layer):
            failures.append(f"{layer} is blocked, over the supply pins")

    supply_shapes = " ".join(f"{name} {layer} {len(pins.get(name, {'shapes': {}})['shapes'].get(layer, []))}"
                             for name in SUPPLIES for layer in SUPPLY_LAYERS)
    print(f"FIGURE {options.lef}: {size[0]} x {size[1]} um, {len(signal_pins)} signal pins, "
          f"supply shapes {supply_shapes}, blocked layers {' '.join(sorted(obstructions))}")
    for failure in failures:
        print(f"FAIL {options.lef}: {failure}")
    if failures:
        return 1
    print(f"PASS {options.lef}: abstract of {options.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
