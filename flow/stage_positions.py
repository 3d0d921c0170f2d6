#!/usr/bin/env python3
import argparse
import os
import sys

from check_targets import Failure, core_box, read_def, read_settings, setting

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["4_place", "5_cts", "6_final"]


def tracked(design, settings):
    masters = setting(settings, "MACRO_MASTERS")
    gates = setting(settings, "ROOT_GATES")
    names = [name for name, (master, place) in design["components"].items() if master in masters]
    return sorted(names) + list(gates)


def main():
    parser = argparse.ArgumentParser(
        description="Lists where the macros and root gates stand after placement, the tree and routing.")
    parser.add_argument("build", nargs="?", default=os.path.join(ROOT, "build", "pnr"),
                        help="layout folder holding 4_place.def, 5_cts.def and 6_final.def")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        designs = [read_def(os.path.join(args.build, f"{stage}.def")) for stage in STAGES]
        names = tracked(designs[0], settings)
    except Failure as error:
        print(f"error: {error}")
        return 1

    units = designs[0]["units"]
    x0, y0, x1, y1 = core_box(designs[0])
    centre = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    print(f"layout {os.path.abspath(args.build)}, core centre ({centre[0] / units:.3f}, {centre[1] / units:.3f}) um")
    print(f"{'instance':44s} " + " ".join(f"{stage:>26s}" for stage in STAGES) + "  moved after 4_place (um)")

    moved = 0
    gates = setting(settings, "ROOT_GATES")
    for name in names:
        places = []
        for stage, design in zip(STAGES, designs):
            place = design["components"].get(name, (None, None))[1]
            if place is None:
                print(f"error: {name} is not placed in {stage}.def")
                return 1
            places.append(place)
        shift = max(max(abs(place[0] - places[0][0]), abs(place[1] - places[0][1])) for place in places)
        turned = any(place[2] != places[0][2] for place in places)
        moved += shift > 0 or turned
        cells = " ".join(f"{place[0] / units:9.3f} {place[1] / units:7.3f} {place[2]:2s} {place[3]:5s}"
                         for place in places)
        print(f"{name:44s} {cells}  {shift / units:.3f}{' turned' if turned else ''}")

    print(f"{moved} of {len(names)} moved or turned after placement")
    for stage, design in zip(STAGES, designs):
        far = max(max(abs(design["components"][name][1][0] - centre[0]),
                      abs(design["components"][name][1][1] - centre[1])) for name in gates)
        print(f"{stage}: every root gate's origin within {far / units:.3f} um of the core centre")
    return 0


if __name__ == "__main__":
    sys.exit(main())
