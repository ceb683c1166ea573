#!/usr/bin/env python3
"""Registers that the ECO changes, by equivalence of the two syntheses"""
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACROS = ["fakeram7_256x32", "fakeram7_64x28", "fakeram_256x64"]
LANES = [f"u_dpd{chain}_{lane}" for chain in (0, 1) for lane in (0, 1, 2)]
PORT_REGISTER = re.compile(r"^u_dpd[01]_[012]\.port_[iq]\[\d+\]\$")
NUMBERED = re.compile(r"^(.*\.)?_(\d+)_$")
PLANTED = "u_dpd0_0.sum_i_6[15]$_DFF_P_"
TIMEOUT = int(os.environ.get("EQUIV_TIMEOUT", "600"))


class CheckError(Exception):
    pass


class Netlist:
    def __init__(self, ports, body, registers, cells):
        self.ports = ports
        self.body = body
        self.registers = registers
        self.cells = cells


def liberty_files():
    """The synthesis corner's libraries (flow/settings.tcl), as logic and
    sequential files."""
    logic = []
    sequential = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz")))
            if not found:
                raise CheckError(f"no {group} {flavour} Liberty at SS in {LIB_DIR}")
            logic.append(found[0])
        found = glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_*.lib"))
        if not found:
            raise CheckError(f"no SEQ {flavour} Liberty at SS in {LIB_DIR}")
        sequential += found
    sequential += [os.path.join(LIB_DIR, f"{macro}.lib") for macro in MACROS]
    for path in sequential:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty {path}")
    return logic, sequential


def read_pins(paths):
    """{cell: {pin: (direction, is_bus)}}; the first direction after a pin
    or bus group is its own."""
    cells = {}
    token = re.compile(r"\n\s*(cell|pin|bus)\s*\(\s*\"?([\w.]+)\"?\s*\)|\n\s*direction\s*:\s*(\w+)")
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        cell = pin = None
        for kind, name, direction in token.findall(text):
            if kind == "cell":
                cell, pin = name, None
                cells[cell] = {}
            elif kind and cell:
                pin = name
                cells[cell][pin] = (None, kind == "bus")
            elif direction and pin and cells[cell][pin][0] is None:
                cells[cell][pin] = (direction, cells[cell][pin][1])
    return cells


