#!/usr/bin/env python3
"""Splits the step of an induction over one cycle into one combinational check per group of
outputs: every output low in a free state, and some output of the group low no longer one
cycle later."""

import argparse
import array
import os


# AIGER INPUT
def read_number(data, position):
    value = shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        if not byte & 0x80:
            return value, position
        shift += 7


def read_aiger(path):
    data = open(path, "rb").read()
    position = data.index(b"\n")
    header = data[:position].split()
    if header[0] != b"aig" or len(header) != 6:
        raise SystemExit(f"{path}: not a binary AIGER file without constraints or fairness")
    variables, inputs, latches, outputs, gates = map(int, header[1:])
    position += 1
    lines = []
    for _ in range(latches + outputs):
        end = data.index(b"\n", position)
        lines.append(data[position:end].split())
        position = end + 1
    for fields in lines[:latches]:
        if len(fields) > 1 and fields[1] != b"0":
            raise SystemExit(f"{path}: a register starts at {fields[1].decode()}, written without -zinit")
    next_states = [int(fields[0]) for fields in lines[:latches]]
    output_literals = [int(fields[0]) for fields in lines[latches:]]
    left = array.array("i", bytes(4 * gates))
    right = array.array("i", bytes(4 * gates))
    for gate in range(gates):
        literal = 2 * (inputs + latches + gate + 1)
        delta, position = read_number(data, position)
        left[gate] = literal - delta
        delta, position = read_number(data, position)
        right[gate] = left[gate] - delta
    return variables, inputs, next_states, output_literals, left, right


# STRUCTURALLY HASHED NETWORK
class Network:
    def __init__(self):
        self.gates = {}
        self.fanins = [None]
        self.inputs = []

    def input(self):
        self.fanins.append(None)
        self.inputs.append(len(self.fanins) - 1)
        return 2 * (len(self.fanins) - 1)

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a ^ 1 == b:
            return 0
        if a == 1 or a == b:
            return b
        literal = self.gates.get((a, b))
        if literal is None:
            self.fanins.append((a, b))
            literal = 2 * (len(self.fanins) - 1)
            self.gates[(a, b)] = literal
        return literal

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def write(self, path, output):
        cone, stack = set(), [output >> 1]
        while stack:
            variable = stack.pop()
            if variable and variable not in cone:
                cone.add(variable)
                if self.fanins[variable]:
                    stack.extend(literal >> 1 for literal in self.fanins[variable])
        inputs = [variable for variable in self.inputs if variable in cone]
        gates = sorted(variable for variable in cone if self.fanins[variable])
        index = {0: 0}
        for variable in inputs + gates:
            index[variable] = len(index)
        renumber = lambda literal: 2 * index[literal >> 1] | literal & 1
        text = bytearray(b"aig %d %d 0 1 %d\n%d\n" % (len(index) - 1, len(inputs), len(gates), renumber(output)))
        for variable in gates:
            a, b = sorted(map(renumber, self.fanins[variable]), reverse=True)
            for delta in (2 * index[variable] - a, a - b):
                while delta > 0x7F:
                    text.append(delta & 0x7F | 0x80)
                    delta >>= 7
                text.append(delta)
        open(path, "wb").write(text)
        return len(inputs), len(gates)


# TWO FRAMES FROM A FREE STATE
def unroll(circuit, network, frames=2):
    variables, inputs, next_states, outputs, left, right = circuit
    state = [network.input() for _ in next_states]
    result = []
    for _ in range(frames):
        value = array.array("i", bytes(4 * (variables + 1)))
        for number in range(inputs):
            value[number + 1] = network.input()
        value[inputs + 1:inputs + 1 + len(state)] = array.array("i", state)
        first = inputs + len(state) + 1
        for gate in range(len(left)):
            a, b = left[gate], right[gate]
            value[first + gate] = network.conjunction(value[a >> 1] ^ a & 1, value[b >> 1] ^ b & 1)
        result.append([value[literal >> 1] ^ literal & 1 for literal in outputs])
        state = [value[literal >> 1] ^ literal & 1 for literal in next_states]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("circuit", help="binary AIGER file, registers starting at zero")
    parser.add_argument("folder", help="where the checks are written, one file for each group")
    parser.add_argument("--group", type=int, default=20, help="outputs in each check")
    parser.add_argument("--names", help="map file of the AIGER writer, for the output names")
    parser.add_argument("--shared", help="names of the bits of the output 'shared', one 'bit name' a line")
    parser.add_argument("--free", action="store_true", help="leave the outputs of the first cycle free")
    arguments = parser.parse_args()

    shared = {}
    if arguments.shared:
        for line in open(arguments.shared):
            bit, name = line.split(maxsplit=1)
            shared[int(bit)] = name.strip()
    names = {}
    if arguments.names:
        for line in open(arguments.names):
            fields = line.split()
            if fields[0] == "output":
                index, bit, name = int(fields[1]), int(fields[2]), fields[3]
                names[index] = shared.get(bit, name) if name == "shared" else f"{name}[{bit}]"
    os.makedirs(arguments.folder, exist_ok=True)

    network = Network()
    first, second = unroll(read_aiger(arguments.circuit), network)
    assumed = 1
    if not arguments.free:
        for literal in first:
            assumed = network.conjunction(assumed, literal ^ 1)

    # Outputs that the hashing already tied low need no check
    checked = [index for index, literal in enumerate(second) if literal != 0]
    with open(os.path.join(arguments.folder, "groups.txt"), "w") as listing:
        for start in range(0, len(checked), arguments.group):
            group = checked[start:start + arguments.group]
            rises = 0
            for index in group:
                rises = network.disjunction(rises, second[index])
            path = os.path.join(arguments.folder, f"step_{group[0]}_{group[-1]}.aig")
            inputs, gates = network.write(path, network.conjunction(assumed, rises))
            label = " ".join(names.get(index, f"output{index}") for index in (group[0], group[-1]))
            listing.write(f"{os.path.basename(path)} {len(group)} {inputs} {gates} {label}\n")
    print(f"induction_step: {len(second)} outputs, {len(second) - len(checked)} low by construction, "
          f"{len(checked)} checked in {-(-len(checked) // arguments.group)} groups")


if __name__ == "__main__":
    main()
