#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : proof that the holding word load mutant is unobservable
# ----------------------------------------------------------------------------
# Usage: tests/formal/holding_word/run.sh [--broken resend|ratio|timing]
# Exit status 0 when the proof and the cover run pass, 1 when the proof gives
# a counterexample, 2 when anything cannot run. --broken runs the proof on a
# copy that must give a counterexample, so its exit status must be 1:
#   resend  the holding word is not loaded by the resend after a reset
#   ratio   clk_dsp may run as slowly as hclk
#   timing  hresetn may change in the last clk_dsp period before its hclk edge

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal/holding_word}
broken=

case "${1:-}" in
  --broken)
    case "${2:-}" in
      resend|ratio|timing) broken=$2 ;;
      *) echo "usage: $0 [--broken resend|ratio|timing]"; exit 2 ;;
    esac
    ;;
  "") ;;
  *) echo "usage: $0 [--broken resend|ratio|timing]"; exit 2 ;;
esac

command -v sby > /dev/null || { echo "HOLDING WORD ERROR: sby not found"; exit 2; }

# ============================================================================
# Sources
# ============================================================================

src=$out/src${broken:+_$broken}
rm -rf "$src"
mkdir -p "$src" || exit 2
cp "$here/holding_word.sby" "$here/miter.sv" "$here/pair.v" "$here/sync_model.v" \
   "$here/icg_model.v" "$here/tick_ff.v" "$src/" || exit 2
for file in dfe_ahb_regs dfe_dsp_config dfe_reset_sync dfe_clock_gate; do
  cp "$root/rtl/$file.v" "$src/" || exit 2
done

# The survivor: the holding word loads on every hclk edge
load='1'"'"'b1'
[ "$broken" = resend ] && load='ctrl_go'
perl -0pe 's/^module dfe_ahb_regs /module dfe_ahb_regs_mutant /m;
           s/if \(dsp_send\)(\n\s+dsp_config_word <=)/if ('"$load"')$1/' \
  "$src/dfe_ahb_regs.v" > "$src/dfe_ahb_regs_mutant.v" || exit 2
changed=$(diff "$src/dfe_ahb_regs.v" "$src/dfe_ahb_regs_mutant.v" | grep -c '^>')
[ "$changed" -eq 2 ] || { echo "HOLDING WORD ERROR: mutant not made ($changed lines changed)"; exit 2; }

# Relaxed assumptions
edit() {
  cp "$src/miter.sv" "$src/miter.orig"
  sed "$1" "$src/miter.orig" > "$src/miter.sv"
  cmp -s "$src/miter.sv" "$src/miter.orig" && { echo "HOLDING WORD ERROR: broken copy is unchanged"; exit 2; }
  rm "$src/miter.orig"
}
[ "$broken" = ratio ]  && edit 's/parameter DSP_MIN     = 2/parameter DSP_MIN     = 1/'
[ "$broken" = timing ] && edit 's/assume (hresetn_early_now);/assume (1'"'"'b1);/'

# ============================================================================
# Proof, then the cover run
# ============================================================================

tasks=prove
[ -z "$broken" ] && tasks="prove cover"

for task in $tasks; do
  (cd "$src" && sby -f -d "$out/${task}${broken:+_$broken}" holding_word.sby "$task") > "$out/${task}${broken:+_$broken}.log" 2>&1
  status=$(cat "$out/${task}${broken:+_$broken}/status" 2>/dev/null | cut -d' ' -f1)
  grep -E 'summary: (Elapsed clock|engine_0)|failed assertion|DONE' "$out/${task}${broken:+_$broken}.log"
  case "$task:$status" in
    prove:PASS|cover:PASS) ;;
    prove:FAIL)
      echo "HOLDING WORD FAIL: counterexample in $out/${task}${broken:+_$broken}/engine_0"
      exit 1 ;;
    *)
      echo "HOLDING WORD ERROR: $task ended ${status:-without a status}"
      exit 2 ;;
  esac
done

echo "HOLDING WORD PASS"
