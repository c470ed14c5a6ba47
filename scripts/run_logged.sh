#!/bin/bash
# ----------------------------------------------------------------------------
# run_logged.sh : run one flow step into its log
# ----------------------------------------------------------------------------
# Every step runs with address-space randomization off (setarch -R) and with
# the C math library's CPU-specific routines held to the baseline ones
# (GLIBC_TUNABLES, set in the Makefile), so that a step gives the same result
# on every x86-64 host at one thread count. The log's first line names the
# host's CPU, which a build record quotes.
log=$1
shift
mkdir -p "$(dirname "$log")"
echo "$* > $log"
if ! command -v setarch > /dev/null; then
    echo "failed: setarch not found, which every flow step runs under"
    exit 1
fi
cpu=$(sed -n 's/^model name[[:space:]]*: //p' /proc/cpuinfo | head -n 1)
flags=$(grep -m 1 '^flags' /proc/cpuinfo | tr ' ' '\n' | grep -xE 'fma|avx2|avx512f' | tr '\n' ' ')
echo "# host: $cpu, $(nproc) cpus, flags ${flags:-none}; threads ${THREADS:-unset};" \
    "GLIBC_TUNABLES=${GLIBC_TUNABLES:-unset}; setarch -R" > "$log"
start=$(date +%s)
if setarch -R "$@" >> "$log" 2>&1; then
    echo "done in $(( $(date +%s) - start )) s"
else
    status=$?
    tail -n 30 "$log"
    echo "failed ($status), see $log"
    exit $status
fi
