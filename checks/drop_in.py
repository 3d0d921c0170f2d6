#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL drop-in: no {name} section in {path}")
    return match.group(1)


def read_layout(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if not die:
        sys.exit(f"FAIL drop-in: no DIEAREA in {path}")
    pins = {}
    for entry in re.findall(r"^\s*- \S+ \+ NET [^;]*;", section(text, "PINS", path), re.M | re.S):
        name = entry.split()[1]
        if "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)).*\+ (PLACED|FIXED) "
                          r"(\( -?\d+ -?\d+ \) \S+) ;", entry, re.S)
        if not shape:
            sys.exit(f"FAIL drop-in: pin entry not understood in {path}: {' '.join(entry.split())}")
        pins[name] = shape.groups()
    macros = {}
    for name, master, place in re.findall(r"^\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \S+) ;",
                                          section(text, "COMPONENTS", path), re.M):
        macros[name] = (master, place)
    supplies = section(text, "SPECIALNETS", path)
    return die.group(1), pins, macros, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("candidate")
    parser.add_argument("reference")
    parser.add_argument("--sources", nargs=2, metavar=("CANDIDATE", "REFERENCE"), required=True)
    args = parser.parse_args()

    die, pins, macros, supplies = read_layout(args.candidate)
    ref_die, ref_pins, ref_macros, ref_supplies = read_layout(args.reference)
    failures = []

    if die != ref_die:
        failures.append(f"die {die} where the reference has {ref_die}")

    for name in sorted(set(pins) | set(ref_pins)):
        if name not in pins or name not in ref_pins:
            failures.append(f"pin {name} is only in the {'reference' if name in ref_pins else 'candidate'}")
        elif pins[name] != ref_pins[name]:
            failures.append(f"pin {name} is {' '.join(pins[name])}, the reference has {' '.join(ref_pins[name])}")

    for name in sorted(set(macros) | set(ref_macros)):
        if macros.get(name) != ref_macros.get(name):
            failures.append(f"macro {name} is {macros.get(name)}, the reference has {ref_macros.get(name)}")

    if supplies != ref_supplies:
        lines = supplies.splitlines()
        ref_lines = ref_supplies.splitlines()
        first = next((i for i, (a, b) in enumerate(zip(lines, ref_lines)) if a != b), min(len(lines), len(ref_lines)))
        failures.append(f"power grid differs from line {first + 1} of SPECIALNETS "
                        f"({len(lines)} lines, the reference {len(ref_lines)})")

    sources = [re.findall(r"\[\"(M\d)\", ([\d.]+), ([\d.]+)\]", open(path).read()) for path in args.sources]
    if not sources[1]:
        failures.append(f"no feed point in {args.sources[1]}")
    elif sources[0] != sources[1]:
        failures.append(f"{len(sources[0])} feed points in {args.sources[0]} differ from the "
                        f"{len(sources[1])} of {args.sources[1]}")

    print(f"FIGURE drop_in_pins {len(pins)}")
    print(f"FIGURE drop_in_macros {len(macros)}")
    print(f"FIGURE drop_in_feed_points {len(sources[0])}")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL drop-in: {failure}")
        if len(failures) > 20:
            print(f"FAIL drop-in: {len(failures) - 20} more")
        return 1
    print("PASS drop-in: die, pins, macros, power grid and feed points equal the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