def read_netlist(path, pins, sequential):
    """Ports, the body without its sequential instances, those instances as
    {name: (type, [(pin, direction, net)])} and the logic cells."""
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("module ")), None)
    end = next((i for i in range(start or 0, len(lines)) if lines[i].rstrip().endswith(");")), None)
    header = re.match(r"module\s+\S+\s*\((.*)\);$", " ".join(line.strip() for line in lines[start:end + 1])) \
        if start is not None and end is not None else None
    if not header:
        raise CheckError(f"{path}: cannot read the module header")
    ports = [port.strip() for port in header.group(1).split(",")]

    instance_start = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\($")
    pin_line = re.compile(r"^    \.(\w+)\((.*)\),?$")
    body = []
    registers = {}
    cells = []
    index = end + 1
    while index < len(lines):
        match = instance_start.match(lines[index])
        if not match:
            body.append(lines[index])
            index += 1
            continue
        cell_type, name = match.group(1), match.group(2).strip().lstrip("\\")
        if cell_type not in pins:
            raise CheckError(f"{path}: no Liberty cell {cell_type} for {name}")
        connections = []
        first = index
        index += 1
        while lines[index] != "  );":
            pin = pin_line.match(lines[index])
            if not pin or pin.group(1) not in pins[cell_type]:
                raise CheckError(f"{path}: cannot read line {lines[index]!r} of {name}")
            pin_name, net = pin.group(1), pin.group(2).strip()
            direction, is_bus = pins[cell_type][pin_name]
            if direction not in ("input", "output"):
                raise CheckError(f"{path}: pin {pin_name} of {cell_type} has direction {direction}")
            if is_bus:
                if not net.startswith("{"):
                    raise CheckError(f"{path}: bus {pin_name} of {name} is not split into bits")
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                connections += [(f"{pin_name}[{len(bits) - 1 - offset}]", direction, bit)
                                for offset, bit in enumerate(bits)]
            elif net:
                connections.append((pin_name, direction, net))
            index += 1
        index += 1
        if cell_type in sequential:
            registers[name] = (cell_type, connections)
        else:
            cells.append((cell_type, connections))
            body += lines[first:index]
    return Netlist(ports, body, registers, cells)


def plant(netlist):
    """Invert the data input of a stage 6 register that the change must
    leave alone."""
    if PLANTED not in netlist.registers:
        raise CheckError(f"no register {PLANTED} to plant a change on")
    cell_type, connections = netlist.registers[PLANTED]
    data = next(net for pin, direction, net in connections if pin == "D")
    netlist.registers[PLANTED] = (cell_type, [(pin, direction, "\\planted_d " if pin == "D" else net)
                                              for pin, direction, net in connections])
    endmodule = netlist.body.index("endmodule")
    netlist.body[endmodule:endmodule] = [
        "  wire \\planted_d ;",
        f"  INVx1_ASAP7_75t_R \\planted_inverter  (.A({data} ), .Y(\\planted_d ));"]


def signatures(netlist, names):
    """Named registers and inputs in the cone of each given register, and
    named registers in its fan-out."""
    driver = {}
    readers = defaultdict(list)
    for cell_type, connections in netlist.cells:
        outputs = [net for pin, direction, net in connections if direction == "output"]
        for pin, direction, net in connections:
            if direction == "output":
                driver[net] = connections
            else:
                readers[net].append(outputs)
    source = {}
    sink = defaultdict(set)
    for name, (cell_type, connections) in netlist.registers.items():
        for pin, direction, net in connections:
            if direction == "output":
                source[net] = name
            else:
                sink[net].add(name)

    def label(name):
        return "#" if NUMBERED.match(name) else name

    result = {}
    for name in names:
        cell_type, connections = netlist.registers[name]
        support = set()
        stack = [net for pin, direction, net in connections if direction == "input"]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in source:
                support.add(label(source[net]))
            elif net in driver:
                stack += [input_net for pin, direction, input_net in driver[net] if direction == "input"]
            else:
                support.add(net)
        fanout = set()
        stack = [net for pin, direction, net in connections if direction == "output"]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            fanout.update(label(register) for register in sink[net])
            for outputs in readers[net]:
                stack += outputs
        result[name] = (cell_type, frozenset(support), frozenset(fanout))
    return result


def pair_numbered(frozen, patched):
    """Registers that synthesis named only by number (in csr and the
    ingress units) get different numbers in the two runs, and equal numbers
    by chance. They are paired by the named registers around them, in
    number order where that leaves a tie, and the proof then shows whether
    each pair holds. Returns the patched registers under frozen names."""
    units = defaultdict(lambda: ([], []))
    for side, netlist in enumerate((frozen, patched)):
        for name in netlist.registers:
            match = NUMBERED.match(name)
            if match:
                units[match.group(1)][side].append((int(match.group(2)), name))
    renamed = {name: register for name, register in patched.registers.items() if not NUMBERED.match(name)}
    pairs = []
    for unit in sorted(units, key=str):
        frozen_names = [name for number, name in sorted(units[unit][0])]
        patched_names = [name for number, name in sorted(units[unit][1])]
        frozen_keys = signatures(frozen, frozen_names)
        patched_keys = signatures(patched, patched_names)
        free = list(frozen_names)
        for name in patched_names:
            match = next((candidate for candidate in free if frozen_keys[candidate] == patched_keys[name]), None)
            target = match or name
            if match:
                free.remove(match)
                pairs.append((match, name))
            if target in renamed:
                raise CheckError(f"numbered register {name} collides with {target}")
            renamed[target] = patched.registers[name]
    patched.registers = renamed
    return pairs


def compare_points(frozen, patched):
    """Pseudo-inputs (register outputs on either side), pseudo-outputs
    (register inputs on both sides) and the registers already decided."""
    inputs = set()
    outputs = set()
    status = {}
    for name in set(frozen) | set(patched):
        for side in (frozen, patched):
            if name in side:
                inputs.update(f"{name}.{pin}" for pin, direction, net in side[name][1] if direction == "output")
        if name not in patched:
            status[name] = "removed"
        elif name not in frozen:
            status[name] = "new"
        else:
            frozen_pins = {(pin, direction) for pin, direction, net in frozen[name][1]}
            patched_pins = {(pin, direction) for pin, direction, net in patched[name][1]}
            if frozen[name][0] != patched[name][0] or frozen_pins != patched_pins:
                status[name] = "unproven"
            outputs.update(f"{name}.{pin}" for pin, direction in frozen_pins & patched_pins if direction == "input")
    return inputs, outputs, status


def escape(name):
    return "\\" + name + " "


def write_cut(path, module, netlist, inputs, outputs):
    """The netlist with its sequential instances replaced by ports named
    after instance and pin."""
    with open(path, "w") as out:
        names = netlist.ports + [escape(point) for point in sorted(inputs) + sorted(outputs)]
        out.write(f"module {module}(\n  " + ",\n  ".join(names) + "\n);\n")
        out.writelines(f"  input {escape(point)};\n" for point in sorted(inputs))
        out.writelines(f"  output {escape(point)};\n" for point in sorted(outputs))

        # Each compare point goes through a buffer of its own. Otherwise
        # equiv_make moves the logic that shares the net onto the $equiv
        # output, and a point downstream is proven only as long as this
        # one is.
        buffer = 0
        for name, (cell_type, connections) in sorted(netlist.registers.items()):
            for pin, direction, net in connections:
                point = f"{name}.{pin}"
                if direction == "output" and point in inputs:
                    out.write(f"  assign {net} = {escape(point)};\n")
                elif direction == "input" and point in outputs:
                    out.write(f"  \\$_BUF_ \\cut_{buffer}  (.A({net} ), .Y({escape(point)}));\n")
                    buffer += 1
        out.write("\n".join(netlist.body) + "\n")


def primary_outputs(netlist):
    bits = set()
    for line in netlist.body:
        match = re.match(r"^  output (?:\[(\d+):(\d+)\] )?(\S+);$", line)
        if match and match.group(1):
            high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
            bits.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
        elif match:
            bits.add(match.group(3))
    return bits


def run_yosys(work_dir, logic_libs, gold, gate):
    log_path = os.path.join(work_dir, "yosys.log")
    environment = dict(os.environ, EQUIV_LIBS=" ".join(logic_libs), EQUIV_GOLD=gold, EQUIV_GATE=gate)
    command = ["yosys", "-q", "-c", os.path.join(ROOT, "eco/equivalence.tcl"), "-l", log_path]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, timeout=TIMEOUT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past {TIMEOUT} s, see {log_path}")
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:])
        raise CheckError(f"yosys exited with {result.returncode}, see {log_path}")
    return log_path


