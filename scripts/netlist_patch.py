import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR|MAJ)\d*$")
CELL_NAME = re.compile(r"^(.*?)x(p?\d+\w*)_ASAP7_75t_([A-Z]+)$")
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def function_of(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


# LIBRARY
def read_lef(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


# GRAPH
class Design:
    def __init__(self, path, directions, blocks):
        self.module = netlist.top_module(netlist.read(path))
        self.directions = directions
        self.blocks = blocks
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for instance in self.module.instances:
            instance.name = plain(instance.name)
            if instance.cell not in directions:
                raise netlist.NetlistError(f"{path}: cell {instance.cell} is not in the LEF files")
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                direction = self.direction(instance.cell, pin)
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.driver[bit] = (instance, name)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((instance, name))
        self.inputs = set(self.module.port_bits("input"))
        self.outputs = self.module.port_bits("output")

    def direction(self, cell, pin):
        pins = self.directions[cell]
        return pins.get(pin, pins.get(f"{pin}[0]"))

    def is_leaf(self, instance):
        return bool(SEQUENTIAL.match(instance.cell)) or instance.cell in self.blocks

    def input_pins(self, instance):
        return sorted(pin for pin in instance.pins if self.direction(instance.cell, pin) == "input")

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None


# STRUCTURE
# A net's signature is a number that two nets share exactly when their cones, back to registers,
# clock gates, macros and ports, are built alike. Buffers are looked through, and drive strength
# and threshold flavour are ignored.
class Signatures:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def compute(self, design):
        result = {}
        expanding = set()

        for start in list(design.driver) + list(design.inputs):
            if start in result:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                key = leaf_key(design, net)
                if key is not None:
                    result[net] = self.intern(key)
                    stack.pop()
                    continue
                instance, pin = design.driver[net]
                inputs = [(name, design.net(instance, name)) for name in design.input_pins(instance)]
                waiting = [source for _, source in inputs if source not in result]
                if waiting:
                    if net in expanding:
                        raise netlist.NetlistError(f"combinational loop through {net}")
                    expanding.add(net)
                    stack.extend(waiting)
                    continue
                expanding.discard(net)
                function = function_of(instance.cell)
                if BUFFER.match(function):
                    result[net] = result[inputs[0][1]]
                    stack.pop()
                    continue
                if SYMMETRIC.match(function):
                    groups = {"": sorted(result[source] for _, source in inputs)}
                else:
                    groups = {}
                    for name, source in inputs:
                        groups.setdefault(name.rstrip("0123456789"), []).append(result[source])
                    groups = {group: sorted(values) for group, values in groups.items()}
                key = (function, pin, tuple(sorted((group, tuple(values)) for group, values in groups.items())))
                result[net] = self.intern(key)
                stack.pop()
        return result


# COMPARE POINTS
# Each point is a name, the net that feeds it, and the place where the patch connects.
def compare_points(design):
    points = {}
    for instance in design.module.instances:
        if SEQUENTIAL.match(instance.cell) and not instance.cell.startswith("ICG"):
            points[f"register {instance.name}"] = (design.net(instance, "D"), ("pin", instance.name, "D"))
        elif instance.cell.startswith("ICG"):
            for pin in ("ENA", "SE"):
                points[f"clock gate {instance.name}/{pin}"] = (design.net(instance, pin), ("gate", instance.name, pin))
        elif instance.cell in design.blocks:
            for pin in design.input_pins(instance):
                if pin == "clk":
                    continue
                bits = instance.pins[pin]
                for index, bit in enumerate(bits):
                    points[f"macro {instance.name}/{pin}[{len(bits) - 1 - index}]"] = (bit, ("macro", instance.name, pin))
    for bit in design.outputs:
        points[f"output {bit}"] = (bit, ("port", bit))
    return points


def clock_source(design, instance):
    net = design.net(instance, "CLK")
    while net in design.driver:
        driver, pin = design.driver[net]
        if driver.cell.startswith("ICG"):
            return f"gate {driver.name}"
        if not BUFFER.match(function_of(driver.cell)):
            return f"cell {driver.name}"
        net = design.net(driver, "A")
    return f"port {net}"


# CELL FUNCTIONS
# Each output pin's function from the Liberty files, as a small tree of operators.
class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^'])")

    def __init__(self, text):
        self.tokens = self.TOKEN.findall(text)
        self.index = 0
        self.tree = self.either()
        if self.index != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def either(self):
        left = self.exclusive()
        while self.peek() in ("+", "|"):
            self.index += 1
            left = ("or", left, self.exclusive())
        return left

    def exclusive(self):
        left = self.both()
        while self.peek() == "^":
            self.index += 1
            left = ("xor", left, self.both())
        return left

    def both(self):
        left = self.unary()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.index += 1
            left = ("and", left, self.unary())
        return left

    def unary(self):
        token = self.tokens[self.index]
        self.index += 1
        if token == "!":
            value = ("not", self.unary())
        elif token == "(":
            value = self.either()
            self.index += 1
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while self.peek() == "'":
            self.index += 1
            value = ("not", value)
        return value


def read_functions(paths, cells):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in cells or cell in functions:
                continue
            following = text.find("cell (", match.end())
            body = text[match.end():following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = Expression(function.group(1)).tree
            functions[cell] = pins
    missing = sorted(cells - set(functions))
    if missing:
        raise netlist.NetlistError(f"no function in the Liberty files for {', '.join(missing[:5])}")
    return functions


# VALUES
# Nets are evaluated on demand, from leaf values that both netlists share. The same walk serves
# random simulation, with one bit a pattern, and the AIG of the proof.
class Simulation:
    def __init__(self, width, seed):
        self.mask = (1 << width) - 1
        self.seed = seed

    def leaf(self, key):
        if key[0] == "const":
            return self.mask if key[1] == "1" else 0
        return random.Random(f"{self.seed}:{key}").getrandbits(self.mask.bit_length())

    def constant(self, value):
        return self.mask if value else 0

    def invert(self, a):
        return a ^ self.mask

    def both(self, a, b):
        return a & b

    def either(self, a, b):
        return a | b

    def exclusive(self, a, b):
        return a ^ b


class Aig:
    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.table = {}

    def leaf(self, key):
        if key[0] == "const":
            return 1 if key[1] == "1" else 0
        if key not in self.inputs:
            self.inputs[key] = None
            self.ands.append(("input", key))
            self.inputs[key] = 2 * len(self.ands)
        return self.inputs[key]

    def constant(self, value):
        return 1 if value else 0

    def invert(self, a):
        return a ^ 1

    def both(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.ands.append(("and", a, b))
            self.table[key] = 2 * len(self.ands)
        return self.table[key]

    def either(self, a, b):
        return self.both(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.either(self.both(a, b ^ 1), self.both(a ^ 1, b))

    def write(self, path, outputs):
        """Binary AIGER, with the inputs renumbered ahead of the gates."""
        order = {}
        inputs = [index for index, node in enumerate(self.ands) if node[0] == "input"]
        gates = [index for index, node in enumerate(self.ands) if node[0] == "and"]
        for position, index in enumerate(inputs + gates):
            order[index] = position + 1

        def literal(value):
            if value < 2:
                return value
            return 2 * order[value // 2 - 1] + (value & 1)

        lines = [f"aig {len(order)} {len(inputs)} 0 {len(outputs)} {len(gates)}"]
        lines += [str(literal(value)) for value in outputs]
        data = bytearray("\n".join(lines).encode() + b"\n")
        for index in gates:
            _, a, b = self.ands[index]
            left = 2 * order[index]
            first, second = sorted((literal(a), literal(b)), reverse=True)
            for delta in (left - first, first - second):
                while delta >= 0x80:
                    data.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                data.append(delta)
        with open(path, "wb") as handle:
            handle.write(bytes(data))


def leaf_key(design, net):
    if net in ("0", "1"):
        return ("const", net)
    if net in design.inputs:
        return ("port", net)
    if net not in design.driver:
        return ("open", net)
    instance, pin = design.driver[net]
    if design.is_leaf(instance):
        return ("leaf", instance.name, pin)
    return None


class Values:
    def __init__(self, design, functions, algebra):
        self.design = design
        self.functions = functions
        self.algebra = algebra
        self.values = {}

    def apply(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return self.algebra.constant(tree[1])
        if kind == "not":
            return self.algebra.invert(self.apply(tree[1], pins))
        a, b = self.apply(tree[1], pins), self.apply(tree[2], pins)
        return {"and": self.algebra.both, "or": self.algebra.either, "xor": self.algebra.exclusive}[kind](a, b)

    def __call__(self, start):
        design = self.design
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            key = leaf_key(design, net)
            if key is not None:
                self.values[net] = self.algebra.leaf(key)
                stack.pop()
                continue
            instance, pin = design.driver[net]
            inputs = {name: design.net(instance, name) for name in design.input_pins(instance)}
            waiting = [source for source in inputs.values() if source not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            pins = {name: self.values[source] for name, source in inputs.items()}
            self.values[net] = self.apply(self.functions[instance.cell][pin], pins)
            stack.pop()
        return self.values[start]


# PROOF
# Pairs of nets, one from each netlist, go into one miter over shared leaves. SAT sweeping merges
# the equal nodes, and a pair whose output then stands at constant 0 is proved equal. A pair left
# open counts as different.
def prove(first, second, functions, pairs, work):
    aig = Aig()
    first_values = Values(first, functions, aig)
    second_values = Values(second, functions, aig)
    outputs = [aig.exclusive(first_values(a), second_values(b)) for a, b in pairs]
    miter = os.path.join(work, "miter.aig")
    swept = os.path.join(work, "swept.aig")
    aig.write(miter, outputs)
    run = subprocess.run(["yosys-abc", "-c", f"read {miter}; &get -n; &fraig -x; &put; write_aiger {swept}"],
                         capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0 or not os.path.exists(swept):
        sys.exit(f"the miter was not swept:\n{run.stdout[-2000:]}\n{run.stderr[-2000:]}")
    with open(swept, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or int(header[4]) != len(pairs):
            sys.exit(f"the swept miter has {header[4:5]} outputs for {len(pairs)} pairs")
        for _ in range(int(header[3])):
            handle.readline()
        results = [int(handle.readline()) for _ in pairs]
    return [result == 0 for result in results]


# PATCH
# A net of a changed cone is taken from the layout where a net there already carries it: a leaf, a
# net built alike, or a net with the same simulated values, whose equality is then proved. Repair
# has inverted and remapped gates in the layout without renaming them, so the layout's own netlist
# is matched, never the release's synthesized one. Every other cell of the cone is copied.
class Patch:
    def __init__(self, layout, new, layout_signatures, new_signatures, layout_values, new_values, banned):
        self.new = new
        self.new_signatures = new_signatures
        self.new_values = new_values
        self.banned = banned
        self.cells = []
        self.flops = []
        self.copied = {}
        self.resolved = {}
        self.alike = 0
        self.matched = []
        self.by_signature = {}
        self.by_value = {}
        constants = (0, layout_values.algebra.mask)
        for net in layout.driver:
            instance, pin = layout.driver[net]
            if layout.is_leaf(instance) or BUFFER.match(function_of(instance.cell)):
                continue
            self.by_signature.setdefault(layout_signatures[net], (net, instance.name, pin))
            value = layout_values(net)
            if value not in constants:
                self.by_value.setdefault(value, (net, instance.name, pin))

    def reference(self, net):
        """The layout object that carries a net of the new netlist, copying cells where none does."""
        while net in self.new.driver and BUFFER.match(function_of(self.new.driver[net][0].cell)):
            net = self.new.net(self.new.driver[net][0], "A")
        if net in self.resolved:
            return self.resolved[net]
        if net in ("0", "1"):
            raise netlist.NetlistError("a constant in a copied cone")
        if net in self.new.inputs:
            reference = ("port", net)
        elif net not in self.new.driver:
            raise netlist.NetlistError(f"net {net} has no driver")
        else:
            instance, pin = self.new.driver[net]
            alike = self.by_signature.get(self.new_signatures[net])
            same = self.by_value.get(self.new_values(net))
            if self.new.is_leaf(instance):
                reference = ("pin", instance.name, pin)
            elif alike:
                reference = ("pin", alike[1], alike[2])
                self.alike += 1
            elif same and (same[0], net) not in self.banned:
                reference = ("pin", same[1], same[2])
                self.matched.append((same[0], net))
            else:
                reference = ("net", self.copy(instance)[pin])
        self.resolved[net] = reference
        return reference

    def copy(self, instance):
        if instance.name in self.copied:
            return self.copied[instance.name]
        index = len(self.cells) + 1
        outputs = {pin: f"eco_net_{index}_{pin}" for pin in instance.pins
                   if self.new.direction(instance.cell, pin) == "output" and len(instance.pins[pin]) == 1}
        self.copied[instance.name] = outputs
        cell = {"name": f"eco_{index}", "master": instance.cell, "source": instance.name,
                "inputs": {}, "outputs": outputs}
        self.cells.append(cell)
        for pin in self.new.input_pins(instance):
            cell["inputs"][pin] = self.reference(self.new.net(instance, pin))
        return outputs

    def flop(self, instance, gate):
        base = instance.cell.split("_ASAP7")[0]
        if base not in SCAN_TWINS:
            raise netlist.NetlistError(f"{instance.name} is a {instance.cell}, which has no scan twin")
        master = instance.cell.replace(base, SCAN_TWINS[base], 1)
        self.flops.append({"name": instance.name, "master": master, "gate": gate,
                           "qn": f"eco_net_q{len(self.flops) + 1}", "d": None})
        self.resolved[instance.pins["QN"][0]] = ("net", self.flops[-1]["qn"])
        return self.flops[-1]


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    text = str(value)
    if text and re.fullmatch(r"[A-Za-z0-9_./:\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise ValueError(f"cannot quote {text!r}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(
        description="Compares two synthesized netlists and writes the patch of the routed layout.")
    parser.add_argument("old", help="synthesized netlist of the release")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch description for the layout stage (Tcl dict)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip", action="append", default=[], help="changed point to leave out of the patch")
    parser.add_argument("--patterns", type=int, default=1024)
    args = parser.parse_args()

    directions, blocks = read_lef(args.lef)
    old = Design(args.old, directions, blocks)
    new = Design(args.new, directions, blocks)
    layout = Design(args.layout, directions, blocks)
    cells = {instance.cell for design in (old, new, layout) for instance in design.module.instances
             if not design.is_leaf(instance) and "output" in design.directions[instance.cell].values()}
    functions = read_functions(args.liberty, cells)
    signatures = Signatures()
    old_signatures = signatures.compute(old)
    new_signatures = signatures.compute(new)
    layout_signatures = signatures.compute(layout)
    simulation = Simulation(args.patterns, 1)
    old_values = Values(old, functions, simulation)
    new_values = Values(new, functions, simulation)
    layout_values = Values(layout, functions, simulation)

    # POINTS
    # Points built alike are unchanged. A point whose simulated values differ has changed, and the
    # rest are proved.
    old_points = compare_points(old)
    new_points = compare_points(new)
    reasons = {}
    for name in sorted(set(old_points) - set(new_points)):
        reasons[name] = "removed"
    for name in sorted(set(new_points) - set(old_points)):
        reasons[name] = "new"
    unproved = []
    alike = 0
    for name in sorted(set(old_points) & set(new_points)):
        old_net, new_net = old_points[name][0], new_points[name][0]
        if name.startswith("register "):
            register = name.split(" ", 1)[1]
            old_clock = clock_source(old, old.instances[register])
            new_clock = clock_source(new, new.instances[register])
            if old_clock != new_clock:
                reasons[name] = f"clock from {old_clock} now from {new_clock}"
                continue
        if old_signatures[old_net] == new_signatures[new_net]:
            alike += 1
        elif old_values(old_net) != new_values(new_net):
            reasons[name] = "simulated values differ"
        else:
            unproved.append(name)

    with tempfile.TemporaryDirectory(prefix="netlist_patch_") as work:
        proofs = prove(old, new, functions, [(old_points[n][0], new_points[n][0]) for n in unproved], work) \
            if unproved else []
        for name, equal in zip(unproved, proofs):
            if not equal:
                reasons[name] = "not proved equal"

        def write_report(path, summary):
            counts = {}
            for name in reasons:
                kind = "new register" if reasons[name] == "new" else name.rsplit(" ", 1)[0]
                counts[kind] = counts.get(kind, 0) + 1
            lines = [f"compare points: {len(old_points)} in the release, {len(new_points)} in the new netlist",
                     f"built alike: {alike}, proved equal: {len(unproved) - sum(1 for n in unproved if n in reasons)}"
                     f" of {len(unproved)} built differently with equal simulated values",
                     f"changed: {len(reasons)} ({', '.join(f'{kind} {count}' for kind, count in sorted(counts.items()))})",
                     f"left out: {', '.join(args.skip) if args.skip else 'none'}", summary, ""]
            lines += [f"{name}: {reason}" for name, reason in sorted(reasons.items())]
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print("\n".join(lines[:4]))

        write_report(args.report, "patch: not built")
        for name in args.skip:
            if name not in reasons:
                sys.exit(f"{name} is not a changed point")

        # PATCH
        # Nets matched by simulation are proved in one miter, and a failed match is copied instead.
        banned = set()
        for attempt in range(10):
            patch = Patch(layout, new, layout_signatures, new_signatures, layout_values, new_values, banned)
            flops = {}
            for name, reason in sorted(reasons.items()):
                if reason == "new" and name.startswith("register ") and name not in args.skip:
                    register = new.instances[name.split(" ", 1)[1]]
                    clock = clock_source(new, register)
                    if clock.startswith("cell"):
                        sys.exit(f"{register.name} is clocked by {clock}")
                    gate = clock.split(" ", 1)[1] if clock.startswith("gate") else ""
                    flops[register.name] = patch.flop(register, gate)
            connections = []
            for name, reason in sorted(reasons.items()):
                if name in args.skip:
                    continue
                kind = name.split(" ", 1)[0]
                if reason == "removed" or kind in ("macro", "output") or reason.startswith("clock"):
                    sys.exit(f"{name}: {reason}, which the patch does not handle")
                if kind == "clock" and reason == "new":
                    sys.exit(f"{name}: a new clock gate, which the patch does not handle")
                net, target = new_points[name]
                source = patch.reference(net)
                if target[1] in flops:
                    flops[target[1]]["d"] = source
                else:
                    connections.append({"point": name, "kind": target[0], "inst": target[1], "pin": target[2],
                                        "source": source})
            if not patch.matched:
                break
            results = prove(layout, new, functions, patch.matched, work)
            failed = {pair for pair, equal in zip(patch.matched, results) if not equal}
            if not failed:
                break
            banned |= failed
        else:
            sys.exit("matched nets still fail their proof after ten attempts")

    # OUTPUT
    description = {
        "cells": [{key: cell[key] for key in ("name", "master", "source", "inputs", "outputs")} for cell in patch.cells],
        "flops": patch.flops,
        "connections": connections,
    }
    with open(args.patch, "w") as handle:
        for key, value in description.items():
            handle.write(f"{key} {{\n")
            for item in value:
                handle.write(f"  {tcl_word(item)}\n")
            handle.write("}\n")

    summary = (f"patch: {len(patch.cells)} new cells and {len(patch.flops)} new flops; cone inputs taken from the"
               f" layout: {patch.alike} built alike, {len(patch.matched)} proved equal, {len(banned)} matches refused")
    write_report(args.report, summary)
    print(summary)


if __name__ == "__main__":
    main()
