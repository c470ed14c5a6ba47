#!/bin/bash
# ----------------------------------------------------------------------------
# spef_compare.sh : extracted SPEF files against the hand-off SPEF
# ----------------------------------------------------------------------------
# Usage: scripts/spef_compare.sh build/monal_dfe/6_final.spef build/signoff_full/parasitics/*.spef
# Each file must equal the first apart from its *DATE line.
# SPEF_BROKEN=1 changes the first net's capacitance in each file as it is
# read, and must fail.
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 REFERENCE.spef FILE.spef..."
    exit 2
fi
reference=$1
shift

# One SPEF without its date line, damaged on request
undated() {
    if [ "${SPEF_BROKEN:-0}" = 1 ]; then
        awk '!done && /^\*D_NET / { $3 = $3 + 0.001; done = 1 } !/^\*DATE / { print }' "$1"
    else
        grep -v '^\*DATE ' "$1"
    fi
}

status=0
for file in "$reference" "$@"; do
    if [ ! -f "$file" ]; then
        echo "SPEF COMPARE FAIL: missing $file"
        exit 1
    fi
    if [ "$(grep -c '^\*DATE ' "$file")" -ne 1 ]; then
        echo "SPEF COMPARE FAIL: $file has no single *DATE line"
        exit 1
    fi
done

lines=$(grep -vc '^\*DATE ' "$reference")
nets=$(grep -c '^\*D_NET ' "$reference")
echo "reference $reference: $lines lines without the date, $nets nets"
for file in "$@"; do
    if difference=$(cmp <(grep -v '^\*DATE ' "$reference") <(undated "$file")); then
        printf "%-60s matches apart from the date\n" "$file"
    else
        line=$(sed -n 's/.* line \([0-9]*\).*/\1/p' <<< "$difference")
        printf "%-60s differs at %s\n" "$file" "${difference#*differ: }"
        if [ -n "$line" ]; then
            echo "  reference: $(grep -v '^\*DATE ' "$reference" | sed -n "${line}p")"
            echo "  this file: $(undated "$file" | sed -n "${line}p")"
        fi
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "SPEF COMPARE FAIL"
    exit 1
fi
echo "SPEF COMPARE PASS"
