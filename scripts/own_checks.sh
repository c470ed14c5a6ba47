#!/bin/bash
# ----------------------------------------------------------------------------
# own_checks.sh : project checks on the final database
# ----------------------------------------------------------------------------
# Usage: BUILD=build/monal_dfe [SPARES_USED=list] [BASE_BUILD=dir] scripts/own_checks.sh [OUT]
# Runs every check in turn, writes OUT/summary.txt and exits 1 if any fails.
# SPARES_USED names a change's list of used spares (INSTANCE ROLE [PIN ...]
# a line), which the spare, chain, shift and clocking checks all read.
# BASE_BUILD names the build that holds the tree stage and the spare plan,
# when BUILD holds a metal-only change's final stage only.
set -uo pipefail
used=${SPARES_USED:+$(realpath -m "$SPARES_USED")}
cd "$(dirname "$0")/.."

export ROOT=$PWD
build=$(realpath "${BUILD:-build/monal_dfe}")
base=$(realpath "${BASE_BUILD:-$build}")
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

for file in $base/4_cts.odb $build/6_final.odb $build/6_final.v $base/reports/3_1_spares.rpt; do
    if [ ! -f "$file" ]; then
        echo "missing $file" | tee -a "$out/summary.txt"
        exit 1
    fi
done

# ============================================================================
# Layout
# ============================================================================

check clocks                  env ODB=$build/6_final.odb $openroad scripts/clock_report.tcl
check floorplan               env ODB=$build/6_final.odb $openroad scripts/check_floorplan.tcl

# Chains, with the used spare flops as functional ones
chains="ODB=$build/6_final.odb SPARES_USED=$used"
check chains                  env $chains $openroad scripts/check_chains.tcl
check_fails chains_broken_tail env $chains CHAINS_BROKEN=tail $openroad scripts/check_chains.tcl
check_fails chains_offchain   env $chains CHAINS_BROKEN=offchain $openroad scripts/check_chains.tcl
check_fails chains_spare      env $chains CHAINS_BROKEN=spare $openroad scripts/check_chains.tcl
if [ -n "$used" ]; then
    check_fails chains_used_off env $chains CHAINS_BROKEN=used_off $openroad scripts/check_chains.tcl
fi

# Spare groups after the tree and at the end. A change uses spares on the
# final database only, so the tree stage is held to the unused rules.
plan=SPARES_PLAN=$base/reports/3_1_spares.rpt
check spares_cts              env ODB=$base/4_cts.odb $plan SPARES_USED= $openroad scripts/check_spares.tcl
check spares                  env ODB=$build/6_final.odb $plan SPARES_USED=$used $openroad scripts/check_spares.tcl
for mode in missing chain untied far used_open; do
    check_fails spares_$mode  env ODB=$build/6_final.odb $plan SPARES_USED=$used SPARES_BROKEN=$mode \
        $openroad scripts/check_spares.tcl
done
check fifo                    env BUILD=$build OUT=$out $openroad scripts/fifo_report.tcl
check_fails fifo_broken       env BUILD=$build OUT=$out FIFO_BROKEN=1 $openroad scripts/fifo_report.tcl
check ports_ss                env BUILD=$build OUT=$out CORNER=SS $openroad scripts/port_report.tcl
check ports_ff                env BUILD=$build OUT=$out CORNER=FF $openroad scripts/port_report.tcl
check_fails ports_broken      env BUILD=$build OUT=$out CORNER=SS PORTS_BROKEN=1 $openroad scripts/port_report.tcl
clocking="ODB=$build/6_final.odb SPEF=$build/6_final.spef OUT=$out SPARES_USED=$used"
check clocking                env $clocking $openroad scripts/clocking_report.tcl
check_fails clocking_broken   env $clocking CLOCKING_BROKEN=1 $openroad scripts/clocking_report.tcl

# ============================================================================
# Simulation
# ============================================================================

shift="scripts/shift_sim/run.py --out $out/shift_sim ${used:+--used $used}"
check shift_sim               $shift "$build/6_final.v"
check_fails shift_sim_swap    $shift --broken swap "$build/6_final.v"
check_fails shift_sim_tie     $shift --broken tie "$build/6_final.v"
check_fails shift_sim_offchain $shift --broken offchain "$build/6_final.v"
check_fails shift_sim_spare   $shift --broken spare "$build/6_final.v"
if [ -n "$used" ]; then
    check_fails shift_sim_used_off $shift --broken used_off "$build/6_final.v"
fi
check xcheck                  scripts/xcheck/run.py --out "$out/xcheck"
check_fails xcheck_broken     scripts/xcheck/run.py --out "$out/xcheck" --broken
check xcheck_netlist          scripts/xcheck/run.py --out "$out/xcheck" "$build/6_final.v"
check occ_sim                 scripts/occ_sim/run.sh
check_fails occ_broken_wait   scripts/occ_sim/run.sh --broken wait
check_fails occ_broken_pulses scripts/occ_sim/run.sh --broken pulses
check_fails occ_broken_gate_se scripts/occ_sim/run.sh --broken gate_se

# ============================================================================
# Views
# ============================================================================

views="$build/6_final.lef $build/6_final.def"
check lef                     scripts/check_lef.py --out "$out/views" $views
check_fails lef_broken        scripts/check_lef.py --out "$out/views" --broken $views

# Every Liberty view, and four broken copies, four sessions at a time. Each
# session takes 6 to 10 minutes, so they run in the background and their
# verdicts are collected in order.
liberty_runs=()
for mode in func shift capture; do
    for corner in ss tt ff; do
        liberty_runs+=("liberty_${mode}_${corner} pass MODE=$mode CORNER=$corner")
    done
done
liberty_runs+=("liberty_broken_func_ss fail MODE=func CORNER=ss BROKEN=setup"
               "liberty_broken_shift_tt fail MODE=shift CORNER=tt BROKEN=setup"
               "liberty_broken_capture_ff fail MODE=capture CORNER=ff BROKEN=setup"
               "liberty_broken_transition fail MODE=func CORNER=ss BROKEN=transition")
index=0
for run in "${liberty_runs[@]}"; do
    read -r name expected settings <<< "$run"
    (
        start=$(date +%s)
        env BUILD=$build OUT=$out/views THREADS=2 $settings $openroad scripts/check_liberty.tcl \
            > "$out/$name.log" 2>&1
        echo "$? $(( $(date +%s) - start ))" > "$out/$name.rc"
    ) &
    index=$((index + 1))
    if [ $((index % 4)) -eq 0 ]; then
        wait
    fi
done
wait
for run in "${liberty_runs[@]}"; do
    read -r name expected settings <<< "$run"
    if [ ! -f "$out/$name.rc" ]; then
        verdict=FAIL
        seconds=0
    else
        read -r code seconds < "$out/$name.rc"
        if { [ "$expected" = pass ] && [ "$code" -eq 0 ]; } || { [ "$expected" = fail ] && [ "$code" -ne 0 ]; }; then
            verdict=PASS
        else
            verdict=FAIL
        fi
    fi
    [ $verdict = PASS ] || status=1
    note=""
    [ "$expected" = fail ] && note=" (must fail)"
    printf "%-26s %-4s %5d s  %s%s\n" "$name" "$verdict" "$seconds" "$out/$name.log" "$note" \
        | tee -a "$out/summary.txt"
done

if [ $status -ne 0 ]; then
    echo "OWN CHECKS FAIL" | tee -a "$out/summary.txt"
    exit 1
fi
echo "OWN CHECKS PASS" | tee -a "$out/summary.txt"
