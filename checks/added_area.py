#!/usr/bin/env python3
import argparse
import sys

# Cells that the finish stage and the floorplan add around the logic
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")


class Failure(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not sizes:
        raise Failure("no cell sizes in the LEF files")
    return sizes


def spare_names(groups_path, cells_path):
    def rows(path):
        with open(path) as stream:
            return [line.split() for line in stream if line.split() and not line.startswith("#")]
    kinds = [row[0] for row in rows(cells_path)]
    groups = [row[0] for row in rows(groups_path)]
    if not kinds or not groups:
        raise Failure(f"no spare cells in {groups_path} and {cells_path}")
    return {f"spare_{group}_{kind}" for group in groups for kind in kinds}


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise Failure(f"{path}: component line not understood: {line.strip()}")
                cells[words[1]] = words[2]
    raise Failure(f"{path}: no COMPONENTS section")


def cell_area(path, sizes, spares=frozenset()):
    area = 0.0
    count = 0
    found = set()
    for name, master in components(path).items():
        if master.startswith(LEFT_OUT):
            continue
        if name in spares:
            found.add(name)
            continue
        if master not in sizes:
            raise Failure(f"{path}: no LEF size for {master}")
        if master.startswith("fake"):
            continue
        area += sizes[master]
        count += 1
    if found != spares:
        raise Failure(f"{path}: {len(spares - found)} listed spares are missing, such as {sorted(spares - found)[0]}")
    return area, count


def added(floorplan, final, groups, cells, sizes):
    spares = spare_names(groups, cells) if groups else frozenset()
    start, start_count = cell_area(floorplan, sizes)
    end, end_count = cell_area(final, sizes, spares)
    return start, end, end_count - start_count, len(spares)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area that the layout stages add after "
                                     "the floorplan, spares left out, against a reference layout")
    parser.add_argument("floorplan")
    parser.add_argument("final")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--groups", required=True, help="spare group table of the final layout")
    parser.add_argument("--cells", required=True, help="cells of one spare group")
    parser.add_argument("--reference", nargs=3, metavar=("FLOORPLAN", "FINAL", "GROUPS"), required=True)
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lefs)
        start, end, cells, spares = added(args.floorplan, args.final, args.groups, args.cells, sizes)
        reference = added(*args.reference[:2], args.reference[2], args.cells, sizes)
    except (Failure, OSError) as error:
        print(f"FAIL added area: {error}")
        return 1
    growth = end - start
    limit = reference[1] - reference[0]
    print(f"{'layout':10} {'floorplan':>10} {'final':>10} {'added':>8} {'cells':>6} {'spares':>6}")
    print(f"{'this':10} {start:10.1f} {end:10.1f} {growth:8.1f} {cells:6d} {spares:6d}")
    print(f"{'reference':10} {reference[0]:10.1f} {reference[1]:10.1f} {limit:8.1f} {reference[2]:6d} {reference[3]:6d}")
    print(f"FIGURE floorplan_cell_area_um2 {start:.1f}")
    print(f"FIGURE added_area_um2 {growth:.1f}")
    print(f"FIGURE reference_added_area_um2 {limit:.1f}")
    if growth > limit:
        print(f"FAIL added area: the stages after the floorplan add {growth:.1f} um2, more than the"
              f" reference's {limit:.1f} um2")
        return 1
    print(f"PASS added area: {growth:.1f} um2 after the floorplan, at most the reference's {limit:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
