#!/bin/sh
# Every stage 6 sum through the rounding ECO's stage 7 in dpd_lane
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/eco/stage7
build=$root/build/eco/stage7

case ${1:-} in
    "") modes=normal ;;
    --planted) modes=planted ;;
    --selftest) modes="normal planted" ;;
    *) echo "usage: run.sh [--planted | --selftest]"; exit 2 ;;
esac

fail() {
    echo "STAGE7 TEST FAIL: $1"
    exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"

# Patched copy, built and run; prints the harness summary and leaves its
# exit code in $status
run_copy() {
    mode=$1
    folder=$build/$mode
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp "$root/rtl/dpd_lane.v" "$folder/rtl/dpd_lane.v"
    (cd "$folder" && patch -s -p1 < "$root/eco/dpd_rounding.patch") ||
        fail "eco/dpd_rounding.patch does not apply to rtl/dpd_lane.v"

    # Ties go down: the half is added only when bits 11:0 are not all zero
    if [ "$mode" = planted ]; then
        cp "$folder/rtl/dpd_lane.v" "$folder/rtl/patched.v"
        sed -i 's/{11'"'"'d0, sum_\([iq]\)_6\[12\]}/{11'"'"'d0, sum_\1_6[12] \& (|sum_\1_6[11:0])}/' "$folder/rtl/dpd_lane.v"
        changed=$(diff "$folder/rtl/patched.v" "$folder/rtl/dpd_lane.v" | grep -c '^>')
        [ "$changed" -eq 2 ] || fail "the planted fault changed $changed lines of the patched copy, not 2"
    fi

    if ! verilator --cc --exe --build -j 4 -O3 -Wno-fatal -Wno-lint -Wno-style \
        --top-module dpd_lane -Mdir "$folder/obj" -o stage7_tb \
        "$here/stage7.vlt" "$folder/rtl/dpd_lane.v" "$root/rtl/sram_64x28.v" \
        "$root/rtl/model/fakeram7_64x28.v" "$here/stage7_tb.cpp" > "$folder/build.log" 2>&1; then
        tail -n 20 "$folder/build.log"
        fail "$mode build"
    fi

    "$folder/obj/stage7_tb" > "$folder/sim.log" 2>&1
    status=$?
    grep -v '^- ' "$folder/sim.log" | tail -n 12
}

for mode in $modes; do
    start=$(date +%s)
    run_copy "$mode"
    seconds=$(($(date +%s) - start))
    summary=$(grep '^STAGE7 ' "$build/$mode/sim.log" | tail -n 1)
    case $mode in
        normal)
            [ "$status" -eq 0 ] && echo "$summary" | grep -q '^STAGE7 PASS: .* 0 mismatches ' ||
                fail "the patched stage 7 does not match the rounding formula"
            echo "STAGE7 TEST PASS: patched RTL matches for every sum ($seconds s)"
            ;;
        planted)
            [ "$status" -eq 1 ] && echo "$summary" | grep -q '^STAGE7 FAIL: .* [1-9][0-9]* mismatches ' ||
                fail "the planted fault (ties rounded down) was not detected"
            echo "STAGE7 TEST PASS: planted fault detected ($seconds s)"
            ;;
    esac
done

if [ "$modes" = "normal planted" ]; then
    echo "STAGE7 SELFTEST PASS: the patched RTL passes and the planted fault fails"
fi