def read_status(log_path, points):
    """Unproven compare points from equiv_status, as register pins and
    output bits."""
    total = proven = None
    unproven = set()
    in_status = False
    for line in open(log_path):
        line = line.rstrip("\n")
        if "Executing EQUIV_STATUS pass" in line:
            in_status = True
        elif not in_status or not line.strip() or line.startswith(("End of script.", "Yosys ", "Time spent:")):
            continue
        elif re.match(r"^Found \d+ \$equiv cells in equiv:$", line):
            total = int(line.split()[1])
        elif re.match(r"^\s+Of those cells \d+ are proven and \d+ are unproven\.$", line):
            proven = int(line.split()[3])
        elif re.match(r"^\s*(Equivalence successfully proven!|Found a total of \d+ unproven \$equiv cells\.)$", line):
            continue
        else:
            match = re.match(r"^\s+Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])? \\", line)
            if not match:
                raise CheckError(f"cannot read the equiv_status line {line!r}")
            point = match.group(1) + (f"[{match.group(2)}]" if match.group(2) else "")
            if point not in points:
                raise CheckError(f"unproven {point} is no compare point")
            unproven.add(point)
    if total is None:
        raise CheckError(f"no equiv_status result in {log_path}")
    if total != len(points):
        raise CheckError(f"{total} $equiv cells for {len(points)} compare points")
    if (proven if proven is not None else total) + len(unproven) != total:
        raise CheckError(f"{proven} proven and {len(unproven)} unproven of {total} compare points")
    return unproven


def group_of(name):
    lane = name.split(".", 1)[0]
    return lane if lane in LANES else "other"


