#!/usr/bin/env python3
"""Joins two flattened copies of mesolite_spr into one circuit whose output 'bad' rises
when the copies differ at the ports, for a proof that a mutant changes no result."""

import argparse
import json
import sys

CLOCK = "clk"
MACROS = ("fakeram_256x128", "fakeram_256x64")
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
RESULT_VALID = "rsp_valid"
RESULT_DATA = "rsp_data"
RESET = "rst_n"
RESET_CYCLES = 4
SCAN_ENABLE = "scan_en"
SAME_LEMMA = "lemma_same_"
NEVER_LEMMA = "lemma_never_"


class Builder:
    def __init__(self):
        self.next_bit = 2
        self.cells = {}
        self.ports = {}
        self.netnames = {}

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def cell(self, kind, parameters, inputs, outputs):
        directions = {name: "input" for name in inputs} | {name: "output" for name in outputs}
        self.cells[f"$miter{len(self.cells)}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": inputs | outputs}

    def binary(self, kind, a, b, width=1):
        y = self.bits(width)
        self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": width},
                  {"A": a, "B": b}, {"Y": y})
        return y

    def differ(self, a, b):
        return self.binary("$ne", a, b)

    def both(self, a, b):
        return self.binary("$and", a, b)

    def any_of(self, terms):
        y = self.bits(1)
        a = [bit for term in terms for bit in term]
        self.cell("$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": 1}, {"A": a}, {"Y": y})
        return y

    def register(self, d, clock):
        q = self.bits(len(d))
        self.cell("$dff", {"CLK_POLARITY": 1, "WIDTH": len(d)}, {"CLK": clock, "D": d}, {"Q": q})
        return q

    def mux(self, select, low, high, y):
        self.cell("$mux", {"WIDTH": len(y)}, {"S": select, "A": low, "B": high}, {"Y": y})

    def port(self, name, direction, bits):
        self.ports[name] = {"direction": direction, "bits": bits}


