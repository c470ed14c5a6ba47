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

# Unconstrained endpoints, unclocked registers, loops
if [ ! -f $reports/3_1_check_setup.rpt ]; then
    echo "FAIL: no timing setup report"
    status=1
elif grep -E 'unconstrained endpoints|unclocked|combinational loops|generated clock' $reports/3_1_check_setup.rpt; then
    echo "FAIL: timing setup, see $reports/3_1_check_setup.rpt"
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

ODB=$build/3_place.odb openroad -no_init -no_splash -exit scripts/region_util.tcl \
    > $build/logs/region_util.log 2>&1 || status=1
grep -vE '^\[|^OpenROAD|^Features|^This program|^Components' $build/logs/region_util.log || true

if [ $status -ne 0 ]; then
    echo "ci-flow: FAIL"
    exit 1
fi
echo "ci-flow: PASS"
