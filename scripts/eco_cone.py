#!/usr/bin/env python3
"""Fan-in cones of the changed registers of a synthesized netlist, written for a functional ECO."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.=:]|/\*.*?\*/|//[^\n]*", re.S)
BOUNDARY = re.compile(r"(DFF|SDF|ICG|DHL|DLL|fakeram)")


def fail(message):
    print("eco_cone: FAIL, " + message)
    sys.exit(1)


def matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def read_netlist(path):
    stream = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("/*", "//"))]
    cells = {}
    ports = set()
    position = 0

    def expression(position):
        token = stream[position]
        if token == "{":
            parts = []
            position += 1
            while stream[position] != "}":
                part, position = expression(position)
                parts.append(part)
                if stream[position] == ",":
                    position += 1
            return tuple(parts), position + 1
        name = clean(token)
        position += 1
        if position < len(stream) and stream[position] == "[":
            name = "%s[%s]" % (name, stream[position + 1])
            position += 3
        return name, position

    while position < len(stream):
        token = stream[position]
        if token == "module":
            while stream[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            kind = token
            position += 1
            width = None
            if stream[position] == "[":
                width = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while stream[position] != ";":
                if stream[position] != "," and kind != "wire":
                    name = clean(stream[position])
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports.add("%s[%d]" % (name, bit))
                    else:
                        ports.add(name)
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            fail("assign statements are not expected in a synthesized netlist")
        else:
            master, name = token, clean(stream[position + 1])
            if stream[position + 2] != "(":
                fail("cannot read instance %s" % name)
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] != "." or stream[position + 2] != "(":
                    fail("cannot read a pin of instance %s" % name)
                pin = stream[position + 1]
                if stream[position + 3] == ")":
                    net, position = None, position + 4
                else:
                    net, position = expression(position + 3)
                    position += 1
                pins[pin] = net
                if stream[position] == ",":
                    position += 1
            if stream[position + 1] != ";":
                fail("instance %s is not closed" % name)
            position += 2
            cells[name] = (master, pins)
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="changed registers, * allowed")
    parser.add_argument("--new", nargs="*", default=[], help="registers that the start netlist lacks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    cells, ports = read_netlist(args.netlist)

    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            fail("no Liberty cell %s for %s" % (master, name))
        for pin, net in pins.items():
            if isinstance(net, str) and directions[master].get(pin) == "output":
                if net in driver:
                    fail("net %s has two drivers" % net)
                driver[net] = (name, pin)

    registers = []
    args.registers = [word for argument in args.registers for word in argument.split()]
    args.new = [word for argument in args.new for word in argument.split()]
    for pattern in args.registers + args.new:
        found = sorted(name for name, (master, _) in cells.items()
                       if matches(pattern, name) and BOUNDARY.match(master))
        if not found:
            fail("no register matches %s" % pattern)
        registers += found
    new_registers = {name for pattern in args.new for name in registers if matches(pattern, name)}

    # walk back from each D pin to register outputs and ports
    cone = []
    seen = set()
    references = {}

    def reference(net):
        if not isinstance(net, str):
            fail("a concatenated net enters the cone: %s" % (net,))
        if net in references:
            return references[net]
        if net in ports:
            value = "port:" + net
        elif net not in driver:
            fail("net %s has no driver" % net)
        else:
            cell, pin = driver[net]
            if BOUNDARY.match(cells[cell][0]):
                value = "pin:%s/%s" % (cell, pin)
            else:
                value = "new:" + net
                if cell not in seen:
                    seen.add(cell)
                    pending.append(cell)
        references[net] = value
        return value

    pending = []
    targets = []
    for register in registers:
        master, pins = cells[register]
        if "D" not in pins:
            fail("register %s has no D pin" % register)
        clock = reference(pins["CLK"]) if register in new_registers and "CLK" in pins else "-"
        targets.append((register, master, reference(pins["D"]), clock))
    while pending:
        cell = pending.pop()
        master, pins = cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            direction = directions[master].get(pin)
            if direction == "input":
                connections.append((pin, reference(net)))
            elif direction == "output":
                connections.append((pin, "new:" + net))
            else:
                fail("pin %s of %s has no direction" % (pin, master))
        cone.append((cell, master, connections))

    with open(args.out, "w") as stream:
        stream.write("# generated by scripts/eco_cone.py from %s\n" % args.netlist)
        for cell, master, connections in sorted(cone):
            stream.write("cell\t%s\t%s\t%s\n" % (cell, master, " ".join("%s=%s" % item for item in connections)))
        for register, master, source, clock in targets:
            kind = "new" if register in new_registers else "changed"
            stream.write("register\t%s\t%s\t%s\t%s\t%s\n" % (register, kind, source, master, clock))
    inputs = sorted({value for value in references.values() if not value.startswith("new:")})
    print("eco_cone: %d changed and %d new registers, %d cells, %d inputs" %
          (len(registers) - len(new_registers), len(new_registers), len(cone), len(inputs)))


if __name__ == "__main__":
    main()
