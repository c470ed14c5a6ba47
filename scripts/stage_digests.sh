#!/bin/bash
# ----------------------------------------------------------------------------
# stage_digests.sh : one digest line for each stage of a build
# ----------------------------------------------------------------------------
# Usage: scripts/stage_digests.sh BUILD OUT
# Writes OUT with the synthesized netlist's hash and scripts/stage_digest.tcl's
# line for each stage database, and exits 1 if a stage is missing or gives no
# digest. Two builds repeat where their files are equal.
set -uo pipefail
cd "$(dirname "$0")/.."
build=$1
out=$2
stages="2_1_floorplan 2_floorplan 3_1_global 3_place 4_cts 5_1_grt 5_route 6_eco 6_final"
status=0
tmp=$(mktemp -d)
if [ -f "$build/1_synth.v" ]; then
    echo "1_synth.v sha256=$(sha256sum "$build/1_synth.v" | cut -c1-16)" > "$tmp/0"
else
    echo "missing $build/1_synth.v"
    status=1
fi
index=1
for stage in $stages; do
    ( ODB=$build/$stage.odb setarch -R openroad -no_init -no_splash -exit scripts/stage_digest.tcl \
        | sed -n "s/^digest: /$stage /p" > "$tmp/$index" ) &
    index=$((index + 1))
    # three at a time
    if [ $((index % 3)) -eq 1 ]; then
        wait
    fi
done
wait
index=1
for stage in $stages; do
    if [ ! -s "$tmp/$index" ]; then
        echo "no digest for $build/$stage.odb"
        status=1
    fi
    index=$((index + 1))
done
cat "$tmp"/0 $(for i in $(seq 1 9); do echo "$tmp/$i"; done) > "$out"
rm -rf "$tmp"
cat "$out"
exit $status
