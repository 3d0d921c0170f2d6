import argparse
import fnmatch
import re
import sys

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "rdata_out"}
# A cone stops at registers, clock gates and macros
BOUNDARY_MASTERS = ("DFF", "SDF", "ICG", "fake")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    ports = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+);", text, re.M):
        width, name = match.groups()
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body):
            pin, nets = pin_match.groups()
            if nets.startswith("{"):
                nets = [net.strip() for net in nets[1:-1].split(",")]
            else:
                nets = [nets]
            pins[pin] = [net.lstrip("\\") for net in nets]
        instances[name] = (master, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (name, pin)
    return instances, drivers, ports


def walk_cone(instances, drivers, ports, net, cells, inputs):
    if net in inputs:
        return
    driver = drivers.get(net)
    if driver is None:
        if net not in ports:
            sys.exit(f"cone net {net} has no driver")
        inputs[net] = ("PORT", net)
        return
    name, pin = driver
    master, pins = instances[name]
    if master.startswith(BOUNDARY_MASTERS):
        inputs[net] = (name, pin)
        return
    if name in cells:
        return
    cells[name] = (master, pins)
    for input_pin, nets in pins.items():
        if input_pin not in OUTPUT_PINS:
            for input_net in nets:
                walk_cone(instances, drivers, ports, input_net, cells, inputs)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("endpoints", nargs="+", help="INSTANCE/PIN, with * allowed")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    instances, drivers, ports = read_netlist(args.netlist)

    # ENDPOINTS
    roots = {}
    for pattern in args.endpoints:
        instance_pattern, pin = pattern.rsplit("/", 1)
        matched = [name for name in instances if fnmatch.fnmatchcase(name, instance_pattern)]
        if not matched:
            sys.exit(f"endpoint {pattern} matches no instance")
        for name in sorted(matched):
            nets = instances[name][1].get(pin)
            if nets is None or len(nets) != 1:
                sys.exit(f"endpoint {name}/{pin} is not a one-bit pin")
            roots.setdefault(nets[0], []).append(f"{name}/{pin}")

    # CONES
    cells = {}
    inputs = {}
    for net in roots:
        walk_cone(instances, drivers, ports, net, cells, inputs)

    with open(args.output, "w") as out:
        out.write(f"# Written by eco/eco1_cones.py from {args.netlist}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = []
            for pin, nets in sorted(pins.items()):
                connections += [pin, nets[0]]
            out.write(f"    {tcl_list([name, master, tcl_list(connections)])}\n")
        out.write("}\n")
        out.write("set eco_inputs {\n")
        for net in sorted(inputs):
            name, pin = inputs[net]
            out.write(f"    {net} {tcl_list([name, pin])}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for net in sorted(roots):
            out.write(f"    {net} {tcl_list(sorted(roots[net]))}\n")
        out.write("}\n")
    print(f"cone cells {len(cells)}")
    print(f"cone inputs {len(inputs)}")
    print(f"cone roots {len(roots)}")


if __name__ == "__main__":
    main()
