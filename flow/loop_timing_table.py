#!/usr/bin/env python3
"""Tables of the loop and block paths from the reports of flow/loop_timing.tcl."""

import argparse
import json
import re
import sys

TOLERANCE_NS = 0.005
SETUP_PATHS = 10
HOLD_PATHS = 5

LINE_PATTERNS = [
    ("corner", re.compile(r"^corner (\S+) mode (\S+) check (setup|hold)$")),
    ("netlist", re.compile(r"^netlist (\S+)$")),
    ("spef", re.compile(r"^spef (\S+)$")),
    ("unannotated", re.compile(r"^unannotated (\d+)$")),
    ("worst", re.compile(r"^worst (setup|hold) (-?\d+\.\d+)$")),
    ("taps", re.compile(r"^taps (\S+(?: \S+)*)$")),
    ("path", re.compile(r"^path (\S+) (\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+) (\S+)$")),
    ("end", re.compile(r"^end$")),
]


class ReportError(Exception):
    pass


def read_report(path):
    report = {"worst": {}, "paths": {}, "taps": []}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        for kind, pattern in LINE_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        if "end" in report:
            raise ReportError(f"{path}:{number}: line after the end")
        if kind == "corner":
            report["corner"], report["mode"], report["check"] = match.groups()
        elif kind == "worst":
            report["worst"][match.group(1)] = float(match.group(2))
        elif kind == "taps":
            report["taps"] = match.group(1).split()
        elif kind == "path":
            section, rank, slack, arrival, required, start, end = match.groups()
            report["paths"].setdefault(section, []).append({
                "rank": int(rank), "slack": float(slack), "arrival": float(arrival),
                "required": float(required), "start": start, "end": end,
            })
        elif kind == "end":
            report["end"] = True
        else:
            report[kind] = match.group(1)
    for key in ("corner", "netlist", "spef", "unannotated", "end"):
        if key not in report:
            raise ReportError(f"{path}: no '{key}' line (the session did not finish)")
    for check in ("setup", "hold"):
        if check not in report["worst"]:
            raise ReportError(f"{path}: no worst {check} slack")
    return report


def ranked(report, section, count, path):
    found = report["paths"].get(section, [])
    if [entry["rank"] for entry in found] != list(range(1, count + 1)):
        raise ReportError(f"{path}: section {section} has {len(found)} paths, not ranks 1 to {count}")
    slacks = [entry["slack"] for entry in found]
    if slacks != sorted(slacks):
        raise ReportError(f"{path}: section {section} is not sorted by slack")
    return found


def check_path_file(path, headings):
    """Every section of the path file must hold at least one full path."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    sections = re.split(r"^== (.+)$", text, flags=re.MULTILINE)
    found = {sections[index]: sections[index + 1] for index in range(1, len(sections), 2)}
    for heading in headings:
        if heading not in found:
            raise ReportError(f"{path}: no section '{heading}'")
        if not re.search(r"^\s+-?\d+\.\d+\s+slack \((MET|VIOLATED)\)$", found[heading], flags=re.MULTILINE):
            raise ReportError(f"{path}: section '{heading}' holds no path")


def compare_signoff(path, reports):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise ReportError(f"{path}: no sign-off figures ({error})")
    lines = []
    for report in reports:
        for check in ("setup", "hold"):
            key = f"{check}_slack_{report['mode']}_{report['corner']}_ns"
            if key not in figures:
                raise ReportError(f"{path}: no figure {key}")
            ours = report["worst"][check]
            theirs = figures[key]
            if abs(ours - theirs) > TOLERANCE_NS:
                raise ReportError(f"worst {check} at {report['corner']} is {ours:.4f} ns here and {theirs:.4f} ns in sign-off")
            lines.append((report["corner"], check, ours, theirs))
    return lines


def name(pin):
    """Register pins by their RTL name, with the pin only where it is not D, Q or CLK."""
    match = re.match(r"^(.*?)(?:\$_[A-Z0-9_]+_)?/([A-Z_]+)$", pin)
    if not match or "." not in match.group(1):
        return f"``{pin}``"
    register, port = match.groups()
    return f"``{register}``" if port in ("D", "Q", "CLK") else f"``{register}/{port}``"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="report of the setup corner")
    parser.add_argument("--hold", required=True, help="report of the hold corner")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same build")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    options = parser.parse_args()

    try:
        setup = read_report(options.setup)
        hold = read_report(options.hold)
        if setup["check"] != "setup" or hold["check"] != "hold":
            raise ReportError("the setup and hold reports are swapped")
        if not setup["taps"]:
            raise ReportError(f"{options.setup}: no taps")
        headings = []
        loop_rows = []
        for tap in setup["taps"]:
            for section, endpoints in (("write", "shadow and count port 0"), ("registers", "loop registers")):
                entry = ranked(setup, f"loop_{section}.{tap}", 1, options.setup)[0]
                loop_rows.append([f"``{tap}``", endpoints, f"{entry['slack']:+.3f}", f"{entry['arrival']:.3f}",
                                  f"{entry['required']:.3f}", name(entry["start"]), name(entry["end"])])
                headings.append(f"loop {section} {tap}")
        setup_rows = [[str(entry["rank"]), f"{entry['slack']:+.3f}", name(entry["start"]), name(entry["end"])]
                      for entry in ranked(setup, "setup", SETUP_PATHS, options.setup)]
        hold_rows = [[str(entry["rank"]), f"{entry['slack']:+.3f}", name(entry["start"]), name(entry["end"])]
                     for entry in ranked(hold, "hold", HOLD_PATHS, options.hold)]
        if abs(setup["paths"]["setup"][0]["slack"] - setup["worst"]["setup"]) > 0.001:
            raise ReportError(f"{options.setup}: the first setup path is not the worst setup slack")
        if abs(hold["paths"]["hold"][0]["slack"] - hold["worst"]["hold"]) > 0.001:
            raise ReportError(f"{options.hold}: the first hold path is not the worst hold slack")
        check_path_file(re.sub(r"\.rpt$", "_paths.rpt", options.setup), headings + ["block setup"])
        check_path_file(re.sub(r"\.rpt$", "_paths.rpt", options.hold), ["block hold"])
        comparison = compare_signoff(options.signoff, [setup, hold])
    except ReportError as error:
        print(f"loop_timing_table: {error}", file=sys.stderr)
        return 1

    lines = []
    lines += table(f"Worst loop paths at {setup['corner']} (ns)",
                   ["Tap", "Endpoints", "Slack", "Arrival", "Required", "Start", "End"], loop_rows)
    lines += table(f"Worst setup endpoints of the block at {setup['corner']} (ns)",
                   ["Rank", "Slack", "Start", "End"], setup_rows)
    lines += table(f"Worst hold endpoints of the block at {hold['corner']} (ns)",
                   ["Rank", "Slack", "Start", "End"], hold_rows)
    lines += table("Worst slacks against sign-off (ns)",
                   ["Corner", "Check", "This script", "Sign-off"],
                   [[corner, check, f"{ours:+.4f}", f"{theirs:+.4f}"] for corner, check, ours, theirs in comparison])
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
