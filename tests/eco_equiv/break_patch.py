#!/usr/bin/env python3
"""Faulty copy of the ECO's final netlist, on which the split proof must fail."""

import argparse
import re
import sys


def swap_first(text, pattern, old, new, label):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        sys.exit("break_patch: no %s cell %s found" % (old, label))
    start, end = match.span(1)
    print("%s: %s is now %s" % (match.group(2), text[start:end], text[start:end].replace(old, new)))
    return text[:start] + text[start:end].replace(old, new) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()
    text = swap_first(text, r"^\s+(sky130_fd_sc_hd__nand2_\d+) (eco_threshold_\S+) ", "nand2", "nor2", "of the patch")
    text = swap_first(text, r"^\s+(sky130_fd_sc_hd__and2_\d+) ((?!eco_threshold_)\S+) ", "and2", "or2",
                      "outside the patch")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
