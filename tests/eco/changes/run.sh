#!/bin/sh
# eco/report_changes.tcl on the start database against itself and against a
# copy with planted changes, one of them a filter cell moved
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/ecoreport
start=${START_DB:-$root/build/flow/6_final.odb}
openroad="openroad -no_init -no_splash -exit -threads 4"
rm -rf "$build"
mkdir -p "$build"
cd "$root" || exit 1

fail() {
    echo "ECO CHANGES TEST FAIL: $1"
    exit 1
}

if [ ! -f "$start" ]; then
    fail "no start database $start"
fi

# Start against itself: every count zero
if ! START_DB=$start ECO_DB=$start CHANGE_REPORT=$build/same.txt \
    $openroad eco/report_changes.tcl > "$build/same.log" 2>&1; then
    tail -n 20 "$build/same.log"
    fail "the start database does not pass against itself"
fi
[ "$(tail -n 1 "$build/same.txt")" = "ECO CHANGES PASS" ] || fail "no PASS line in $build/same.txt"
grep -Eq '^total +0 +0 +0 +0$' "$build/same.txt" || fail "changes counted between equal databases"
for key in nets_added nets_removed nets_rerouted; do
    grep -qx "$key 0" "$build/same.txt" || fail "$key is not 0 between equal databases"
done

# Planted changes
if ! START_DB=$start PLANTED_DB=$build/planted.odb PLANTED_LIST=$build/planted.txt \
    $openroad tests/eco/changes/plant.tcl > "$build/plant.log" 2>&1; then
    tail -n 20 "$build/plant.log"
    fail "could not build the planted database"
fi
START_DB=$start ECO_DB=$build/planted.odb CHANGE_REPORT=$build/planted_report.txt \
    $openroad eco/report_changes.tcl > "$build/planted.log" 2>&1
status=$?
report=$build/planted_report.txt
[ -f "$report" ] || { tail -n 20 "$build/planted.log"; fail "report_changes.tcl wrote no report"; }
[ "$status" -ne 0 ] || fail "report_changes.tcl exits with 0 on a moved cell outside the lanes"
[ "$(tail -n 1 "$report")" = "ECO CHANGES FAIL: 1 start cells outside the lanes moved or removed" ] ||
    fail "the verdict is not one cell outside the lanes: $(tail -n 1 "$report")"

# The moved filter cell is the only one named, and every other change is
# counted in its own place
outside=$(awk '$1 == "moved" && $2 == "outside" { print $3 }' "$build/planted.txt")
listed=$(sed -n '/^Start cells outside the lanes/,/^$/p' "$report" | sed '1d;/^$/d')
[ "$listed" = "moved $outside" ] || fail "expected only 'moved $outside' in the list of faults, got: $listed"
while read -r kind region name; do
    case $kind in
        moved) heading="Moved cells" ;;
        removed) heading="Removed cells" ;;
        resized) heading="Resized cells" ;;
        *) continue ;;
    esac
    sed -n "/^$heading/,/^\$/p" "$report" | grep -Fq "$region $name " || fail "$kind $name is not listed under $region"
done < "$build/planted.txt"
grep -Eq '^total +0 +1 +1 +2$' "$report" || fail "the totals are not 0 added, 1 removed, 1 resized, 2 moved"
grep -qx 'nets_rerouted 2' "$report" ||
    fail "one route taken off, one clock path without its rule and one route reordered must count as exactly two rerouted nets"

echo "ECO CHANGES TEST PASS: equal databases pass with no change, and the moved cell $outside fails the check"
