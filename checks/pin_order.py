#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_table import read_pins, side, along  # noqa: E402

# Largest step of a pin layer's tracks, in um, which bounds the rounding of an edge's shift
TRACK_STEP = 0.048


def read_table(path):
    rows = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    width, height = float(rows[0][1]), float(rows[0][2])
    pins = {row[0]: {"edge": row[1], "layer": row[2], "x": float(row[3]), "y": float(row[4])} for row in rows[1:]}
    order = [row[0] for row in rows[1:]]
    return width, height, pins, order


def main():
    parser = argparse.ArgumentParser(description="Holds a layout's pins to the edges and order of a pin table.")
    parser.add_argument("table")
    parser.add_argument("def_file")
    args = parser.parse_args()

    failures = []
    width, height, table, order = read_table(args.table)
    units, die, pins = read_pins(args.def_file)
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    placed = {pin["name"]: pin for pin in pins}

    missing = sorted(set(table) ^ set(placed))
    if missing:
        failures.append(f"{len(missing)} pins in one of table and layout only, such as {missing[0]}")
    expected_shift = {"west": (die_height - height) / 2, "east": (die_height - height) / 2,
                      "north": (die_width - width) / 2, "south": (die_width - width) / 2}
    for edge in ("west", "north", "east", "south"):
        names = [name for name in order if table[name]["edge"] == edge and name in placed]
        wrong_edge = [name for name in names if side(placed[name], die) != edge]
        for name in wrong_edge[:3]:
            failures.append(f"pin {name} is on the {side(placed[name], die)} edge, not the {edge} edge")
        layout_order = sorted(names, key=lambda name: along(placed[name], edge))
        for index, (want, have) in enumerate(zip(names, layout_order)):
            if want != have:
                failures.append(f"{edge} edge: pin {index} is {have}, where the table has {want}")
                break
        key = "y" if edge in ("west", "east") else "x"
        shifts = {round(along(placed[name], edge) / units - table[name][key], 4) for name in names}
        if len(shifts) > 1:
            failures.append(f"{edge} edge: the pins moved by {len(shifts)} different amounts, from "
                            f"{min(shifts):+.4f} to {max(shifts):+.4f} um")
        elif shifts and abs(shifts.pop() - expected_shift[edge]) > TRACK_STEP / 2:
            failures.append(f"{edge} edge: the pins moved by another amount than half the edge's change"
                            f" ({expected_shift[edge]:+.4f} um)")
        print(f"FIGURE pin_order_{edge}_pins {len(names)}")

    for failure in failures:
        print(f"FAIL pin order: {failure}")
    if failures:
        return 1
    print(f"PASS pin order: {len(placed)} pins of {args.def_file} on the edges and in the order of {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
