#!/usr/bin/env python3
import argparse
import statistics
import sys

SHOWN = 10
SCAN_INPUT = "/SI"


def read_screen(path):
    endpoints = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            try:
                name, launch, capture = words[0], words[1], words[2]
                slack, budget = float(words[3]), float(words[4])
            except (IndexError, ValueError):
                raise SystemExit(f"FAIL {path} line {number} is not understood: {line.strip()}")
            if len(words) != 5:
                raise SystemExit(f"FAIL {path} line {number} is not understood: {line.strip()}")
            endpoints[name] = (launch, capture, slack, budget)
    if not endpoints:
        raise SystemExit(f"FAIL {path} holds no endpoint")
    return endpoints


def under_keep(entry, keep):
    return entry[2] < keep / 100.0 * entry[3]


def main():
    parser = argparse.ArgumentParser(description="Setup slack of every endpoint against a keep "
                                     "of its own budget, and against a reference layout")
    parser.add_argument("screen")
    parser.add_argument("--keep", type=float, default=5.0, help="percent of each path's budget")
    parser.add_argument("--reference", help="screen of the layout to compare with")
    parser.add_argument("--require-keep", action="store_true",
                        help="fail on every endpoint under the keep")
    args = parser.parse_args()

    screen = read_screen(args.screen)
    reference = read_screen(args.reference) if args.reference else {}

    # BY CAPTURE CLOCK
    print(f"{'capture':8} {'endpoints':>9} {'worst':>8} {'worst %':>8} {'under keep':>10}"
          + (f" {'reference':>9} {'ref worst':>9} {'ref under':>9}" if reference else ""))
    clocks = sorted({entry[1] for entry in screen.values()})
    for clock in clocks:
        entries = [entry for entry in screen.values() if entry[1] == clock]
        worst = min(entries, key=lambda entry: entry[2])
        share = min(100.0 * entry[2] / entry[3] for entry in entries if entry[3] > 0)
        line = (f"{clock:8} {len(entries):9d} {worst[2]:8.1f} {share:7.1f}% "
                f"{sum(under_keep(entry, args.keep) for entry in entries):10d}")
        if reference:
            others = [entry for entry in reference.values() if entry[1] == clock]
            if others:
                line += (f" {len(others):9d} {min(entry[2] for entry in others):9.1f}"
                         f" {sum(under_keep(entry, args.keep) for entry in others):9d}")
        print(line)
        print(f"FIGURE worst_slack_{clock}_ps {worst[2]:.1f}")
    short = sorted((name for name, entry in screen.items() if under_keep(entry, args.keep)),
                   key=lambda name: screen[name][2])
    print(f"FIGURE endpoints_under_keep {len(short)}")

    # AGAINST THE REFERENCE
    if reference:
        # A scan input's path follows the chain order, which each placement draws anew, so
        # scan inputs are paired but not ranked.
        shared = sorted(name for name in set(screen) & set(reference) if not name.endswith(SCAN_INPUT))
        differences = {name: screen[name][2] - reference[name][2] for name in shared}
        # The worsened endpoints that matter are those nearest the keep, so they are listed
        # by their slack here.
        worse = sorted((name for name in shared if differences[name] < -10.0), key=lambda name: screen[name][2])
        print(f"\n{len(shared)} endpoints in both besides scan inputs, {len(set(screen) - set(reference))} only here,"
              f" {len(set(reference) - set(screen))} only in the reference")
        if shared:
            print(f"median change {statistics.median(differences.values()):+.1f} ps,"
                  f" {len(worse)} endpoints more than 10 ps worse,"
                  f" {sum(differences[name] > 10.0 for name in shared)} more than 10 ps better")
            print(f"FIGURE endpoints_10ps_worse {len(worse)}")
        new_short = [name for name in short if name in reference
                     and not under_keep(reference[name], args.keep)]
        print(f"{len(new_short)} endpoints under the keep here and not in the reference")
        for name in worse[:SHOWN]:
            print(f"  {differences[name]:+8.1f}  {screen[name][2]:8.1f} of {screen[name][3]:7.1f}"
                  f"  {screen[name][0]}>{screen[name][1]}  {name}")

    # KEEP
    if short:
        print(f"\nendpoints under {args.keep:g}% of their budget, worst first:")
        for name in short[:SHOWN]:
            launch, capture, slack, budget = screen[name]
            print(f"  {slack:8.1f} of {budget:7.1f}  {launch}>{capture}  {name}")
    if args.require_keep:
        for name in short:
            launch, capture, slack, budget = screen[name]
            print(f"FAIL {name}: {slack:.1f} ps of {budget:.1f} ps ({launch}>{capture}) is under"
                  f" {args.keep:g}% of its budget")
        if not short:
            print(f"PASS every one of {len(screen)} endpoints keeps {args.keep:g}% of its budget")
        return 1 if short else 0
    print(f"PASS screen of {len(screen)} endpoints written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
