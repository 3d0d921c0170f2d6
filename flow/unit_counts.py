"""Cells and cell area of each unit, from a cell usage report of a synthesis that kept every module."""

import re
import sys

UNITS = [
    ("interpolators (8) and their tables", ["interpolator", "coef_table"]),
    ("input stage", ["input_stage"]),
    ("sample window", ["sample_window"]),
    ("phase distribution", ["phase_distribution"]),
    ("phase detector and vote collector", ["phase_detector", "vote_collector"]),
    ("loop and jitter table", ["loop_filter", "jitter_table"]),
    ("packer", ["packer"]),
    ("record crossing", ["record_crossing"]),
    ("delay line", ["delay_line", "delay_bank"]),
    ("output stage", ["output_stage"]),
    ("register block and table access", ["register_block", "table_access"]),
    ("run control", ["run_control"]),
    ("clock and reset", ["clock_reset_unit", "reset_synchronizer", "clock_mux"]),
    ("run gates and synchronizers", ["clock_gate", "level_synchronizer"]),
    ("top and path wrappers", ["bobwhite_cdr", "sample_path", "record_path"]),
]


def read_report(path):
    own = {}
    own_area = {}
    children = {}
    total = None
    module = None
    in_submodules = False
    for line in open(path):
        heading = re.match(r"=== (.+) ===$", line.strip())
        if heading:
            module = heading.group(1)
            in_submodules = False
            if module != "design hierarchy":
                children[module] = []
            continue
        count = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        if count and module == "design hierarchy":
            total = int(count.group(1))
        elif count and module is not None:
            own[module] = int(count.group(1))
            own_area[module] = float(count.group(2))
        if re.match(r"\s+\d+\s+- submodules$", line):
            in_submodules = True
            continue
        child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        if in_submodules and child:
            children[module].append((int(child.group(1)), child.group(2)))
        elif in_submodules and line.strip():
            in_submodules = False
    return own, own_area, children, total


def instances(top, children):
    counts = {top: 1}
    pending = [(top, 1)]
    while pending:
        module, copies = pending.pop()
        for number, child in children.get(module, []):
            counts[child] = counts.get(child, 0) + number * copies
            pending.append((child, number * copies))
    return counts


def unit_of(module):
    base = re.sub(r"(__[0-9a-f]+)?(\$v?\d+)?$", "", module)
    for unit, names in UNITS:
        if base in names:
            return unit
    return None


def main():
    own, own_area, children, total = read_report(sys.argv[1])
    if total is None or "bobwhite_cdr" not in own:
        sys.exit("FAIL: no design hierarchy total or no top module in the report")
    copies = instances("bobwhite_cdr", children)
    cells = {unit: 0 for unit, _ in UNITS}
    area = {unit: 0.0 for unit, _ in UNITS}
    for module, number in copies.items():
        unit = unit_of(module)
        if unit is None:
            sys.exit(f"FAIL: module {module} belongs to no unit")
        if module not in own:
            sys.exit(f"FAIL: module {module} has no cell count")
        cells[unit] += own[module] * number
        area[unit] += own_area[module] * number
    counted = sum(cells.values())
    if counted != total:
        sys.exit(f"FAIL: units add up to {counted} cells, the report's total is {total}")
    # Area is the Liberty area of the synthesis, macros included and before the scan swap
    print(f"{'unit':40s} {'cells':>7s} {'area um2':>10s}")
    for unit, _ in UNITS:
        print(f"{unit:40s} {cells[unit]:7d} {area[unit]:10.1f}")
    print(f"{'total':40s} {counted:7d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()
