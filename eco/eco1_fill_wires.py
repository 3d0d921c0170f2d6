import argparse
import bisect
import re

# Signal wires on these layers, and the vias between them, reach into the pins of a cell
# that takes a filler's place, so the router would have to move them.
PIN_LAYERS = {"M1", "M2"}
PIN_VIAS = {"VIA12"}
HALF_WIDTH = 18


def wire_shapes(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    shapes = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
    for line in text[start:end].splitlines():
        match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", line)
        if not match or match.group(1) not in PIN_LAYERS:
            continue
        layer, rest = match.groups()
        points = []
        for x, y in point.findall(rest.split("RECT")[0]):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((min(x1, x2) - HALF_WIDTH, min(y1, y2) - HALF_WIDTH,
                           max(x1, x2) + HALF_WIDTH, max(y1, y2) + HALF_WIDTH))
        if points and any(via in rest for via in PIN_VIAS):
            x, y = points[-1]
            shapes.append((x - HALF_WIDTH, y - HALF_WIDTH, x + HALF_WIDTH, y + HALF_WIDTH))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.def_file).read()

    # ROWS AND FILLERS
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)})
    row_height = heights[1] - heights[0]
    fillers = re.findall(r"^\s*- (\S+) (FILLER\S*) \+ SOURCE DIST \+ PLACED \( (\d+) (\d+) \)", text, re.M)

    # WIRES BY ROW
    # The covered stretches of each row, merged
    by_row = {}
    for x1, y1, x2, y2 in wire_shapes(text):
        for row_y in heights[max(0, bisect.bisect_right(heights, y1) - 1):bisect.bisect_right(heights, y2)]:
            if y1 < row_y + row_height and y2 > row_y:
                by_row.setdefault(row_y, []).append((x1, x2))
    for row_y, spans in by_row.items():
        merged = []
        for x1, x2 in sorted(spans):
            if merged and x1 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x2)
            else:
                merged.append([x1, x2])
        by_row[row_y] = merged

    covered = []
    for name, master, x, y in fillers:
        x, y = int(x), int(y)
        width = 54 if "xp5" in master else 108
        spans = by_row.get(y, [])
        index = bisect.bisect_right(spans, [x + width, x + width])
        if index > 0 and spans[index - 1][1] > x:
            covered.append(name)

    with open(args.output, "w") as out:
        out.write(f"# Written by eco/eco1_fill_wires.py from {args.def_file}\n")
        out.write("set covered_fillers {\n")
        for name in covered:
            out.write(f"    {name}\n")
        out.write("}\n")
    print(f"fillers {len(fillers)} under signal wires on M1 or M2 {len(covered)}")


if __name__ == "__main__":
    main()
