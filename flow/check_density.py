#!/usr/bin/env python3
"""Metal density of a GDS by the kit's KLayout density deck.

Usage: check_density.py GDS TOP WORK_DIR

Runs the sky130A KLayout deck met_min_ca_density.lydrc, which measures the
clear-area (unfilled) fraction of li1 and met1 to met5 over the whole layout
boundary and reports a layer whose clear area lies under the deck's minimum.
The check fails when the deck reports any item, when a layer's figure is
missing from its log, or when the deck does not run or writes no report.
The deck does not measure density in windows, and has no maximum clear-area
(minimum metal density) rule.
"""

import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, top, work = pathlib.Path(sys.argv[1]).resolve(), sys.argv[2], pathlib.Path(sys.argv[3])
    deck = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc"
    work.mkdir(parents=True, exist_ok=True)
    report = work / "density.lyrdb"
    log = work / "density.log"
    report.unlink(missing_ok=True)
    for path in (gds, deck):
        if not path.is_file():
            print(f"density FAIL: {path} is missing")
            return 1
    with open(log, "w") as out:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"top_cell={top}",
                                 "-rd", f"report={report.resolve()}"], stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"density FAIL: the deck ended with status {status} ({log})")
        return 1
    text = log.read_text()
    failed = False
    for layer in LAYERS:
        found = re.findall(rf"^{layer}_ca_density is ([0-9.eE+-]+)$", text, re.MULTILINE)
        if len(found) != 1:
            print(f"density FAIL: {layer} clear-area density not found once in {log}")
            failed = True
        else:
            print(f"{layer:4s} clear area {float(found[0]):.3f}, metal {1 - float(found[0]):.3f}")
    if not report.is_file():
        print(f"density FAIL: no report {report}")
        return 1
    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        print(f"density FAIL: {report} has no items section")
        return 1
    for item in items.findall("item"):
        print(f"density FAIL: {item.findtext('category')} {item.findtext('comment') or ''}".rstrip())
        failed = True
    print(f"density {'FAIL' if failed else 'PASS'}: {gds.name}, {len(items.findall('item'))} items")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
