#!/usr/bin/env python3
import argparse
import re
import sys

# Keep the source tree free of bytecode caches.
sys.dont_write_bytecode = True

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(S?DF\w*|ASYNC_DFF\w*)_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


def build_sinks(module):
    alias = {}

    def find(bit):
        while alias.get(bit, bit) != bit:
            bit = alias[bit]
        return bit

    for left, right in module.assigns:
        alias[find(left)] = find(right)
    sinks = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                sinks.setdefault(find(bits[0]), []).append((instance, pin))
    for bit in module.port_bits("output"):
        sinks.setdefault(find(bit), []).append((None, bit))
    return find, sinks


def next_stage(start, find, sinks):
    found = []
    pending = [(find(start), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sinks.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append((None, pin, inversions))
            elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append((instance, pin, inversions))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = instance.pins.get("Y", [])
                if len(output) == 1:
                    step = 1 if INVERTER.match(instance.cell) else 0
                    pending.append((find(output[0]), inversions + step))
    return found


def trace(module, index, find, sinks, limit):
    net = f"scan_in[{index}]"
    length = 0
    inversions = 0
    members = []
    while True:
        found = next_stage(net, find, sinks)
        if not found:
            where = members[-1].name if members else net
            raise ChainError(f"chain {index} breaks after {length} stages, at {where}")
        if len(found) > 1:
            names = ", ".join(i.name if i else p for i, p, _ in found[:4])
            raise ChainError(f"chain {index} forks after {length} stages, into {names}")
        instance, pin, steps = found[0]
        inversions += steps
        if instance is None:
            if pin != f"scan_out[{index}]":
                raise ChainError(f"chain {index} ends at {pin}")
            return length, inversions % 2, members
        if "QN" in instance.pins:
            output, inverting = instance.pins["QN"], 1
        else:
            output, inverting = instance.pins.get("Q", []), 0
        if len(output) != 1:
            raise ChainError(f"chain {index}: {instance.name} has no output")
        members.append(instance)
        length += 1
        inversions += inverting
        if length > limit:
            raise ChainError(f"chain {index} loops")
        net = output[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths and inversions")
    parser.add_argument("--order", help="file for the chain order: chain, position from scan_in, flop")
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2
    hierarchy = [i.name for i in top.instances if i.cell in modules]
    if hierarchy:
        print(f"scan_chains: the netlist is not flat ({hierarchy[0]})", file=sys.stderr)
        return 2

    # TRACE CHAINS
    find, sinks = build_sinks(top)
    flops = [i for i in top.instances if FLOP.match(i.cell)]
    chained = set()
    lines = []
    order = []
    failed = False
    for index in range(args.chains):
        try:
            length, inverted, members = trace(top, index, find, sinks, len(flops))
        except ChainError as error:
            print(f"scan_chains: {error}")
            failed = True
            continue
        chained.update(m.name for m in members)
        order.extend(f"{index} {position} {member.name}" for position, member in enumerate(members))
        print(f"chain {index}: {length} stages, {'inverting' if inverted else 'not inverting'}")
        lines.append(f"+chain_length_{index}={length}")
        lines.append(f"+chain_invert_{index}={inverted}")

    # FLOPS OFF THE CHAINS
    loose = [f.name for f in flops if f.name not in chained]
    if loose:
        print(f"scan_chains: {len(loose)} flops are on no chain, such as {loose[0]}")
        failed = True
    if failed:
        return 1
    print(f"scan_chains: {len(chained)} flops on {args.chains} chains")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.order:
        with open(args.order, "w") as handle:
            handle.write("\n".join(order) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
