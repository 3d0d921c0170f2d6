#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    pins = []
    for entry in re.findall(r"- \S+ \+ NET [^;]*;", section, re.S):
        if "SPECIAL" in entry:
            continue
        match = re.search(r"^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*"
                          r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$", " ".join(entry.split()))
        if not match:
            sys.exit(f"pin entry not understood: {entry}")
        name, layer = match.group(1).replace("\\", ""), match.group(2)
        x0, y0, x1, y1, x, y = (int(match.group(index)) for index in (3, 4, 5, 6, 8, 9))
        pins.append({"name": name, "layer": layer, "x": x + (x0 + x1) / 2, "y": y + (y0 + y1) / 2,
                     "width": x1 - x0, "height": y1 - y0, "status": match.group(7)})
    return units, die, pins


def side(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def along(pin, edge):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def main():
    parser = argparse.ArgumentParser(description="Writes the signal pins of a DEF as a table, by edge and in order.")
    parser.add_argument("def_file")
    parser.add_argument("table")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    pins.sort(key=lambda pin: (order[side(pin, die)], along(pin, side(pin, die))))
    with open(args.table, "w") as stream:
        stream.write("# Signal pins of release 1.0 by edge and in order, written by flow/pin_table.py from its\n")
        stream.write("# final DEF (make pin-table). Centre and size in um.\n")
        stream.write(f"die {(die[2] - die[0]) / units:.3f} {(die[3] - die[1]) / units:.3f}\n")
        for pin in pins:
            stream.write(f"{pin['name']} {side(pin, die)} {pin['layer']} {pin['x'] / units:.4f} {pin['y'] / units:.4f} "
                         f"{pin['width'] / units:.3f} {pin['height'] / units:.3f} {pin['status']}\n")
    print(f"{len(pins)} pins written to {args.table}")


if __name__ == "__main__":
    main()
