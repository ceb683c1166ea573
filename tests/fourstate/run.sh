#!/bin/sh
# Four-state reset check of txdfe in Icarus.
#   run.sh               expects FOURSTATE PASS
#   run.sh --skip-reset  leaves both resets high, which must fail
#   run.sh --selftest    runs both and passes only if the second one fails
# DESIGN names another design description (the ECO's patched RTL), NETLIST a
# routed gate-level netlist to run in place of the RTL.
set -eu

cd "$(dirname "$0")/../.."
design=${DESIGN:-design.json}
build=build/bench/fourstate/$(basename "$(dirname "$design")")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# RTL as the design description lists it, or the netlist, with our memory
# models and the kit's cell models
if [ -n "${NETLIST:-}" ]; then
    test -f "$NETLIST"
    build=build/bench/fourstate/gates-$(basename "$(dirname "$NETLIST")")
    mkdir -p "$build"

    # The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
    # have the same functions, so they are renamed to their RVT twins.
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$NETLIST" > "$build/netlist.v"
    rtl="$build/netlist.v"
else
    rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
fi
libraries=""
for file in "$cells"/asap7sc7p5t_*.v; do
    libraries="$libraries -l $file"
done

# Icarus apologises for the kit's edge-sensitive ifnone paths, which do not
# matter at zero delay, so those lines are dropped.
rm -f "$build/sim"
iverilog -g2012 -o "$build/sim" -s txdfe_fourstate_tb \
    tests/fourstate/txdfe_fourstate_tb.v $rtl rtl/model/*.v $libraries \
    2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" || true
test -f "$build/sim"

simulate() {
    log="$build/run${1:-}.log"
    vvp -n "$build/sim" "$@" > "$log" 2>&1 || true
    cat "$log"
    grep -q "^FOURSTATE PASS" "$log"
}

case "${1:-}" in
    --skip-reset)
        simulate +skip_reset
        ;;
    --selftest)
        simulate
        if simulate +skip_reset; then
            echo "selftest: the run without reset passed, so the check sees nothing"
            exit 1
        fi
        echo "selftest: the run without reset failed as it must"
        ;;
    *)
        simulate
        ;;
esac
