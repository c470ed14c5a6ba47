#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : proof that five BUS_ERROR mutants are unobservable
# ----------------------------------------------------------------------------
# Usage: tests/formal/bus_error/run.sh [--broken data|plain|read]
# Exit status 0 when every proof and the cover run pass, 1 when a proof gives
# a counterexample, 2 when anything cannot run or ends undecided. --broken
# runs one proof that must give a counterexample, so its exit status must
# be 1:
#   data   the clear without its data bit (a caught mutant)
#   plain  the late set held to plain equality of the flag
#   read   STATUS reads that return 0 in bit 2 (a caught mutant)

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal/bus_error}
broken=

usage() {
  echo "usage: $0 [--broken data|plain|read]"
  exit 2
}

case "${1:-}" in
  --broken)
    case "${2:-}" in
      data|plain|read) broken=$2 ;;
      *) usage ;;
    esac
    ;;
  "") ;;
  *) usage ;;
esac

command -v sby > /dev/null || { echo "BUS ERROR PROOF ERROR: sby not found"; exit 2; }

# ============================================================================
# One proof: built and mutated copies, then sby
# ============================================================================

# Prints the verdict line and returns 0 for PASS, 1 for FAIL, 2 otherwise
prove() {
  name=$1
  patch=$2
  task=$3
  dir=$out/$name

  rm -rf "$dir"
  mkdir -p "$dir/patched" "$dir/mutant" "$dir/src" || return 2
  cp -r "$root/rtl" "$dir/patched/" || return 2
  cp -r "$dir/patched/rtl" "$dir/mutant/" || return 2
  if ! patch -s -d "$dir/mutant" -p1 < "$patch" > "$dir/patch.log" 2>&1 ||
     cmp -s "$dir/mutant/rtl/dfe_ahb_regs.v" "$dir/patched/rtl/dfe_ahb_regs.v"; then
    echo "BUS ERROR PROOF ERROR: $name does not apply"
    return 2
  fi

  cp "$here/bus_error.sby" "$here/miter.sv" "$here/icg_model.v" "$dir/src/"
  for file in dfe_ahb_regs dfe_sync dfe_clock_gate; do
    cp "$dir/patched/rtl/$file.v" "$dir/src/"
  done
  sed 's/^module dfe_ahb_regs /module dfe_ahb_regs_mutant /' "$dir/mutant/rtl/dfe_ahb_regs.v" \
    > "$dir/src/dfe_ahb_regs_mutant.v"
  grep -q '^module dfe_ahb_regs_mutant ' "$dir/src/dfe_ahb_regs_mutant.v" ||
    { echo "BUS ERROR PROOF ERROR: $name not renamed"; return 2; }

  (cd "$dir/src" && sby -f -d "$dir/$task" bus_error.sby "$task") > "$dir/$task.log" 2>&1
  status=$(cut -d' ' -f1 "$dir/$task/status" 2>/dev/null)
  seconds=$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$dir/$task.log")
  case "$status" in
    PASS)
      echo "BUS ERROR PROOF $name: PASS ($task, ${seconds} s)"
      return 0 ;;
    FAIL)
      if [ "$task" = cover ]; then
        echo "BUS ERROR PROOF $name: FAIL, a cover statement is not reached"
        grep -E 'unreached cover' "$dir/$task.log"
        return 2
      fi
      echo "BUS ERROR PROOF $name: FAIL ($task, ${seconds} s), counterexample in $dir/$task/engine_0"
      grep -E 'failed assertion' "$dir/$task.log"
      return 1 ;;
    *)
      echo "BUS ERROR PROOF $name: ${status:-no status} ($task), see $dir/$task.log"
      return 2 ;;
  esac
}

# ============================================================================
# Broken copy
# ============================================================================

if [ -n "$broken" ]; then
  case "$broken" in
    data)  prove broken_data  "$here/mutants/clear_without_data_bit.patch" equal ;;
    plain) prove broken_plain "$here/mutants/set_one_edge_late.patch" equal ;;
    read)  prove broken_read  "$here/mutants/read_missing.patch" equal ;;
  esac
  exit $?
fi

# ============================================================================
# The five mutants, then the cover run
# ============================================================================

# The task late allows the flag to trail by one edge in the first ERROR cycle
result=0
while read -r name task; do
  prove "$name" "$here/mutants/$name.patch" "$task"
  status=$?
  [ $status -gt $result ] && result=$status
done <<EOF
set_one_edge_late           late
set_without_second_edge     equal
clear_without_size          equal
clear_over_set              equal
clear_over_set_without_size late
EOF

if [ $result -eq 0 ]; then
  prove cover "$here/mutants/set_one_edge_late.patch" cover || result=2
fi

case $result in
  0) echo "BUS ERROR PROOF PASS" ;;
  1) echo "BUS ERROR PROOF FAIL" ;;
  *) echo "BUS ERROR PROOF ERROR" ;;
esac
exit $result
