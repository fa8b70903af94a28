#!/usr/bin/env python3

import argparse
import re
import sys

import chains

GATE = re.compile(r"^AND\d")
MAX_HOPS = 64  # repeaters of the long wires to the outer partitions
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
BUS_PIN = r"\.{pin}\(\s*\{{(.*?)\}}\s*\)"


def block_pins(text, cell, pin):
    """Nets on a bus pin of every instance of CELL, keyed by instance, index 0 first."""
    found = {}
    for match in re.finditer(rf"^\s*{cell}\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name, body = match.groups()
        bus = re.search(BUS_PIN.format(pin=pin), body, re.S)
        if bus is None:
            raise SystemExit(f"ERROR: {name} has no concatenation on {pin}")
        nets = [net.strip() for net in bus.group(1).split(",")]
        found[name] = list(reversed(nets))
    return found


# Nets that carry scan_en itself, through buffers and pairs of inverters.
def enable_nets(readers, port):
    seen = set()
    frontier = [(port, 0)]
    while frontier:
        net, inversions = frontier.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        for cell, name, pin, pins in readers.get(net, []):
            if chains.BUFFER.match(cell) and pin == "A":
                frontier.append((pins["Y"], inversions))
            elif chains.INVERTER.match(cell) and pin == "A":
                frontier.append((pins["Y"], 1 - inversions))
    return {net for net, inversions in seen if inversions == 0}


def read_top(path, cell, enable="scan_en"):
    text = open(path).read()
    readers, flops = chains.read_netlist(path)
    for target, source in ASSIGN.findall(text):
        readers[source.strip()].append(("assign", target.strip(), "A", {"Y": target.strip()}))

    # An AND gate passes the chain when every other input is scan_en, which
    # is high while shifting.
    enables = enable_nets(readers, enable)
    for gate, name, body in chains.INSTANCE.findall(text):
        if not GATE.match(gate):
            continue
        pins = {pin: net.strip() for pin, net in chains.CONNECTION.findall(body)}
        for pin, net in pins.items():
            others = [other for key, other in pins.items() if key not in (pin, "Y")]
            if pin != "Y" and others and all(other in enables for other in others):
                readers[net].append(("gate", name, pin, pins))

    entries = block_pins(text, cell, "scan_in")
    exits = block_pins(text, cell, "scan_out")
    for name, nets in entries.items():
        for index, net in enumerate(nets):
            readers[net].append(("block", name, f"scan_in[{index}]", {"Y": exits[name][index]}))
    return readers, flops, sorted(entries)


# The next element behind a net: a scan flop, a partition's scan input or the
# top's scan_out port. Buffers, inverters, lockup latches, enable gates and
# port assigns are passed.
def next_element(readers, net, chain):
    found = []
    frontier = [(net, 0)]
    for _ in range(MAX_HOPS):
        following = []
        for current, inversions in frontier:
            if current == f"scan_out[{chain}]":
                found.append(("out", current, inversions, None))
            for cell, name, pin, pins in readers.get(current, []):
                if cell == "block":
                    found.append(("block", (name, int(pin[8:-1])), inversions, pins["Y"]))
                elif cell in ("assign", "gate"):
                    following.append((pins["Y"], inversions))
                elif chains.SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions, pins["QN"]))
                elif chains.LATCH.match(cell) and pin == "D":
                    following.append((pins["Q"], inversions))
                elif chains.BUFFER.match(cell) and pin == "A":
                    following.append((pins["Y"], inversions))
                elif chains.INVERTER.match(cell) and pin == "A":
                    following.append((pins["Y"], inversions + 1))
        frontier = following
        if not frontier:
            break
    return found


def trace(readers, flops, blocks, block_table, chain_count, own):
    table = []
    errors = []
    on_chain = {}
    used = {}
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        own_flops = 0
        length = 0
        inversions = 0
        route = []
        while True:
            found = next_element(readers, net, chain)
            if len(found) != 1:
                where = f"after {length} flops" if length else "at scan_in"
                errors.append(f"chain {chain}: {len(found)} scan elements {where} (net {net})")
                break
            kind, name, hops, following = found[0]
            inversions += hops
            if kind == "out":
                table.append((chain, length, inversions % 2, own_flops, route))
                break
            if kind == "block":
                if name in used:
                    errors.append(f"chain {chain}: {name[0]} chain {name[1]} is already on chain {used[name]}")
                    break
                used[name] = chain
                expected = own + len(block_table) * blocks.index(name[0]) + name[1]
                if chain != expected:
                    errors.append(f"chain {chain}: passes {name[0]} chain {name[1]}, which belongs on chain {expected}")
                block_length, block_parity = block_table[name[1]]
                length += block_length
                inversions += block_parity
                route.append(f"{name[0]}[{name[1]}]")
            else:
                if name in on_chain:
                    errors.append(f"chain {chain}: flop {name} is already on chain {on_chain[name]}")
                    break
                on_chain[name] = chain
                length += 1
                own_flops += 1
                inversions += 1
            net = following
    missing = flops - set(on_chain)
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    unused = [(block, index) for block in blocks for index in range(len(block_table)) if (block, index) not in used]
    if unused:
        errors.append(f"{len(unused)} partition chains are on no chain, such as {unused[0][0]} chain {unused[0][1]}")
    return table, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--own", type=int, required=True, help="chains of the top's own flops, first on scan_in")
    parser.add_argument("--block", default="tfa_port", help="module of the partitions")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-chains", type=int, required=True)
    parser.add_argument("--table", help="SystemVerilog include with each chain's length and parity")
    args = parser.parse_args()

    block_readers, block_flops = chains.read_netlist(args.block_netlist)
    block_rows, block_errors = chains.trace(block_readers, block_flops, args.block_chains)
    for error in block_errors:
        print(f"ERROR: {args.block}: {error}")
    if block_errors or len(block_rows) != args.block_chains:
        return 1
    block_table = [(length, parity) for _, length, parity in block_rows]
    print(f"{args.block}: {sum(row[0] for row in block_table)} flops on {len(block_table)} chains")

    readers, flops, blocks = read_top(args.netlist, args.block)
    table, errors = trace(readers, flops, blocks, block_table, args.chains, args.own)
    for chain, length, parity, own_flops, route in table:
        through = f" ({own_flops} top flops, through {' '.join(route)})" if route else ""
        print(f"chain {chain:2d}: {length} flops, {'inverting' if parity else 'not inverting'}{through}")
    own_total = sum(row[3] for row in table)
    print(f"{own_total} of {len(flops)} top scan flops and {len(blocks)} x {len(block_table)} partition chains "
          f"on {len(table)} chains")
    for error in errors:
        print(f"ERROR: {error}")
    if errors or len(table) != args.chains:
        return 1

    if args.table:
        with open(args.table, "w") as out:
            out.write(f"localparam int CHAINS = {args.chains};\n")
            out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row[1]) for row in table) + "};\n")
            out.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(row[2]) for row in table) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
