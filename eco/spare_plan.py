"""Spare groups of release 1.2, planned from the release 1.1 DEF."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layout_netlist import CONTROL_UNITS, PHYSICAL, ClockTrace, assign_units, read_def, \
    read_macro_pins, read_pin_directions  # noqa: E402

ENABLE_PINS = {"ce_in", "we_in", "ren_in", "wen_in"}
SRAM_CLOCKS = {"u_samples.": "sclk", "u_loop.": "hclk", "u_records.": "qclk"}
DOMAIN_RADIUS = 10.0
ROOM_RADIUS = 5.0
ROOM_FACTOR = 3.0
GRID = 1.0


def read_group_masters(path):
    masters = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            masters.append(words[1])
    return masters


def pin_position(x, y, orient, size, offset):
    width, height = size
    px, py = offset
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FS":
        return x + px, y + height - py
    raise ValueError(f"orientation {orient}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--distance", type=float, default=30.0)
    parser.add_argument("--spread", type=float, required=True)
    parser.add_argument("--covered", required=True)
    parser.add_argument("--table", default="eco/spare_groups.txt")
    parser.add_argument("--cells", default="eco/spare_cells.txt")
    parser.add_argument("--shared-room", action="store_true")
    parser.add_argument("--room-centre", action="store_true")
    parser.add_argument("--fallback-room", type=float, default=0.0)
    parser.add_argument("--release", default="release 1.2")
    parser.add_argument("--source", default="release 1.1")
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    macro_masters = {"fakeram7_64x28", "fakeram7_64x21", "fakeregfile_128x64", "fakeram7_256x32"}
    macro_sizes, macro_pins = read_macro_pins(args.lef, macro_masters)
    layout = read_def(args.def_file)
    cells, nets, orients = layout.cells, layout.nets, layout.orients

    unit = assign_units(cells, nets, directions)

    def kind(master):
        return re.sub(r"_ASAP7_75t_\w+$", "", master)

    def flavor(master):
        return re.search(r"_ASAP7_75t_(\w+)$", master).group(1)

    groups = {
        "ECO 1 cones": [name for name in cells if name.startswith("eco1_")],
    }
    for name in cells:
        if unit.get(name) in CONTROL_UNITS and not cells[name][0].startswith("fake"):
            groups.setdefault(unit[name], []).append(name)

    for title, names in groups.items():
        if not names:
            print(f"{title}: none")
            continue
        counts = collections.Counter(kind(cells[name][0]) for name in names)
        flavors = collections.Counter(flavor(cells[name][0]) for name in names)
        xs = [cells[name][1] / args.dbu for name in names]
        ys = [cells[name][2] / args.dbu for name in names]
        print(f"{title}: {len(names)} cells, x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um, "
              f"flavors {dict(flavors)}")
        print("  " + " ".join(f"{name} {count}" for name, count in counts.most_common()))

    placed = [name for name, (master, x, y) in cells.items()
              if not master.startswith(PHYSICAL) and not master.startswith("fake")]
    print(f"placed standard cells {len(placed)}")

    # FREE ROOM
    # A group needs free sites near its place, so each place is moved to the nearest point
    # whose fillers within ROOM_RADIUS hold ROOM_FACTOR times the group's width. Fillers
    # under signal wires on M1 or M2 do not count, since the stage avoids them.
    dbu = args.dbu
    group_width = sum(macro_sizes[master][0] for master in read_group_masters(args.cells))
    covered_fillers = set(re.findall(r"^\s+(\S+)$", open(args.covered).read(), re.M))
    fillers = [(x / dbu + macro_sizes[master][0] / 2, y / dbu, macro_sizes[master][0])
               for name, (master, x, y) in cells.items() if master.startswith("FILLER") and name not in covered_fillers]
    bins = collections.defaultdict(list)
    for x, y, width in fillers:
        bins[(int(x // ROOM_RADIUS), int(y // ROOM_RADIUS))].append((x, y, width))

    def room(point):
        column, row = int(point[0] // ROOM_RADIUS), int(point[1] // ROOM_RADIUS)
        return sum(width for dx in (-1, 0, 1) for dy in (-1, 0, 1) for x, y, width in bins[(column + dx, row + dy)]
                   if abs(x - point[0]) + abs(y - point[1]) <= ROOM_RADIUS)

    die_x = max(x for x, y, width in fillers)
    die_y = max(y for x, y, width in fillers)
    roomy = [(x * GRID, y * GRID) for x in range(int(die_x / GRID) + 1) for y in range(int(die_y / GRID) + 1)]
    grid = roomy
    roomy = [point for point in grid if room(point) >= ROOM_FACTOR * group_width]
    # With --fallback-room, a control group that finds no such place may stand where the
    # fillers hold this many group widths
    fallback_roomy = [point for point in grid if room(point) >= args.fallback_room * group_width]
    print(f"group width {group_width:.2f} um, {len(roomy)} points of a {GRID} um grid with room for a group")

    # With --shared-room, a point near groups already placed must hold room for those too,
    # since SRAMs that share their enable drivers would otherwise stack their groups on one
    # spot. Release 1.2's table was planned without it.
    targets = []

    def nearest_roomy(x, y):
        def free(point):
            if not args.shared_room:
                return True
            neighbours = sum(abs(point[0] - tx) + abs(point[1] - ty) <= ROOM_RADIUS for tx, ty, _ in targets)
            return neighbours == 0 or room(point) >= ROOM_FACTOR * group_width * (neighbours + 1)
        point = min((point for point in roomy if free(point)), key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        if not args.room_centre:
            return point
        # The group then moves to the middle of that room, where the stage will put its cells
        column, row = int(point[0] // ROOM_RADIUS), int(point[1] // ROOM_RADIUS)
        near = [(fx, fy, width) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for fx, fy, width in bins[(column + dx, row + dy)]
                if abs(fx - point[0]) + abs(fy - point[1]) <= ROOM_RADIUS]
        total = sum(width for _, _, width in near)
        return (round(sum(fx * width for fx, _, width in near) / total, 1),
                round(sum(fy * width for _, fy, width in near) / total, 1))

    # SRAM GROUPS
    # One group at the drivers and pins of each SRAM's enables
    for name, (master, x, y) in sorted(cells.items()):
        if not master.startswith("fake"):
            continue
        drivers = set()
        for net, pins in nets.items():
            if any(inst == name and pin in ENABLE_PINS for inst, pin in pins):
                drivers.update(inst for inst, pin in pins
                               if inst != name and directions.get((cells[inst][0], pin)) == "OUTPUT")
        pins = [pin_position(x / dbu, y / dbu, orients[name], macro_sizes[master], macro_pins[(master, pin)])
                for pin in ENABLE_PINS if (master, pin) in macro_pins]
        xs = [cells[inst][1] / dbu for inst in drivers] + [px for px, py in pins]
        ys = [cells[inst][2] / dbu for inst in drivers] + [py for px, py in pins]
        x, y = nearest_roomy(sum(xs) / len(xs), sum(ys) / len(ys))
        targets.append((x, y, name))
        print(f"{name}: enable drivers {sorted(drivers)} pins {pins}, group at {x:.1f} {y:.1f}")

    # CONTROL GROUPS
    control = [(cells[name][1] / dbu, cells[name][2] / dbu) for name in placed if unit.get(name) in CONTROL_UNITS]
    reach = args.distance - args.spread

    def covered(point):
        return any(abs(point[0] - x) + abs(point[1] - y) <= reach for x, y, _ in targets)

    open_points = [point for point in control if not covered(point)]
    while open_points:
        near = collections.defaultdict(list)
        for point in open_points:
            near[(int(point[0] // reach), int(point[1] // reach))].append(point)

        def count(centre):
            column, row = int(centre[0] // reach), int(centre[1] // reach)
            return sum(abs(centre[0] - x) + abs(centre[1] - y) <= reach
                       for dx in (-1, 0, 1) for dy in (-1, 0, 1) for x, y in near[(column + dx, row + dy)])

        best = max(roomy, key=count)
        if count(best) == 0 and args.fallback_room:
            # Cells with no room for a group within reach take a place with less
            best = max(fallback_roomy, key=count)
            print(f"group at {best[0]:.1f} {best[1]:.1f} with room for {args.fallback_room} widths")
        if count(best) == 0:
            sys.exit(f"no place with room for a group within {reach} um of {open_points[0]}")
        targets.append((best[0], best[1], "control"))
        open_points = [point for point in open_points if not covered(point)]

    # DOMAINS
    # An SRAM group takes its SRAM's clock, a control group the clock of most registers
    # near it. Register clocks are traced up the tree to a root cell.
    trace = ClockTrace(cells, nets, directions)

    registers = [(cells[inst][1] / dbu, cells[inst][2] / dbu, trace.clock_of(net))
                 for (inst, pin), net in trace.net_of_pin.items()
                 if pin == "CLK" and cells[inst][0].startswith(("SDFH", "DFFH"))]
    rows = []
    for x, y, what in targets:
        if what != "control":
            clock = next(clock for prefix, clock in SRAM_CLOCKS.items() if what.startswith(prefix))
        else:
            near = collections.Counter(clock for rx, ry, clock in registers
                                       if clock and abs(rx - x) + abs(ry - y) <= DOMAIN_RADIUS)
            if not near:
                # No register close by: the clock of the nearest one
                nearest = min((abs(rx - x) + abs(ry - y), clock) for rx, ry, clock in registers if clock)
                near[nearest[1]] = 1
            clock = near.most_common(1)[0][0]
        rows.append((x, y, clock, what))

    with open(args.table, "w") as table:
        table.write(f"# Spare groups of {args.release}, written by eco/spare_plan.py from the {args.source} DEF\n")
        table.write("# group  x_um  y_um  clock  serves\n")
        for number, (x, y, clock, what) in enumerate(rows, 1):
            table.write(f"g{number:02d}  {x:6.1f}  {y:6.1f}  {clock:8s} {what}\n")
    print(f"{len(rows)} groups written to {args.table}")


if __name__ == "__main__":
    sys.exit(main())
