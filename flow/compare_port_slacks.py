#!/usr/bin/env python3
"""Compare the slack tables of the block's SDC and a hand-off SDC: port buses and clock pairs."""

import re
import sys

ROW = re.compile(r"^(\S+) (input|output|clocks) (-?\d+\.\d{4}|none) (-?\d+\.\d{4}|none)$")


def read_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        bus, direction, setup, hold = match.groups()
        rows[(bus, direction)] = (setup, hold)
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def sdc_warnings(path):
    """Lines that reading the SDC printed, between the session's markers."""
    with open(path) as log:
        lines = log.read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("port_slacks: reading ")]
    ends = [i for i, line in enumerate(lines) if line == "port_slacks: SDC read"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ValueError(f"{path}: the SDC read markers are missing")
    return [line for line in lines[starts[0] + 1:ends[0]] if line.strip()]


def main():
    if len(sys.argv) != 5:
        print("usage: compare_port_slacks.py BLOCK_TABLE HANDOFF_TABLE HANDOFF_LOG LABEL", file=sys.stderr)
        return 2
    block_path, handoff_path, log_path, label = sys.argv[1:]
    try:
        block = read_table(block_path)
        handoff = read_table(handoff_path)
        printed = sdc_warnings(log_path)
    except (OSError, ValueError) as error:
        print(f"compare_port_slacks: {error}")
        return 1

    failures = [f"reading the hand-off SDC printed: {line}" for line in printed]
    print(f"{label}: worst slack (ns), block SDC against hand-off SDC")
    print(f"{'port':18} {'dir':6} {'setup':>9} {'hand-off':>9} {'hold':>9} {'hand-off':>9}")
    for key in sorted(set(block) | set(handoff), key=lambda key: (key[1] == "clocks", key)):
        if key not in block or key not in handoff:
            failures.append(f"{key[0]} ({key[1]}) is in one table only")
            continue
        (block_setup, block_hold), (handoff_setup, handoff_hold) = block[key], handoff[key]
        print(f"{key[0]:18} {key[1]:6} {block_setup:>9} {handoff_setup:>9} {block_hold:>9} {handoff_hold:>9}")
        if (block_setup, block_hold) != (handoff_setup, handoff_hold):
            failures.append(f"{key[0]} ({key[1]}): setup {block_setup} against {handoff_setup}, "
                            f"hold {block_hold} against {handoff_hold}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"PORT SLACK COMPARISON FAIL: {len(failures)} item(s)")
        return 1
    print("PORT SLACK COMPARISON PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
