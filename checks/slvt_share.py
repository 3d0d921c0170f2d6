#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 32.0
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def main(path, limit):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    others = 0
    in_components = False
    seen_end = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                seen_end = True
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"FAIL: unparsed component line: {line.strip()}")
            master = fields[2]
            if NOT_LOGIC.match(master):
                continue
            for suffix, flavour in FLAVOURS.items():
                if master.endswith(suffix):
                    counts[flavour] += 1
                    break
            else:
                others += 1
    if not seen_end:
        sys.exit(f"FAIL: no COMPONENTS section in {path}")
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL: no standard cells in {path}")
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total} SLVT {counts['SLVT']} LVT {counts['LVT']} RVT {counts['RVT']} macros {others}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > limit:
        sys.exit(f"FAIL: SLVT share {share:.2f}% is over {limit}%")
    print("PASS")


if __name__ == "__main__":
    # The specification allows 32%. The 1.1 GHz grade's plan allows 20%.
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: slvt_share.py PLACED.def [LIMIT_PCT]")
    main(sys.argv[1], float(sys.argv[2]) if len(sys.argv) == 3 else LIMIT_PCT)