def load(path):
    modules = json.load(open(path))["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    return modules[tops[0] if tops else next(iter(modules))]


def register_names(module):
    """Net names of each bit, sorted, so that both copies call a register bit by one name."""
    names = {}
    for name, net in sorted(module["netnames"].items()):
        if name.startswith("$"):
            continue
        for index, old in enumerate(net["bits"]):
            if isinstance(old, int):
                names.setdefault(old, []).append(f"{name}[{index}]")
    return names


def add_copy(builder, module, shared, clock, prefix, reference=None, differ=()):
    """Renumbers one copy's bits into the miter. Top inputs map to the shared bits.

    With a reference, a register bit of the same name shares the reference's register
    unless its name contains one of differ, and its next state is returned for a check."""
    mapping = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            mapping.update({bit: new for bit, new in zip(port["bits"], shared[name]) if isinstance(bit, int)})

    def bit(old):
        if not isinstance(old, int):
            return old
        if old not in mapping:
            mapping[old] = builder.bits(1)[0]
        return mapping[old]

    def bus(bits):
        return [bit(old) for old in bits]

    # Shared registers
    names = register_names(module)
    shared_bits = set()
    for cell in module["cells"].values():
        if cell["type"] != "$dff" or reference is None:
            continue
        for old in cell["connections"]["Q"]:
            aliases = names.get(old, [])
            if not aliases or aliases[0] not in reference:
                continue
            if any(part in alias for alias in aliases for part in differ):
                continue
            mapping[old] = reference[aliases[0]][0]
            shared_bits.add(old)

    # Clock gates become enables of the registers behind them
    gate_enable = {}
    for name, cell in module["cells"].items():
        if cell["type"] == CLOCK_GATE:
            pins = {pin: bus(bits) for pin, bits in cell["connections"].items()}
            if pins["CLK"] != clock:
                sys.exit(f"{name}: the clock gate is not on {CLOCK}")
            gate_enable[pins["GCLK"][0]] = builder.binary("$or", pins["ENA"], pins["SE"])

    macros = {}
    registers = {}
    checks = []
    for name, cell in module["cells"].items():
        pins = {pin: bus(bits) for pin, bits in cell["connections"].items()}
        kind = cell["type"]
        if kind == CLOCK_GATE:
            continue
        if kind in MACROS:
            macros[name] = pins
            continue
        if kind.startswith("$") and "CLK" in pins:
            if kind != "$dff":
                sys.exit(f"{name}: register type {kind} is not expected after dffunmap")
            enable = None
            if pins["CLK"] != clock:
                enable = gate_enable.get(pins["CLK"][0])
                if enable is None:
                    sys.exit(f"{name}: register on a clock that is neither {CLOCK} nor a clock gate's")
            old_q = cell["connections"]["Q"]
            kept = [index for index, old in enumerate(old_q) if old not in shared_bits]
            if kept:
                inputs = {"CLK": clock, "D": [pins["D"][index] for index in kept]}
                parameters = {"CLK_POLARITY": 1, "WIDTH": len(kept)}
                if enable is not None:
                    inputs["EN"] = enable
                    parameters["EN_POLARITY"] = 1
                builder.cell("$dffe" if enable else "$dff", parameters, inputs,
                             {"Q": [pins["Q"][index] for index in kept]})
            next_state = pins["D"]
            if enable is not None:
                next_state = builder.bits(len(old_q))
                builder.mux(enable, pins["Q"], pins["D"], next_state)
            for index, old in enumerate(old_q):
                if old in shared_bits:
                    checks.append((reference[names[old][0]][1], next_state[index], names[old][0]))
                elif old in names:
                    registers[names[old][0]] = (pins["Q"][index], next_state[index])
            continue
        if not kind.startswith("$"):
            sys.exit(f"{name}: instance of {kind} is not expected")
        directions = cell["port_directions"]
        builder.cell(kind, cell["parameters"],
                     {pin: bits for pin, bits in pins.items() if directions[pin] == "input"},
                     {pin: bits for pin, bits in pins.items() if directions[pin] != "input"})
    outputs = {name: bus(port["bits"]) for name, port in module["ports"].items() if port["direction"] == "output"}

    # Net names, so that latches map back to the RTL, and the lemmas
    lemmas = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or not all(isinstance(old, int) and old in mapping for old in net["bits"]):
            continue
        builder.netnames[f"{prefix}.{name}"] = {"hide_name": 0, "bits": bus(net["bits"]), "attributes": {}}
        if name.split(".")[-1].startswith((SAME_LEMMA, NEVER_LEMMA)):
            lemmas[name] = bus(net["bits"])
    return outputs, macros, lemmas, registers, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("original", help="flattened JSON of the original RTL")
    parser.add_argument("mutant", help="flattened JSON of the mutated RTL")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--strict", action="store_true", help="compare rsp_data also while rsp_valid is low")
    parser.add_argument("--unread", action="append", default=[],
                        help="part of a macro's instance name whose copies get their own word after an idle cycle")
    parser.add_argument("--terms", action="store_true", help="one output for each compared term")
    parser.add_argument("--share", action="store_true",
                        help="the mutant shares every register of the original's name, checked at its next state")
    parser.add_argument("--differ", action="append", default=[],
                        help="part of a register name that keeps a register in each copy under --share")
    arguments = parser.parse_args()

    original, mutant = load(arguments.original), load(arguments.mutant)
    builder = Builder()
    shared = {}
    for name, port in original["ports"].items():
        if port["direction"] == "input":
            shared[name] = builder.bits(len(port["bits"]))
            builder.port(name, "input", shared[name])
    clock = shared[CLOCK]

    # FUNCTIONAL MODE
    # scan_en is 0 in functional operation, and the block starts with rst_n low for the
    # specification's minimum of 4 cycles. From a start of zeros the shift register below gives that.
    zero = builder.bits(1)
    builder.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": ["0"]}, {"Y": zero})
    shared[SCAN_ENABLE] = zero
    started = ["1"]
    for _ in range(RESET_CYCLES):
        started = builder.register(started, clock)
    shared[RESET] = builder.both(shared[RESET], started)

    outputs_a, macros_a, lemmas_a, registers, _ = add_copy(builder, original, shared, clock, "original")
    reference = registers if arguments.share else None
    outputs_b, macros_b, lemmas_b, _, checks = add_copy(builder, mutant, shared, clock, "mutant", reference, arguments.differ)
    if outputs_a.keys() != outputs_b.keys() or macros_a.keys() != macros_b.keys():
        sys.exit("the two copies have different ports or macros")
    if lemmas_a.keys() != lemmas_b.keys():
        sys.exit("the two copies have different lemmas")

    # PORTS
    terms = []
    for name in outputs_a:
        difference = builder.differ(outputs_a[name], outputs_b[name])
        if name == RESULT_DATA and not arguments.strict:
            difference = builder.both(difference, outputs_a[RESULT_VALID])
        terms.append(difference)

    # MACROS
    # Each macro's read word is one free input shared by both copies, which stands for the real
    # read, so the copies must write alike and must read one address whenever both read. For a
    # macro named by --unread, a copy whose chip enable was low at the last edge gets a free word
    # of its own instead, so that copy may not use a word that its macro did not read.
    for number, name in enumerate(sorted(macros_a)):
        pins_a, pins_b = macros_a[name], macros_b[name]
        width = len(pins_a["rd_out"])
        read = builder.bits(width)
        builder.port(f"macro{number}_read", "input", read)
        for side, pins in (("original", pins_a), ("mutant", pins_b)):
            if not any(part in name for part in arguments.unread):
                builder.cell("$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width}, {"A": read}, {"Y": pins["rd_out"]})
                continue
            junk = builder.bits(width)
            builder.port(f"macro{number}_{side}_unread", "input", junk)
            enabled = builder.register(pins["ce_in"], clock)
            builder.mux(enabled, junk, read, pins["rd_out"])
        write_a = builder.both(pins_a["ce_in"], pins_a["we_in"])
        write_b = builder.both(pins_b["ce_in"], pins_b["we_in"])
        address_differs = builder.differ(pins_a["addr_in"], pins_b["addr_in"])
        data_differs = builder.differ(pins_a["wd_in"], pins_b["wd_in"])
        terms.append(builder.differ(write_a, write_b))
        terms.append(builder.both(write_a, builder.any_of([address_differs, data_differs])))
        terms.append(builder.both(builder.both(pins_a["ce_in"], pins_b["ce_in"]), address_differs))

    if arguments.terms:
        for number, term in enumerate(terms):
            builder.port(f"bad{number}", "output", term)
    else:
        builder.port("bad", "output", builder.any_of(terms))

    # SHARED REGISTERS
    # The two copies agree until the first edge at which a shared register's next states differ,
    # so a proof that no check ever fails also holds for the miter of two whole copies.
    if checks and arguments.terms:
        builder.port("shared", "output", builder.binary("$xor", [a for a, _, _ in checks], [b for _, b, _ in checks], len(checks)))
        with open(f"{arguments.output}.shared", "w") as names:
            names.writelines(f"{index} {name}\n" for index, (_, _, name) in enumerate(checks))
    elif checks:
        builder.port("shared", "output", builder.differ([a for a, _, _ in checks], [b for _, b, _ in checks]))
    print(f"miter: {len(checks)} register bits shared, {sum(len(bits) for bits in lemmas_a.values())} lemma bits")

    # LEMMAS
    # Each lemma is an output of its own, so the induction that proves the ports also proves it.
    for number, name in enumerate(sorted(lemmas_a)):
        if name.split(".")[-1].startswith(SAME_LEMMA):
            violated = builder.differ(lemmas_a[name], lemmas_b[name])
        else:
            violated = builder.any_of([lemmas_a[name], lemmas_b[name]])
        builder.port(f"lemma{number}", "output", violated)
        print(f"miter: lemma{number} {name}")
    # One net for each cell output, since the reader names only what it is given
    netnames = dict(builder.netnames)
    for cell in builder.cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                netnames[f"$net{len(netnames)}"] = {"hide_name": 1, "bits": bits, "attributes": {}}
    module = {"attributes": {"top": 1}, "ports": builder.ports, "cells": builder.cells, "netnames": netnames}
    json.dump({"modules": {"miter": module}}, open(arguments.output, "w"))
    print(f"miter: {len(builder.cells)} cells, {len(macros_a)} macros cut, {len(terms)} compared terms")


if __name__ == "__main__":
    main()
