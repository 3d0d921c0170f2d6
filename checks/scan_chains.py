#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FALLING_SCAN_FLOP = re.compile(r"^SDFL")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
# Timing repair may put the tree's clock inverters (CKINVDC) on a chain too
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")


class Failure(Exception):
    pass


# NETLIST
def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    start = text.find("module bobwhite_cdr")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        raise Failure(f"no module bobwhite_cdr in {path}")
    body = text[text.find(";", start) + 1:end]

    instances = {}
    loads = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            target, source = assign.group(1).strip(), assign.group(2).strip()
            loads[source].append(("assign", target))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"unparsed statement in {path}: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in ("QN", "Y", "Q"):
                loads[net].append((name.strip(), pin))
    return instances, loads


# CHAINS
def next_stages(net, instances, loads):
    """Chain stages that a net reaches through buffers, inverters and assigns, with the
    inversions on the way: SI pins of scan flops and scan_out ports."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inversions))
        for name, pin in loads.get(current, []):
            if name == "assign":
                frontier.append((pin, inversions))
                continue
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                frontier.append((pins.get("Y", ""), inversions))
            elif INVERTER.match(master) and pin == "A":
                frontier.append((pins.get("Y", ""), inversions + 1))
    return found


def trace(index, instances, loads):
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    while True:
        stages = next_stages(net, instances, loads)
        where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
        if not stages:
            raise Failure(f"chain {index} ends {where} without reaching a scan flop or scan_out")
        if len(stages) > 1:
            names = ", ".join(stage[1] for stage in stages[:3])
            raise Failure(f"chain {index} forks {where} into {names}")
        kind, name, stage_inversions = stages[0]
        inversions += stage_inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise Failure(f"chain {index} ends at {name}")
            return flops, inversions
        if name in flops:
            raise Failure(f"chain {index} loops back to {name}")
        master, pins = instances[name]
        if FALLING_SCAN_FLOP.match(master):
            raise Failure(f"chain {index} holds the falling-edge flop {name}, which the bench does not shift")
        flops.append(name)
        # The scan flops have QN only, so each stage inverts.
        inversions += 1
        net = pins.get("QN", "")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist for the shift bench.")
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file of plusargs for the bench")
    arguments = parser.parse_args()

    try:
        instances, loads = read_netlist(arguments.netlist)
        scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
        chained = set()
        lines = []
        for index in range(CHAINS):
            flops, inversions = trace(index, instances, loads)
            chained.update(flops)
            lines.append(f"+chain{index}_length={len(flops)}")
            lines.append(f"+chain{index}_inverts={inversions % 2}")
            first, last = (flops[0], flops[-1]) if flops else ("-", "-")
            print(f"chain {index}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}, "
                  f"first {first.lstrip(chr(92))}, last {last.lstrip(chr(92))}")
            print(f"FIGURE scan_chain{index}_length {len(flops)}")
        print(f"FIGURE scan_flops {len(scan_flops)}")
        unchained = sorted(scan_flops - chained)
        if unchained:
            raise Failure(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    except Failure as failure:
        print(f"FAIL scan chains: {failure}")
        sys.exit(1)

    with open(arguments.plusargs, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("PASS scan chains")


if __name__ == "__main__":
    main()
