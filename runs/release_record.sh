#!/usr/bin/env bash
set -euo pipefail
[ $# -eq 5 ] || { echo "usage: release_record.sh NAME LOG CHECKOUT COMMIT DURATION" >&2; exit 2; }

name=$1
log=$2
checkout=$3
commit=$4
duration=$5

build=$(readlink -f "$checkout/build")
status=$(sed -n 's/^exit \([0-9]*\) after.*/\1/p' "$log" | tail -n 1)
[ -n "$status" ] || { echo "no exit line in $log" >&2; exit 1; }

# HEADER
signoff_args=${SIGNOFF_ARGS:---release}
echo "Run $name: make signoff SIGNOFF_ARGS=\"$signoff_args\" THREADS=8 in a clean clone of commit $commit,"
echo "$duration, exit $status. Lines of the sign-off's verdicts and of the project's own checks, in run order;"
echo "the notes, the build commands and the failing cases' own FAIL lines are left out. Written from the"
echo "run's log by runs/release_record.sh, with the build folder's path shortened to build, and"
echo "the digests of the final DEFs at the end."
echo

# VERDICTS
grep -E "^(PASS|N/A|SIGNOFF|signoff run|signoff [0-9]|caught:|pass \+test|reset reach|release 1\.0 fails)" "$log" \
    | sed -e "s#$build#build#g" -e "s#$checkout/build#build#g"

# FINAL DEFS
echo
echo "Final DEFs after the run (sha256sum), releases 1.0, 1.1, 1.2, 2.1, 1.3, 3.0, 2.3, 1.4, 2.4 and"
echo "3.1, built as references, and the current releases 1.5, 2.5 and 3.2:"
echo
cd "$checkout"
sha256sum build/pnr/6_final.def build/eco1/pnr/6_final.def build/spares/pnr/6_final.def \
    build/1g1/spares/pnr/6_final.def build/eco2/pnr/6_final.def build/taps3/spares/pnr/6_final.def \
    build/1g1b/spares/pnr/6_final.def build/eco3/spares/pnr/6_final.def \
    build/1g1b_eco3/spares/pnr/6_final.def build/taps3_eco3/spares/pnr/6_final.def \
    build/eco4/spares/pnr/6_final.def build/1g1b_eco4/spares/pnr/6_final.def \
    build/taps3_eco4/spares/pnr/6_final.def
