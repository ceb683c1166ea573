#!/usr/bin/env python3
"""Floorplan and scan targets, checked on the report of flow/report_floorplan.tcl."""

import json
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.03
# Outline fixed at RTL freeze (specification, Floorplan section)
CORE_UM = (180.576, 118.800)
DIE_UM = (189.216, 127.440)
OUTLINE_TOLERANCE_UM = 1e-3
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
DPD_SETBACK_UM = (40.0, 50.0)
MIRROR_TOLERANCE_UM = 1.1

# Edge and span (fractions of the core, west to east or south to north) of each port group
PORT_PLAN = [
    (r"(enc0|desc0)_", "west", 0.5, 1.0),
    (r"(enc1|desc1)_", "west", 0.0, 0.5),
    (r"afe_tx_data\[([0-9]|[1-3][0-9]|4[0-7])\]$", "east", 2 / 3, 1.0),
    (r"afe_tx_data\[(4[89]|[5-8][0-9]|9[0-5])\]$", "east", 0.0, 1 / 3),
    (r"afe_obs_|afe_tx_valid$", "east", 1 / 3, 2 / 3),
    (r"reg_|clk_|rst_|scan_|test_mode$", "north", 0.0, 1.0),
]

# Designed orientation of each SRAM; chain and stream 1 mirror 0 about the mid-line.
# Each stream's ping and pong buffers are the first and second SRAM under u_buffer<s>.
BUFFER_ORIENTATION = {0: ("MY", "R0"), 1: ("R180", "MX")}
ORIENTATION = {
    "u_capture.u_fir_ram0.u_macro": "MY",
    "u_capture.u_fir_ram1.u_macro": "R0",
    "u_capture.u_obs_ram0.u_macro": "MY",
    "u_capture.u_obs_ram1.u_macro": "R0",
}
for lane in range(3):
    ORIENTATION[f"u_dpd0_{lane}.u_table.u_macro"] = "R0"
    ORIENTATION[f"u_dpd1_{lane}.u_table.u_macro"] = "MX"

MIRRORED = [(f"u_dpd0_{lane}.u_table.u_macro", f"u_dpd1_{lane}.u_table.u_macro") for lane in range(3)]

SCAN_PORTS = [f"scan_in[{chain}]" for chain in range(16)] + \
             [f"scan_out[{chain}]" for chain in range(16)] + ["scan_en", "test_mode"]


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def result(self, name, problems, summary):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} found")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"pass {name}: {summary}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-3