def report(work_dir, status, outputs_unproven, outputs_total):
    ordered = sorted(status, key=lambda name: (group_of(name), name))

    # Summary by group
    counts = defaultdict(Counter)
    for name, state in status.items():
        counts[group_of(name)][state] += 1
        counts["total"][state] += 1
    columns = ["equal", "unproven", "new", "removed"]
    lines = [f"{'group':<10}" + "".join(f"{column:>10}" for column in columns)]
    for group in LANES + ["other", "total"]:
        lines.append(f"{group:<10}" + "".join(f"{counts[group][column]:>10}" for column in columns))
    lines.append(f"{'outputs':<10}{outputs_total - len(outputs_unproven):>10}{len(outputs_unproven):>10}")

    # Verdict
    faults = [f"output {point} unproven" for point in sorted(outputs_unproven)]
    for name in ordered:
        if status[name] == "unproven" and not PORT_REGISTER.match(name):
            faults.append(f"{name} unproven")
        elif status[name] == "removed":
            faults.append(f"{name} removed")
        elif status[name] == "new" and group_of(name) == "other":
            faults.append(f"{name} new outside the lanes")
    lines.append("")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"EQUIVALENCE {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    with open(os.path.join(work_dir, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # A failed list goes under another name, so that make never takes it for
    # a finished one and the patch never reads it.
    with open(os.path.join(work_dir, "registers.txt" if not faults else "registers.failed.txt"), "w") as out:
        out.writelines(f"{group_of(name)} {status[name]} {name}\n" for name in ordered)
    return faults


def check(frozen_path, patched_path, work_dir, planted):
    """Returns the faults found."""
    os.makedirs(work_dir, exist_ok=True)
    for name in ("registers.txt", "registers.failed.txt", "summary.txt"):
        if os.path.exists(os.path.join(work_dir, name)):
            os.remove(os.path.join(work_dir, name))
    logic_libs, sequential_libs = liberty_files()
    sequential = read_pins(sequential_libs)
    pins = dict(read_pins(logic_libs), **sequential)

    # Both netlists cut at their registers, clock gates and macros
    frozen = read_netlist(frozen_path, pins, sequential)
    patched = read_netlist(patched_path, pins, sequential)
    if frozen.ports != patched.ports:
        raise CheckError("the two netlists have different ports")
    if planted:
        plant(patched)
    pairs = pair_numbered(frozen, patched)
    with open(os.path.join(work_dir, "pairs.txt"), "w") as out:
        out.writelines(f"{frozen_name} {patched_name}\n" for frozen_name, patched_name in pairs)
    inputs, outputs, status = compare_points(frozen.registers, patched.registers)
    gold = os.path.join(work_dir, "frozen_cut.v")
    gate = os.path.join(work_dir, "patched_cut.v")
    write_cut(gold, "gold", frozen, inputs, outputs)
    write_cut(gate, "gate", patched, inputs, outputs)

    # Proof
    primary = primary_outputs(frozen)
    unproven = read_status(run_yosys(work_dir, logic_libs, gold, gate), outputs | primary)
    for point in unproven - primary:
        status[point.rsplit(".", 1)[0]] = "unproven"
    for name in set(frozen.registers) & set(patched.registers):
        status.setdefault(name, "equal")
    return report(work_dir, status, unproven & primary, len(primary))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("work_dir")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--planted", action="store_true")
    mode.add_argument("--selftest", action="store_true")
    options = parser.parse_args()
    try:
        for path in (options.frozen, options.patched):
            if not os.path.isfile(path):
                raise CheckError(f"no netlist {path}")
        if not options.selftest:
            return 1 if check(options.frozen, options.patched, options.work_dir, options.planted) else 0

        # The normal run must pass, and the planted one fail on its own
        # register alone
        passed = not check(options.frozen, options.patched, options.work_dir, False)
        caught = check(options.frozen, options.patched, options.work_dir + "_planted", True) == [f"{PLANTED} unproven"]
        print(f"EQUIVALENCE SELFTEST {'PASS' if passed and caught else 'FAIL'}: normal run "
              f"{'passed' if passed else 'failed'}, planted change on {PLANTED} {'caught' if caught else 'missed'}")
        return 0 if passed and caught else 1
    except CheckError as error:
        print(f"EQUIVALENCE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
