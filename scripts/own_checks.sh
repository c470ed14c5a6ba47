#!/bin/bash
# ----------------------------------------------------------------------------
# own_checks.sh : project checks on the final database
# ----------------------------------------------------------------------------
# Usage: BUILD=build/monal_dfe scripts/own_checks.sh [OUT]
# Runs every check in turn, writes OUT/summary.txt and exits 1 if any fails.
set -uo pipefail
cd "$(dirname "$0")/.."

export ROOT=$PWD
build=$(realpath "${BUILD:-build/monal_dfe}")
out=$(realpath -m "${1:-$build/own_checks}")
openroad="openroad -no_init -no_splash -exit"
mkdir -p "$out"
: > "$out/summary.txt"
status=0

# Each check passes on exit 0 only
check() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$out/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
        status=1
    fi
    printf "%-16s %-4s %5d s  %s\n" "$name" "$verdict" $(( $(date +%s) - start )) "$out/$name.log" \
        | tee -a "$out/summary.txt"
}

# A check that must fail, on a broken copy
check_fails() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$out/$name.log" 2>&1; then
        verdict=FAIL
        status=1
    else
        verdict=PASS
    fi
    printf "%-16s %-4s %5d s  %s (must fail)\n" "$name" "$verdict" $(( $(date +%s) - start )) "$out/$name.log" \
        | tee -a "$out/summary.txt"
}

for file in 6_final.odb 6_final.v; do
    if [ ! -f "$build/$file" ]; then
        echo "missing $build/$file" | tee -a "$out/summary.txt"
        exit 1
    fi
done

# ============================================================================
# Layout
# ============================================================================

check clocks                  env ODB=$build/6_final.odb $openroad scripts/clock_report.tcl
check floorplan               env ODB=$build/6_final.odb $openroad scripts/check_floorplan.tcl
check chains                  env ODB=$build/6_final.odb $openroad scripts/check_chains.tcl
check_fails chains_broken_tail env ODB=$build/6_final.odb CHAINS_BROKEN=tail $openroad scripts/check_chains.tcl

# ============================================================================
# Simulation
# ============================================================================

check shift_sim               scripts/shift_sim/run.py --out "$out/shift_sim" "$build/6_final.v"
check_fails shift_sim_swap    scripts/shift_sim/run.py --out "$out/shift_sim" --broken swap "$build/6_final.v"
check_fails shift_sim_tie     scripts/shift_sim/run.py --out "$out/shift_sim" --broken tie "$build/6_final.v"
check xcheck                  scripts/xcheck/run.py --out "$out/xcheck"
check_fails xcheck_broken     scripts/xcheck/run.py --out "$out/xcheck" --broken
check xcheck_netlist          scripts/xcheck/run.py --out "$out/xcheck" "$build/6_final.v"
check occ_sim                 scripts/occ_sim/run.sh
check_fails occ_broken_wait   scripts/occ_sim/run.sh --broken wait
check_fails occ_broken_pulses scripts/occ_sim/run.sh --broken pulses

# ============================================================================
# Views
# ============================================================================

views="$build/6_final.lef $build/6_final.def"
check lef                     scripts/check_lef.py --out "$out/views" $views
check_fails lef_broken        scripts/check_lef.py --out "$out/views" --broken $views
check liberty_ss              env BUILD=$build CORNER=ss $openroad scripts/check_liberty.tcl
check liberty_ff              env BUILD=$build CORNER=ff $openroad scripts/check_liberty.tcl
check_fails liberty_broken    env BUILD=$build CORNER=ss BROKEN=1 OUT=$out/views $openroad scripts/check_liberty.tcl

if [ $status -ne 0 ]; then
    echo "OWN CHECKS FAIL" | tee -a "$out/summary.txt"
    exit 1
fi
echo "OWN CHECKS PASS" | tee -a "$out/summary.txt"
