#!/usr/bin/env bash
# The clock-pin stage on a damaged copy of a level's routed ECO database (build/LEVEL/9_eco.odb): it must find the
# moved register over the limit, move it back onto a clock buffer, and then read no pin over the limit once the
# changed nets are routed. It works in a scratch tree under build/eco_clock_bad, so the level's own build stays as
# it is. Usage: tests/cases/eco_clock_bad/run.sh LEVEL
set -euo pipefail
level=${1:?level}
root=$(pwd)
scratch=$root/build/eco_clock_bad/$level
rm -rf "$scratch"
mkdir -p "$scratch/build/$level/logs" "$scratch/build/$level/reports"
for item in flow eco constraints tests; do
  ln -s "$root/$item" "$scratch/$item"
done
test -f "build/$level/9_eco.odb" || { echo "eco-clock-bad: build/$level/9_eco.odb does not exist"; exit 1; }
cp "build/$level/9_eco.odb" "$scratch/build/$level/9_eco.odb"
cd "$scratch"
export LEVEL=$level
logs=build/$level/logs
run() {
  local log=$1; shift
  "$@" > "$logs/$log.log" 2>&1 || { tail -n 20 "$logs/$log.log"; echo "eco-clock-bad: $log failed"; exit 1; }
}
extract() {
  run "$1" env CHECKPOINT=9_eco SPEF=build/$level/clock_input.spef openroad -threads 4 -no_init -exit flow/extract.tcl
}
route() {
  run "$1" env TOUCH_ATTEMPT=1 openroad -threads 4 -no_init -exit flow/eco_touch_route.tcl
}
extract extract_before
run damage openroad -threads 4 -no_init -exit tests/cases/eco_clock_bad/damage.tcl
grep "^damage:" $logs/damage.log
route route_damaged
pin=$(tr -d '\\' < build/$level/damaged_pin)
extract extract_damaged
run check_damaged env ECO_CLOCK_CHECK=1 openroad -threads 4 -no_init -exit flow/eco_clock.tcl
grep "^eco_clock:" $logs/check_damaged.log | head -n 5
tr -d '\\' < $logs/check_damaged.log | grep -qF "eco_clock: over: $pin " || { echo "eco-clock-bad: the check did not find $pin over the limit"; exit 1; }
echo "eco-clock-bad: the check found $pin over the limit"
run mend openroad -threads 4 -no_init -exit flow/eco_clock.tcl
grep "^eco_clock:" $logs/mend.log | grep -v "over:"
tr -d '\\' < $logs/mend.log | grep -qF "eco_clock: $pin at " && grep -q "^eco_clock: .* moved from" $logs/mend.log || { echo "eco-clock-bad: $pin was not moved"; exit 1; }
test -f build/$level/clock_changed || { echo "eco-clock-bad: the mend wrote no changed database"; exit 1; }
route route_mended
extract extract_mended
run check_mended env ECO_CLOCK_CHECK=1 openroad -threads 4 -no_init -exit flow/eco_clock.tcl
grep "^eco_clock:" $logs/check_mended.log | head -n 3
grep -q "^eco_clock: .*; 0 over " $logs/check_mended.log || { echo "eco-clock-bad: pins over the limit after the mend"; exit 1; }
echo "eco-clock-bad: PASS"
