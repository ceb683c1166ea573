#!/usr/bin/env python3
"""Top-level testbench on the frozen RTL against the rounding change's expected output."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path("build/eco/bench")
ICG_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BUILD_SECONDS = 600
RUN_SECONDS = 120

MISMATCH = re.compile(
    r"^mismatch: .*\(afe\.hex line (\d+), .*chain (\d) lane (\d): "
    r"got \((-?\d+), (-?\d+)\), expected \((-?\d+), (-?\d+)\)"
)

# Exit codes: the change is shown, it is not shown, the bench did not run
SHOWN = 0
NOT_SHOWN = 1
NOT_RUN = 2


def signed_byte(value):
    return value - 256 if value > 127 else value


def lane_samples(line):
    word = int(line, 16)
    return [
        signed_byte((word >> shift) & 0xFF)
        for chain in range(2)
        for lane in range(3)
        for shift in (48 * chain + 16 * lane, 48 * chain + 16 * lane + 8)
    ]


def pack_samples(samples):
    word = 0
    for index, value in enumerate(samples):
        word |= (value & 0xFF) << (8 * index)
    return f"{word:024x}"


def saturation_case(folder):
    """Frozen truncation output of table_traffic, with the rounding case's
    value wherever the two differ by more than one step. Within range the two
    differ by at most one, so only the samples that the clamp acts on change,
    and the frozen RTL should miss exactly those. Returns the first such line."""
    truncated = (ROOT / "tests/cases/table_traffic/afe.hex").read_text().split()
    rounded = (ROOT / "tests/cases/rounding/table_traffic/afe.hex").read_text().split()
    if len(truncated) != len(rounded):
        raise RuntimeError("the truncation and rounding cases of table_traffic differ in length")

    case = folder / "table_traffic"
    if case.exists():
        shutil.rmtree(case)
    shutil.copytree(ROOT / "tests/cases/rounding/table_traffic", case)

    lines = []
    first_clamped = None
    for number, (old, new) in enumerate(zip(truncated, rounded)):
        old_samples = lane_samples(old)
        new_samples = lane_samples(new)
        merged = [b if abs(a - b) > 1 else a for a, b in zip(old_samples, new_samples)]
        if merged != old_samples and first_clamped is None:
            first_clamped = number
        lines.append(pack_samples(merged))
    if first_clamped is None:
        raise RuntimeError("table_traffic of the rounding cases saturates no sample")
    (case / "afe.hex").write_text("\n".join(lines) + "\n")
    return first_clamped


def build_bench(design, folder):
    files = json.loads((ROOT / design).read_text())["files"]
    icg = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / ICG_MODEL
    for path in files + [str(icg)]:
        if not (ROOT / path).is_file():
            print(f"missing source {path}")
            return None

    objects = folder / "obj"
    if objects.exists():
        shutil.rmtree(objects)

    # The same language options as sign-off's bench, with an unoptimized
    # C++ build because each binary runs for under a second.
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "txdfe_tb", "-Mdir", str(objects), "-o", "bench", "-j", "4",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "tb/stream_source.sv", "tb/txdfe_tb.sv", *files,
        *sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/model").glob("*.v")),
        "-v", str(icg),
    ]
    log = folder / "build.log"
    try:
        with open(ROOT / log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        print(f"Verilator build timed out after {BUILD_SECONDS} s")
        return None
    binary = objects / "bench"
    if result.returncode != 0 or not (ROOT / binary).is_file():
        print(f"Verilator build failed, see {log}:")
        print("\n".join((ROOT / log).read_text().splitlines()[-15:]))
        return None
    return binary


def simulate(binary, test, cases, log):
    command = [str(ROOT / binary), "+verilator+seed+1", f"+test={test}", f"+cases={cases}"]
    try:
        with open(ROOT / log, "w") as handle:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        print(f"{test}: timed out after {RUN_SECONDS} s")
        return None
    lines = (ROOT / log).read_text().splitlines()
    if not any(line.startswith(f"case {test}:") for line in lines):
        print(f"{test}: the bench did not read its case, see {log}")
        return None
    if "BENCH PASS" in lines:
        return []
    if not any(line.startswith("BENCH FAIL: afe_tx_data mismatch") for line in lines):
        print(f"{test}: the bench stopped for another reason, see {log}:")
        print("\n".join(line for line in lines if line.startswith("BENCH FAIL")))
        return None
    mismatches = [MISMATCH.match(line) for line in lines]
    mismatches = [[int(field) for field in match.groups()] for match in mismatches if match]
    if not mismatches:
        print(f"{test}: the bench failed on afe_tx_data without a mismatch line, see {log}")
        return None
    return mismatches


def mismatch_lines(mismatches):
    return f"{len(mismatches)} mismatch line" + ("" if len(mismatches) == 1 else "s")


def rounding_shown(mismatches):
    # Truncation gives the rounded value or one step less
    return bool(mismatches) and all(got - wanted in (-1, 0)
                                    for _, _, _, got_i, got_q, wanted_i, wanted_q in mismatches
                                    for got, wanted in ((got_i, wanted_i), (got_q, wanted_q)))


def saturation_shown(mismatches, first_clamped):
    if not mismatches or mismatches[0][0] != first_clamped:
        return False
    for _, chain, lane, got_i, got_q, wanted_i, wanted_q in mismatches:
        if (chain, lane) != (1, 1):
            return False
        for got, wanted in ((got_i, wanted_i), (got_q, wanted_q)):
            if got != wanted and (wanted not in (-128, 127) or abs(got - wanted) <= 1):
                return False
    return True


def check(copy):
    print(f"{copy} RTL")
    folder = BUILD / copy
    (ROOT / folder).mkdir(parents=True, exist_ok=True)
    design = "design.json"
    if copy == "patched":
        design = "eco/design.json"
        if subprocess.run(["make", "-s", "eco-rtl"], cwd=ROOT).returncode != 0:
            print("make eco-rtl failed")
            return NOT_RUN, False

    try:
        first_clamped = saturation_case(ROOT / BUILD / "cases")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"saturation case: {error}")
        return NOT_RUN, False

    binary = build_bench(design, folder)
    if binary is None:
        return NOT_RUN, False

    # Rounding on the workload, then the clamp of lane 4 (chain 1 lane 1)
    rounding = simulate(binary, "workload", "tests/cases/rounding", folder / "workload.log")
    saturation = simulate(binary, "table_traffic", str(BUILD / "cases"), folder / "table_traffic.log")
    if rounding is None or saturation is None:
        return NOT_RUN, False

    status = SHOWN
    if not rounding:
        print("workload: BENCH PASS")
        status = NOT_SHOWN
    elif rounding_shown(rounding):
        print(f"workload: {mismatch_lines(rounding)}, each one step below the rounded value")
    else:
        print(f"workload: the rounding is not shown ({mismatch_lines(rounding)}, see {folder}/workload.log)")
        status = NOT_SHOWN
    if not saturation:
        print("table_traffic: BENCH PASS")
        status = NOT_SHOWN
    elif saturation_shown(saturation, first_clamped):
        print(f"table_traffic: {mismatch_lines(saturation)} from afe.hex line {first_clamped}, "
              "each a saturated value that the frozen RTL wraps")
    else:
        print(f"table_traffic: the saturation is not shown ({mismatch_lines(saturation)}, "
              f"first clamped line {first_clamped}, see {folder}/table_traffic.log)")
        status = NOT_SHOWN
    return status, not rounding


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", action="store_true",
                        help="run on the patched copy, where the change must not be shown")
    parser.add_argument("--selftest", action="store_true",
                        help="run on both copies and pass only if the frozen RTL shows the change and the patched copy does not")
    arguments = parser.parse_args()

    if not arguments.selftest:
        copy = "patched" if arguments.patched else "frozen"
        status, _ = check(copy)
        if status == SHOWN:
            print(f"ECO PASS: the {copy} RTL fails the rounding cases with the expected mismatches")
        else:
            print(f"ECO FAIL: the {copy} RTL does not fail the rounding cases with the expected mismatches")
        return status

    frozen, _ = check("frozen")
    patched, patched_passes = check("patched")
    if frozen != SHOWN:
        print("ECO FAIL: the frozen RTL does not fail the rounding cases with the expected mismatches")
        return 1
    if patched != NOT_SHOWN or not patched_passes:
        print("ECO FAIL: the patched copy must pass the workload and not show the frozen RTL's mismatches")
        return 1
    print("ECO PASS: the frozen RTL fails the rounding cases with the expected mismatches, and the patched copy passes the workload without them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
