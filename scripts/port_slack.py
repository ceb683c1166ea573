#!/usr/bin/env python3
"""Worst setup and hold slack of each port group, from a sign-off run's timing.

Reads OUT/timing/MODE/CORNER/sta.tsv, which `signoff run` writes for each
mode and corner, and prints, for each port group of the integration notes'
port budget table, the worst setup and hold slack in ps over the reported
paths that start or end at one of the group's ports. Those files hold the
worst path of each endpoint, so an input port whose paths are nowhere an
endpoint's worst path does not count. The scan ports are read in shift mode,
the others in functional mode. Fails if a file, a corner or a group has no
rows.

    scripts/port_slack.py build/signoff/txdfe_eco
"""
import fnmatch
import pathlib
import sys

GROUPS = [
    ("enc*, desc*", "func", ["enc*", "desc*"]),
    ("afe_obs_*", "func", ["afe_obs_*"]),
    ("afe_tx_*", "func", ["afe_tx_*"]),
    ("reg_*", "func", ["reg_*"]),
    ("scan_in, scan_out", "shift", ["scan_in*", "scan_out*"]),
]
CORNERS = ["SS", "FF"]


def port_name(pin):
    return pin.split("[")[0] if "/" not in pin else None


def read_rows(path):
    if not path.is_file():
        sys.exit(f"port_slack: {path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"port_slack: unparsed line in {path}: {line}")
        _, side, check, _, slack, end, start = fields
        rows.append((side, float(slack), end, start))
    if not rows:
        sys.exit(f"port_slack: {path} has no slack rows")
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])
    failed = False
    print(f"{'ports':20} " + " ".join(f"{c + ' setup':>10} {c + ' hold':>10}" for c in CORNERS))
    for name, mode, patterns in GROUPS:
        cells = []
        for corner in CORNERS:
            rows = read_rows(out / "timing" / mode / corner / "sta.tsv")
            worst = {"max": None, "min": None}
            for side, slack, end, start in rows:
                ports = [p for p in (port_name(end), port_name(start)) if p]
                if any(fnmatch.fnmatch(p, pattern) for p in ports for pattern in patterns):
                    if worst[side] is None or slack < worst[side]:
                        worst[side] = slack
            for side in ("max", "min"):
                if worst[side] is None:
                    cells.append("none")
                    failed = True
                else:
                    cells.append(f"{worst[side] * 1000:+.1f}")
        print(f"{name:20} " + " ".join(f"{c:>10}" for c in cells))
    if failed:
        sys.exit("port_slack: a group has no path at some corner")


if __name__ == "__main__":
    main()
