#!/usr/bin/env python3

import argparse
import re
import sys

import top_chains


def chain_flops(readers, chain):
    """Flops of one top chain in shift order."""
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = top_chains.next_element(readers, net, chain)
        if len(found) != 1 or found[0][0] != "flop":
            return flops
        flops.append(found[0][1])
        net = found[0][3]


def instance_span(text, name):
    match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(.*?\);", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"no instance {name}")
    return match.span()


def edit_instance(text, name, pattern, replacement):
    start, end = instance_span(text, name)
    body, count = re.subn(pattern, replacement, text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"{name}: {pattern} not found")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop", type=int, nargs=2, metavar=("CHAIN", "POSITION"),
                        help="take the flop at POSITION or after it out of a top chain")
    parser.add_argument("--invert", nargs=2, metavar=("INSTANCE", "INDEX"),
                        help="put an inverter into a partition's scan_in pin")
    parser.add_argument("--block", default="tfa_port")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()
    readers, _, _ = top_chains.read_top(args.netlist, args.block)
    pins = {}
    for entries in readers.values():
        for _, name, _, connections in entries:
            pins[name] = connections

    # The dropped flop's successor reads the dropped flop's scan input, and the
    # dropped flop shifts its own output. A flop whose output reaches the next
    # SI through a buffer or latch is passed over, so that nothing else leaves
    # the chain.
    if args.drop:
        chain, position = args.drop
        flops = chain_flops(readers, chain)
        for index in range(position, len(flops) - 1):
            dropped, successor = flops[index], flops[index + 1]
            if pins[successor]["SI"] == pins[dropped]["QN"]:
                break
        else:
            raise SystemExit(f"chain {chain}: no flop after {position} feeds the next directly")
        text = edit_instance(text, successor, rf"\.SI\({re.escape(pins[dropped]['QN'])}\s*\)",
                             f".SI({pins[dropped]['SI']})")
        text = edit_instance(text, dropped, rf"\.SI\({re.escape(pins[dropped]['SI'])}\s*\)",
                             f".SI({pins[dropped]['QN']})")
        print(f"chain {chain}: flop {index} of {len(flops)} ({dropped.strip()}) taken out, "
              f"{successor.strip()} now reads {pins[dropped]['SI']}")

    if args.invert:
        instance, index = args.invert[0], int(args.invert[1])
        entries = top_chains.block_pins(text, args.block, "scan_in")[instance]
        width = len(entries)
        net = entries[index]
        start, end = instance_span(text, instance)
        body = text[start:end]
        bus = re.search(top_chains.BUS_PIN.format(pin="scan_in"), body, re.S)
        items = bus.group(1).split(",")
        items[width - 1 - index] = items[width - 1 - index].replace(net, "scan_check_inverted")
        body = body[:bus.start(1)] + ",".join(items) + body[bus.end(1):]
        text = text[:start] + body + text[end:]
        first_wire = re.search(r"^\s*wire\s", text, re.M).start()
        text = text[:first_wire] + " wire scan_check_inverted;\n" + text[first_wire:]
        last_end = text.rindex("endmodule")
        text = (text[:last_end] + f" {args.inverter} scan_check_inverter (.A({net}),\n"
                + "    .Y(scan_check_inverted));\n" + text[last_end:])
        print(f"{instance} scan_in[{index}]: inverter after {net}")

    open(args.copy, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
