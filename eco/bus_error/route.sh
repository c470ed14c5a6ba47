#!/bin/bash
# ----------------------------------------------------------------------------
# route.sh : scratch route, splice and check, in up to four passes
# ----------------------------------------------------------------------------
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
openroad="openroad -no_init -no_splash -exit"

# A pass whose spliced wiring has rule markers on the edit's nets leaves
# them as keep-outs for the next pass
rm -f "$BUILD/be_2_keepouts.txt"
for pass in 1 2 3 4; do
    echo "route: pass $pass"
    $openroad "$here/route.tcl" > "$BUILD/logs/be_2_scratch_$pass.log" 2>&1 || {
        echo "route: scratch route failed, see $BUILD/logs/be_2_scratch_$pass.log"; exit 1; }
    grep "Number of violations" "$BUILD/logs/be_2_scratch_$pass.log" | tail -1
    "$here/splice.py" "$BUILD/be_1_trim.def" "$BUILD/be_2_scratch.def" "$BUILD/be_1_edit_nets.txt" "$BUILD/be_2_window.txt" \
        "$BUILD/be_2_route.def" > "$BUILD/logs/be_2_splice_$pass.log" || exit 1
    $openroad "$here/import.tcl" > "$BUILD/logs/be_2_import_$pass.log" 2>&1
    status=$?
    grep "^import:" "$BUILD/logs/be_2_import_$pass.log"
    case $status in
        0) exit 0 ;;
        2) ;;
        *) echo "route: import failed, see $BUILD/logs/be_2_import_$pass.log"; exit 1 ;;
    esac
done
echo "route: rule markers left after four passes"
exit 1
