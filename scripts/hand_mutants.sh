#!/bin/bash
# ----------------------------------------------------------------------------
# hand_mutants.sh : hand-made mutants of the RTL
# ----------------------------------------------------------------------------
# Usage: scripts/hand_mutants.sh [PATCH ...]
# With no patch named, every patch in tests/cases/mutants is run. The exit
# status is 1 when the unmutated RTL fails or a mutant survives. OUT sets the
# work folder and THREADS the number of threads.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${OUT:-$root/build/hand_mutants}")
threads=${THREADS:-4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ $# -gt 0 ]; then
  mapfile -t patches < <(realpath "$@")
else
  patches=("$root"/tests/cases/mutants/*.patch)
fi
cd "$root"

# The runs that judge a mutant, one a line, stopping at the first that
# catches it
runs="+test=bus_error
+test=iq_swap
+test=resets
+test=back_to_back +seed=1"

rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Build
# ============================================================================

# Verilator with signoff's bench flags. The kit's cell models stand in for
# the ones that signoff writes from Liberty.
verilate() {
  local rtl=$1 mdir=$2
  local files
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$rtl/|g")
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$mdir" \
    --cc --main --exe --prefix Vbench --top-module monal_dfe_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -I"$root/tb" -I"$rtl" -I"$root" \
    "$root/tb/fakeram7_64x28.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    $files "$root/tb/monal_dfe_tb.sv"
}

# The generated C++ is compiled without optimisation. Most of it is the
# bench's long processes, which take minutes to optimise, and the runs here
# are short.
compile() {
  make -s -C "$1" -f Vbench.mk -j "$2" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 OBJCACHE=
}

# ============================================================================
# Runs
# ============================================================================

# Prints the verdict of the first run that fails, or nothing
judge() {
  local program=$1 log=$2 plusargs text
  while read -r plusargs; do
    # shellcheck disable=SC2086
    timeout 300 prlimit --core=0 "$program" +verilator+seed+1 $plusargs +period_ns=0.88888 > "$log" 2>&1
    if [ $? -eq 124 ]; then
      echo "${plusargs}: no verdict after 300 s"
      return
    fi
    text=$(grep -m1 -E "BENCH FAIL|%Error|Assertion failed" "$log")
    if [ -z "$text" ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
      text="no BENCH PASS at the end"
    fi
    if [ -n "$text" ]; then
      echo "${plusargs}: $text"
      return
    fi
  done <<< "$runs"
}

# ============================================================================
# Unmutated copy
# ============================================================================

mkdir -p "$out/base"
cp -r rtl "$out/base/rtl"
if ! verilate "$out/base/rtl" "$out/base/obj" > "$out/base/build.log" 2>&1 ||
   ! compile "$out/base/obj" "$threads" >> "$out/base/build.log" 2>&1; then
  echo "unmutated copy does not build, see $out/base/build.log"
  exit 1
fi
verdict=$(judge "$out/base/obj/bench" "$out/base/run.log")
if [ -n "$verdict" ]; then
  echo "unmutated copy fails: $verdict"
  exit 1
fi
printf '%-40s %s\n' "unmutated" "passes"

# ============================================================================
# Mutants
# ============================================================================

# Each mutant starts from the unmutated objects, and only the generated files
# that its patch changes are compiled again
mutant() {
  local patch=$1 name folder file verdict
  name=$(basename "$patch" .patch)
  folder=$out/$name
  mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/rtl"
  if ! patch -s -d "$folder" -p1 < "$patch" > "$folder/patch.log" 2>&1; then
    printf '%-40s %s\n' "$name" "ERROR: patch does not apply" > "$folder/verdict"
    return
  fi
  if ! verilate "$folder/rtl" "$folder/stage" > "$folder/build.log" 2>&1; then
    printf '%-40s %s\n' "$name" "ERROR: does not build" > "$folder/verdict"
    return
  fi
  cp -a "$out/base/obj" "$folder/obj"
  for file in "$folder"/stage/*; do
    cmp -s "$file" "$folder/obj/$(basename "$file")" || cp "$file" "$folder/obj/"
  done
  if ! compile "$folder/obj" 1 >> "$folder/build.log" 2>&1; then
    printf '%-40s %s\n' "$name" "ERROR: does not compile" > "$folder/verdict"
    return
  fi
  verdict=$(judge "$folder/obj/bench" "$folder/run.log")
  if [ -n "$verdict" ]; then
    printf '%-40s caught   %s\n' "$name" "${verdict:0:160}" > "$folder/verdict"
  else
    printf '%-40s SURVIVED\n' "$name" > "$folder/verdict"
  fi
  rm -rf "$folder/obj" "$folder/stage"
}

export -f mutant verilate compile judge
export root out cells runs

printf '%s\n' "${patches[@]}" | xargs -P "$threads" -I{} bash -c 'mutant "$1"' _ {}

status=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  if [ -f "$out/$name/verdict" ]; then
    cat "$out/$name/verdict"
    grep -q " caught " "$out/$name/verdict" || status=1
  else
    printf '%-40s %s\n' "$name" "ERROR: no verdict"
    status=1
  fi
done
exit $status
