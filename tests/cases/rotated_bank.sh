#!/bin/sh
# The floorplan check must refuse a placed design in which one SRAM bank is
# turned R180 (DEF orientation S), so that its pins face the wrong way.
# Usage: tests/cases/rotated_bank.sh [placed.odb]
set -e
placed=${1:-build/orfs/results/asap7/dmap/base/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "read_db $placed
write_def $work/placed.def" > "$work/write_def.tcl"
openroad -no_init -no_splash -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1

# Turn the first bank in the DEF from N or FN to S
awk '!done && /fakeram_256x64/ && / (N|FN) ;/ { sub(/ (N|FN) ;/, " S ;"); done = 1 } { print }' \
    "$work/placed.def" > "$work/rotated.def"
cmp -s "$work/placed.def" "$work/rotated.def" && { echo "no bank to turn"; exit 1; }

if CHECK_DESIGN="$work/rotated.def" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
    > "$work/check.log" 2>&1; then
    echo "FAIL: the check passed a bank turned R180"
    exit 1
fi
grep "MISS" "$work/check.log"
grep -q "is R180, not R0 or MY" "$work/check.log" || { echo "FAIL: the turned bank was not named"; exit 1; }
echo "PASS: the check refused the turned bank"
