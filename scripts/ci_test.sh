#!/bin/bash
# ----------------------------------------------------------------------------
# ci_test.sh : checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export ROOT=$PWD
export TMPDIR=/tmp
export OMP_NUM_THREADS=4
mkdir -p build
status=0

# Model vectors are reproducible from the committed generators
rm -rf build/ci_vectors
mkdir -p build/ci_vectors
{
    python3 model/make_vectors.py --out build/ci_vectors &&
    python3 model/dfe_model_channel.py --write build/ci_vectors &&
    for file in build/ci_vectors/*; do
        cmp "$file" "tests/cases/$(basename "$file")" || exit 1
    done
} > build/ci_vectors.log 2>&1 || {
    echo "FAIL: tests/cases differs from what the model writes"
    tail -5 build/ci_vectors.log
    status=1
}

# Function checks and the flow to global placement run side by side
signoff run signoff/monal_dfe.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci_function > build/ci_function.log 2>&1 &
function_job=$!

# Hand-made mutants, each to be caught
THREADS=3 scripts/hand_mutants.sh > build/ci_hand_mutants.log 2>&1 &
hand_mutants_job=$!

# Mutants that no port shows proved unobservable, and broken copies refuted
make --no-print-directory formal > build/ci_formal.log 2>&1 &
formal_job=$!

THREADS=8 scripts/ci_flow.sh > build/ci_flow.log 2>&1
flow_status=$?
cat build/ci_flow.log | tail -30
[ $flow_status -eq 0 ] || status=1

wait $function_job || status=1
cat build/ci_function.log
grep -q "^SIGNOFF PARTIAL" build/ci_function.log || status=1

wait $hand_mutants_job || status=1
cat build/ci_hand_mutants.log

wait $formal_job || { status=1; tail -20 build/ci_formal.log; }
grep -E "^(HOLDING WORD|BUS ERROR PROOF)" build/ci_formal.log

# Constraints and taps on the placed database
if [ $flow_status -eq 0 ]; then
    signoff run signoff/monal_dfe.toml --early build/monal_dfe/3_1_global.odb \
        --out build/signoff/ci_early > build/ci_early.log 2>&1 || status=1
    cat build/ci_early.log
    grep -q "^SIGNOFF PARTIAL" build/ci_early.log || status=1
fi

# OCC pulses with and without a late select, and broken copies failing
scripts/occ_sim/run.sh > build/ci_occ.log 2>&1 || status=1
scripts/occ_sim/run.sh --broken wait >> build/ci_occ.log 2>&1 && status=1
scripts/occ_sim/run.sh --broken pulses >> build/ci_occ.log 2>&1 && status=1
scripts/occ_sim/run.sh --broken gate_se >> build/ci_occ.log 2>&1 && status=1
grep -E "^== |^OCC SIM" build/ci_occ.log

# Unknown control outputs after reset, on the RTL and on a broken copy
scripts/xcheck/run.py --out build/ci_xcheck > build/ci_xcheck.log 2>&1 || status=1
scripts/xcheck/run.py --out build/ci_xcheck --broken >> build/ci_xcheck.log 2>&1 && status=1
grep -E "XCHECK" build/ci_xcheck.log

if [ $status -ne 0 ]; then
    echo "CI FAIL"
    exit 1
fi
echo "CI PASS"
