#!/usr/bin/env python3
"""Faulty netlist copies on which the scan and reset checks must fail."""

import argparse
import re
import sys

from scan_chains import Netlist, trace


def rewire(text, instance, pin, net):
    """Reconnect one pin of one instance in the netlist text."""
    start = text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"instance {instance} not found")
    end = text.find(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^()\s]+)\)", lambda _: f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    print(f"{instance}: {pin} now on {net}")
    return text[:start] + changed + text[end:]


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", nargs=2, type=int, metavar=("CHAIN", "FLOP"),
                       help="tie the SCD pin of a chain's flop (counted from scan_in) low")
    group.add_argument("--swap", nargs=2, type=int, metavar=("CHAIN", "FLOP"),
                       help="swap the SCD nets of that flop and the next")
    group.add_argument("--unreset", metavar="PORT", help="tie RESET_B of the flop driving PORT high")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.unreset:
        kind, flop, _, _, _ = netlist.source(args.unreset)
        if kind != "cell" or "RESET_B" not in netlist.instances[flop][1]:
            sys.exit(f"{args.unreset} is not driven by a flop with a reset")
        text = rewire(text, flop, "RESET_B", "1'b1")
    else:
        chains, errors, _ = trace(netlist)
        if errors:
            sys.exit(f"the netlist must trace cleanly first: {errors[0]}")
        chain, position = args.cut or args.swap
        flops = chains[chain]["flops"]
        if args.cut:
            text = rewire(text, flops[position], "SCD", "1'b0")
        else:
            first, second = flops[position], flops[position + 1]
            first_net = netlist.instances[first][1]["SCD"]
            second_net = netlist.instances[second][1]["SCD"]
            text = rewire(text, first, "SCD", net_text(second_net))
            text = rewire(text, second, "SCD", net_text(first_net))

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
