#!/bin/bash
# ----------------------------------------------------------------------------
# ci_flow.sh : synthesis to global placement with floorplan checks
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

export ROOT=$PWD
export THREADS=${THREADS:-8}
build=build/monal_dfe
reports=$build/reports
status=0

# The checks read the legalized placement: global placement may leave a
# repair buffer at a notch pin, which legalization then moves into a row.
make synth floorplan global place THREADS="$THREADS"

# Constraints that name nothing
if grep -hE '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' \
        $build/logs/2_1_floorplan.log $build/logs/3_1_global.log; then
    echo "FAIL: constraints that match nothing"
    status=1
fi

# Unconstrained endpoints, unclocked registers, loops. The spare flops'
# clock pins sit on their tie nets, so exactly those two pins of each planned
# group may be listed as unclocked. Any other line fails.
check_setup_report() {
    awk '
        FILENAME == ARGV[1] {
            if (NF) {
                planned[$1] = 1
                groups++
            }
            next
        }
        /^[[:space:]]*$/ { next }
        /^Warning: There (is|are) [0-9]+ unclocked register\/latch pins?\.$/ {
            section = "unclocked"
            stated += $4
            next
        }
        section == "unclocked" && /^  spare_g[0-9]+_ff[01]\/CLK$/ \
                && (substr($1, 1, index($1, "_ff") - 1) in planned) {
            if ($1 in seen) {
                print "repeated unclocked pin " $1
                bad = 1
            }
            seen[$1] = 1
            listed++
            next
        }
        {
            print "not accepted: " $0
            bad = 1
        }
        END {
            if (groups == 0 || listed != stated || listed != 2 * groups) {
                printf "unclocked pins: %d listed, %d stated, %d expected for %d spare groups\n", \
                    listed, stated, 2 * groups, groups
                bad = 1
            }
            if (!bad) {
                printf "unclocked pins: %d, the spare flops of %d groups\n", listed, groups
            }
            exit bad
        }' "$1" "$2"
}

if [ ! -f $reports/3_1_check_setup.rpt ] || [ ! -f $reports/3_1_spares.rpt ]; then
    echo "FAIL: no timing setup report or spare plan"
    status=1
elif ! check_setup_report $reports/3_1_spares.rpt $reports/3_1_check_setup.rpt; then
    echo "FAIL: timing setup, see $reports/3_1_check_setup.rpt"
    status=1
fi

# The same with one functional clock pin added must fail
broken_report=$build/logs/3_1_check_setup_broken.rpt
sed '/unclocked register/a\  u_regs.tap_copy_reg/CLK' $reports/3_1_check_setup.rpt > $broken_report
if check_setup_report $reports/3_1_spares.rpt $broken_report > /dev/null; then
    echo "FAIL: the timing setup check passes a functional unclocked pin"
    status=1
fi

# Macros, notch, pins, rails and supplies
ODB=$build/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
    > $build/logs/check_floorplan.log 2>&1 || status=1
grep -E '^(violation|PASS|FAIL)' $build/logs/check_floorplan.log || status=1

# The same check with a signal layer above M7 must fail on that layer
FLOORPLAN_BROKEN=route_layer ODB=$build/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
    > $build/logs/check_floorplan_broken.log 2>&1 && status=1
grep -E '^violation: signal layers' $build/logs/check_floorplan_broken.log || status=1

# Scan chains: one capture domain each, no synchronizer stage
ODB=$build/3_place.odb openroad -no_init -no_splash -exit scripts/check_chains.tcl \
    > $build/logs/check_chains.log 2>&1 || status=1
grep -E 'chain|PASS|FAIL' $build/logs/check_chains.log | grep -v '^\[' | tail -12 || status=1

# Spare groups against their plan, and a copy with an untied input that must fail
ODB=$build/3_place.odb SPARES_PLAN=$reports/3_1_spares.rpt openroad -no_init -no_splash -exit \
    scripts/check_spares.tcl > $build/logs/check_spares.log 2>&1 || status=1
grep -E '^(FAIL|groups|worst|check_spares)' $build/logs/check_spares.log || status=1
ODB=$build/3_place.odb SPARES_BROKEN=untied openroad -no_init -no_splash -exit \
    scripts/check_spares.tcl > $build/logs/check_spares_broken.log 2>&1 && status=1
grep -E '^FAIL' $build/logs/check_spares_broken.log || status=1

ODB=$build/3_place.odb openroad -no_init -no_splash -exit scripts/region_util.tcl \
    > $build/logs/region_util.log 2>&1 || status=1
grep -vE '^\[|^OpenROAD|^Features|^This program|^Components' $build/logs/region_util.log || true

if [ $status -ne 0 ]; then
    echo "ci-flow: FAIL"
    exit 1
fi
echo "ci-flow: PASS"
