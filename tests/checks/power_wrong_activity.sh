#!/bin/bash
# idle power taken from the workload activity must miss the idle share, and a window in which the
# bench counted errors must stop the report
set -uo pipefail
makefile=${1:-checks/power_scan.mk}
activity=${POWER_ACTIVITY_BUILD:-build/checks/power}
build=build/checks-tests/power
rm -rf "$build"
mkdir -p "$build"
failed=0

# run make on TARGET with the reports in FOLDER
check() {
  make --no-print-directory -f "$makefile" "$1" POWER_ODB="${POWER_ODB:-build/flow/6_1_final.odb}" \
    POWER_SPEF="${POWER_SPEF-build/flow/6_1_final.spef}" POWER_ACTIVITY_BUILD="$activity" POWER_BUILD="$build/$2" \
    POWER_RESULT="$build/$2/power.txt" "${@:3}" > "$build/$2.log" 2>&1
}

# the full and partial reports of the good activity are reused, and only idle is reported again
make --no-print-directory -f "$makefile" POWER_ACTIVITY_BUILD="$activity" POWER_BUILD="$activity" \
  "$activity/workload.txt" "$activity/partial.txt" > "$build/reports.log" 2>&1 || { cat "$build/reports.log"; exit 1; }
mkdir -p "$build/swapped"
cp "$activity/workload.txt" "$activity/partial.txt" "$build/swapped/"

# workload activity as idle
if check check-power swapped POWER_ACTIVITY_idle="$activity/workload"; then
  echo "power check passed the workload activity as idle"
  failed=1
elif ! tail -1 "$build/swapped/power.txt" | grep -q "^power: miss .*idle 100.0% > 15%"; then
  echo "power check missed the workload activity as idle for another reason:"
  tail -1 "$build/swapped/power.txt"
  failed=1
else
  echo "power check: $(tail -1 "$build/swapped/power.txt")"
fi

# idle window with bench errors
make --no-print-directory -f "$makefile" POWER_ACTIVITY_BUILD="$activity" "$activity/idle.window" \
  > "$build/window.log" 2>&1 || { cat "$build/window.log"; exit 1; }
mkdir -p "$build/errors"
sed 's/^errors 0$/errors 3/' "$activity/idle.window" > "$build/errors/idle.window"
ln -sf "$(realpath "$activity/idle.activity")" "$build/errors/idle.activity"
if check "$build/errors/idle.txt" errors POWER_ACTIVITY_idle="$build/errors/idle"; then
  echo "power check passed an idle window with bench errors"
  failed=1
elif ! grep -q "the bench reported 3 errors" "$build/errors/idle_report.log"; then
  echo "power check missed the idle window with bench errors for another reason:"
  tail -3 "$build/errors.log"
  failed=1
else
  echo "power check: $(grep -o "the bench reported 3 errors.*" "$build/errors/idle_report.log")"
fi

exit $failed
