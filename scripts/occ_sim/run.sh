#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : Icarus simulation of both OCCs
# ----------------------------------------------------------------------------
# Usage: scripts/occ_sim/run.sh [--broken wait|pulses|gate_se]
# --broken runs the same checks on a copy of dfe_occ.v with the wait, the
# pulse count or the gate's SE changed, and must then report OCC SIM FAIL.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/occ_sim
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

occ=$root/rtl/dfe_occ.v
tag=rtl
case "$1" in
  --broken)
    tag=broken_$2
    occ=$out/dfe_occ_$tag.v
    case "$2" in
      wait)    sed "s/WAIT_CYCLES = 5'd16/WAIT_CYCLES = 5'd12/" "$root/rtl/dfe_occ.v" > "$occ" ;;
      pulses)  sed "s/LAST_COUNT  = 5'd18/LAST_COUNT  = 5'd19/; s/(count == WAIT_CYCLES + 5'd1)/(count >= WAIT_CYCLES + 5'd1)/" "$root/rtl/dfe_occ.v" > "$occ" ;;
      gate_se) sed "s/\.scan_en   (gate_scan_en)/.scan_en   (scan_en)/" "$root/rtl/dfe_occ.v" > "$occ" ;;
      *)       echo "usage: $0 [--broken wait|pulses|gate_se]"; exit 2 ;;
    esac
    cmp -s "$occ" "$root/rtl/dfe_occ.v" && { echo "broken copy is unchanged"; exit 2; }
    ;;
  "") ;;
  *) echo "usage: $0 [--broken wait|pulses|gate_se]"; exit 2 ;;
esac

# Copy with the select 60 ps late against the gate's SE, as a placed select
# net and inverter can be. The models carry no timing, so without this delay
# both paths switch in the same time step and their order is never tested.
delayed=$out/dfe_occ_${tag}_select_delay.v
{ echo '`timescale 1ps/1fs'; sed "s/assign select_scan  =/assign #60 select_scan  =/" "$occ"; } > "$delayed"
grep -q "assign #60 select_scan" "$delayed" || { echo "select_scan not found in $occ"; exit 2; }

# The synchronizer's late-resolution delay is written in ns, as the bench
# reads it, so its file is compiled under a 1 ns time unit
timescale=$out/timescale_ns.v
echo '`timescale 1ns/1fs' > "$timescale"

status=0
for case in plain select_delay; do
  source=$occ
  [ $case = select_delay ] && source=$delayed
  log=$out/occ_sim_${tag}_$case.log
  echo "== $case ($tag)"

  # Kit cell models are read in place, without their timing
  iverilog -g2005 -o "$out/occ_tb_$tag.vvp" -s occ_tb \
    "$root/scripts/occ_sim/occ_tb.v" "$source" \
    "$timescale" "$root/rtl/dfe_sync.v" "$root/rtl/dfe_clock_mux.v" "$root/rtl/dfe_clock_gate.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" 2> "$out/iverilog.log" \
    || { cat "$out/iverilog.log"; exit 1; }

  vvp -n "$out/occ_tb_$tag.vvp" > "$log" || true
  cat "$log"
  grep -q "^OCC SIM PASS" "$log" || status=1
done

exit $status