def check_outline(report, checks):
    stage = report["floorplan"]
    core = stage["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    used = (stage["cell_area"] + stage["macro_area"]) / (width * height)
    problems = []
    if abs(used - UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"cells and macros fill {used:.1%} of the core, target {UTILIZATION:.0%}")
    checks.result("utilization", problems, f"{used:.2%} at the floorplan ({stage['cell_area']:.0f} um2 cells, "
                  f"{stage['macro_area']:.0f} um2 macros, core {width:.2f} x {height:.2f} um)")

    problems = []
    die = stage["die"]
    for name, box, frozen in (("core", core, CORE_UM), ("die", die, DIE_UM)):
        size = (box[2] - box[0], box[3] - box[1])
        if any(abs(got - want) > OUTLINE_TOLERANCE_UM for got, want in zip(size, frozen)):
            problems.append(f"{name} is {size[0]:.3f} x {size[1]:.3f} um, frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um")
    settings = report["settings"]
    if (settings["core_width"], settings["core_height"]) != CORE_UM:
        problems.append(f"flow settings give a core of {settings['core_width']} x {settings['core_height']} um")
    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        problems.append(f"core is {aspect:.3f}:1, target {ASPECT}:1")
    if height >= width:
        problems.append("east and west are not the short edges")
    if report["placed"]["core"] != core or report["placed"]["die"] != stage["die"]:
        problems.append("die or core changed between floorplan and placement")
    checks.result("outline", problems, f"core {width:.3f} x {height:.3f} um ({aspect:.3f}:1) in a die of "
                  f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, east and west edges {height:.2f} um")


def check_macros(report, checks):
    core = report["placed"]["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    macros = {macro["name"]: macro for macro in report["macros"]}
    site, row = report["settings"]["site_width"], report["settings"]["row_height"]

    problems = []
    orientation = dict(ORIENTATION)
    mirrored = list(MIRRORED)
    buffers = {}
    for stream, orients in BUFFER_ORIENTATION.items():
        buffers[stream] = sorted(name for name in macros if name.startswith(f"u_buffer{stream}."))
        if len(buffers[stream]) != 2:
            problems.append(f"u_buffer{stream} holds {len(buffers[stream])} SRAMs, not 2")
        orientation.update(zip(buffers[stream], orients))
    mirrored += list(zip(buffers[0], buffers[1]))
    for name, orient in orientation.items():
        if name not in macros:
            problems.append(f"{name} is missing")
        elif macros[name]["orient"] != orient:
            problems.append(f"{name} is {macros[name]['orient']}, designed {orient}")
    for name in sorted(set(macros) - set(orientation)):
        problems.append(f"{name} is not in the plan")
    checks.result("macro orientation", problems, f"{len(macros)} macros as designed")

    problems = []
    for name, macro in sorted(macros.items()):
        x, y = macro["box"][0] - core[0], macro["box"][1] - core[1]
        if not (on_grid(x, site) and on_grid(y, row)):
            problems.append(f"{name} at ({x:.3f}, {y:.3f}) from the core origin is off the placement grid")
        if macro["status"] not in ("FIRM", "LOCKED", "FIXED"):
            problems.append(f"{name} is {macro['status']}, not fixed")
        if macro["box"][0] < core[0] or macro["box"][2] > core[2] or macro["box"][1] < core[1] or macro["box"][3] > core[3]:
            problems.append(f"{name} leaves the core")
    for north, south in mirrored:
        if north in macros and south in macros:
            top, bottom = macros[north]["box"], macros[south]["box"]
            mirrored_low = core[1] + core[3] - top[3]
            if abs(bottom[0] - top[0]) > 1e-3 or abs(bottom[1] - mirrored_low) > MIRROR_TOLERANCE_UM:
                problems.append(f"{south} does not mirror {north} about the mid-line")
    for name, macro in macros.items():
        box = macro["box"]
        centre_x = (box[0] + box[2]) / 2 - core[0]
        centre_y = (box[1] + box[3]) / 2 - core[1]
        if name.startswith("u_buffer") and centre_x > width / 3:
            problems.append(f"{name} is not in the west band")
        if name.startswith(("u_buffer0", "u_dpd0")) and centre_y < height / 2:
            problems.append(f"{name} is not in the north half")
        if name.startswith(("u_buffer1", "u_dpd1")) and centre_y > height / 2:
            problems.append(f"{name} is not in the south half")
        if name.startswith("u_capture") and not box[1] < (core[1] + core[3]) / 2 < box[3]:
            problems.append(f"{name} does not straddle the mid-line")
        if name.startswith("u_dpd"):
            setback = core[2] - box[2]
            if not DPD_SETBACK_UM[0] <= setback <= DPD_SETBACK_UM[1]:
                problems.append(f"{name} stands {setback:.1f} um in from the east edge")
    checks.result("macro placement", problems, "on the grid, fixed, in their bands, chain and stream 1 mirrored")

    problems = []
    if report["settings"]["macro_halo"] <= 0:
        problems.append("no macro halo is set")
    for name, macro in sorted(macros.items()):
        if macro["rows_in_halo"]:
            problems.append(f"{name}: {macro['rows_in_halo']} rows reach into the halo")
        if macro["cells_in_halo"]:
            problems.append(f"{name}: {macro['cells_in_halo']} cells sit in the halo")
    checks.result("keep-outs", problems, f"{report['settings']['macro_halo']} um halo around every macro")


def check_pins(report, checks):
    die, core = report["placed"]["die"], report["placed"]["core"]
    problems = []
    for pin in report["pins"]:
        name, box = pin["name"], pin["box"]
        edges = [edge for edge, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                            ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches]
        plan = next(((edge, low, high) for pattern, edge, low, high in PORT_PLAN if re.match(pattern, name)), None)
        if plan is None:
            problems.append(f"{name} has no place in the port table")
            continue
        edge, low, high = plan
        if edges != [edge]:
            problems.append(f"{name} is on {' and '.join(edges) or 'no edge'}, planned {edge}")
            continue
        if edge == "north":
            position = ((box[0] + box[2]) / 2 - core[0]) / (core[2] - core[0])
        else:
            position = ((box[1] + box[3]) / 2 - core[1]) / (core[3] - core[1])
        if not low - 1e-3 <= position <= high + 1e-3:
            problems.append(f"{name} at {position:.3f} of the {edge} edge, planned {low:.3f} to {high:.3f}")
    names = {pin["name"] for pin in report["pins"]}
    for name in SCAN_PORTS:
        if name not in names:
            problems.append(f"{name} has no pin")
    checks.result("pin sides", problems, f"{len(report['pins'])} signal pins on their planned edges")


def check_layers(report, checks):
    problems = []
    for setting in ("signal_layers", "clock_layers"):
        top = report["settings"][setting].split("-")[-1]
        if layer_number(top) is None or layer_number(top) > TOP_SIGNAL_LAYER:
            problems.append(f"{setting} reaches {top}")
    for pin in report["pins"]:
        number = layer_number(pin["layer"])
        if number is None or number > TOP_SIGNAL_LAYER:
            problems.append(f"pin {pin['name']} is on {pin['layer']}")
    for layer in report["wire_layers"].get("signal", []):
        number = layer_number(layer)
        if number is None or number > TOP_SIGNAL_LAYER:
            problems.append(f"signal wires on {layer}")
    supply_layers = set(report["wire_layers"].get("supply", []))
    for layer in ("M8", "M9"):
        if layer not in supply_layers:
            problems.append(f"no supply mesh on {layer}")
    if not report["supply_pins"]:
        problems.append("no supply pins")
    for pin in report["supply_pins"]:
        if pin["layer"] != SUPPLY_PIN_LAYER:
            problems.append(f"supply pin {pin['name']} is on {pin['layer']}")
    checks.result("routing layers", problems, f"signals up to M{TOP_SIGNAL_LAYER}, "
                  f"supply on {', '.join(sorted(supply_layers))} with pins on {SUPPLY_PIN_LAYER}")


def check_scan(report, checks):
    problems = []
    scan = 0
    for master, flops in sorted(report["sequential"].items()):
        if master.startswith(("SDFH", "SDFL")):
            scan += flops["count"]
        elif master.startswith("ICG"):
            continue
        elif master.startswith("DFFASRHQN"):
            strays = [name for name in flops["instances"] if not name.startswith(("u_rst_core.", "u_rst_ctl."))]
            if strays or flops["count"] > len(flops["instances"]):
                problems.append(f"{master} outside the reset synchronisers: {', '.join(strays)}")
        else:
            problems.append(f"{flops['count']} {master} left without scan: {', '.join(flops['instances'][:3])}")
    if not scan:
        problems.append("no scan flops")
    checks.result("scan flops", problems, f"{scan} scan flops")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py REPORT.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    checks = Checks()
    check_outline(report, checks)
    check_macros(report, checks)
    check_pins(report, checks)
    check_layers(report, checks)
    check_scan(report, checks)
    print(f"floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
