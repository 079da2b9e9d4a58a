#!/usr/bin/env python3
"""Compare the special nets of a revision's DEF with those of a reference DEF, wire by wire."""

import argparse
import bisect
import collections
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')
INTEGER = re.compile(r"-?\d+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SHAPED = {"POLYGON", "RECT", "VIA"}
ATTRIBUTES = {"USE": 1, "VOLTAGE": 1, "SOURCE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1,
              "FIXEDBUMP": 0}
EXAMPLES = 10


class DefError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"special_nets: FAIL, {message}")
        sys.exit(1)


class SpecialNet:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.connections = collections.Counter()
        self.attributes = collections.Counter()
        self.wires = collections.Counter()
        self.layers = {}
        self.vias = set()

    def add(self, layer, text):
        self.wires[text] += 1
        self.layers[text] = layer


class Cursor:
    def __init__(self, tokens, starts, lines, net):
        self.tokens = tokens
        self.starts = starts
        self.lines = lines
        self.net = net
        self.index = 0

    def peek(self, ahead=0):
        try:
            return self.tokens[self.index + ahead]
        except IndexError:
            return ";"

    def take(self):
        try:
            token = self.tokens[self.index]
        except IndexError:
            token = ";"
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.error(f"expected {wanted}, read {token}")
        return token

    def number(self):
        token = self.take()
        if not INTEGER.fullmatch(token):
            self.error(f"expected an integer, read {token}")
        return int(token)

    def error(self, message):
        line = self.lines[bisect.bisect_right(self.starts, min(self.index, len(self.tokens) - 1)) - 1]
        raise DefError(f"line {line}, net {self.net}: {message}")


def strip_comment(line):
    if "#" not in line:
        return line
    quoted = False
    for index, char in enumerate(line):
        if char == '"':
            quoted = not quoted
        elif char == "#" and not quoted:
            return line[:index]
    return line


# wiring

def read_point(cursor, previous):
    cursor.expect("(")
    values = []
    for axis in range(2):
        token = cursor.take()
        if token == "*":
            if previous is None:
                cursor.error("'*' in the first point of a path")
            values.append(previous[axis])
        elif INTEGER.fullmatch(token):
            values.append(int(token))
        else:
            cursor.error(f"bad coordinate {token}")
    if cursor.peek() != ")":
        values.append(cursor.number())
    cursor.expect(")")
    return tuple(values)


def point_text(point):
    return "( " + " ".join(str(value) for value in point) + " )"


def read_mask(cursor):
    if cursor.peek() == "+" and cursor.peek(1) == "MASK":
        cursor.index += 2
        return f" MASK {cursor.number()}"
    return ""


def read_path(cursor, net, layer, prefix):
    layer_note = ""
    previous = None
    mask = ""
    elements = 0
    while cursor.peek() not in ("NEW", "+", ";"):
        token = cursor.peek()
        if token == "MASK":
            cursor.take()
            mask = f" MASK {cursor.number()}"
        elif token == "(":
            point = read_point(cursor, previous)
            if previous is not None:
                ends = sorted([previous, point])
                net.add(layer, f"{prefix}{layer_note}{mask} {point_text(ends[0])} {point_text(ends[1])}")
                elements += 1
            previous = point
            mask = ""
        else:
            if previous is None:
                cursor.error(f"via {token} before any point")
            if token in (")", "*") or INTEGER.fullmatch(token):
                cursor.error(f"unexpected {token} in a path")
            via = cursor.take()
            text = f"{prefix}{layer_note}{mask} {point_text(previous)} {via}"
            if cursor.peek() in ORIENTATIONS:
                text += " " + cursor.take()
            if cursor.peek() == "DO":
                cursor.take()
                columns = cursor.number()
                cursor.expect("BY")
                rows = cursor.number()
                cursor.expect("STEP")
                text += f" DO {columns} BY {rows} STEP {cursor.number()} {cursor.number()}"
            net.add(layer, text)
            net.vias.add(via)
            elements += 1
            # Segments after a via carry its name, because the layer they lie on is the via's
            # other layer, which only the LEF knows.
            layer_note = f" after {via}"
            mask = ""
    if previous is None:
        cursor.error("routing statement without points")
    if elements == 0:
        net.add(layer, f"{prefix}{layer_note} {point_text(previous)}")


def read_shape(cursor, net, prefix):
    kind = cursor.take()
    name = cursor.take()
    mask = read_mask(cursor)
    if kind == "VIA":
        orientation = ""
        if cursor.peek() in ORIENTATIONS:
            orientation = " " + cursor.take()
        if cursor.peek() != "(":
            cursor.error(f"VIA {name} without a point")
        while cursor.peek() == "(":
            net.add("via", f"{prefix}VIA {name}{mask}{orientation} {point_text(read_point(cursor, None))}")
        net.vias.add(name)
        return
    points = []
    while cursor.peek() == "(":
        points.append(read_point(cursor, points[-1] if points else None))
    if kind == "RECT":
        if len(points) != 2:
            cursor.error(f"RECT on {name} with {len(points)} points")
        low = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]))
        high = (max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
        points = [low, high]
    elif len(points) < 3:
        cursor.error(f"POLYGON on {name} with {len(points)} points")
    net.add(name, f"{prefix}{kind} {name}{mask} " + " ".join(point_text(point) for point in points))


def read_routed(cursor, net):
    status = cursor.take()
    if status == "SHIELD":
        status += " " + cursor.take()
    options = ""
    while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "MASK"):
        cursor.take()
        options += f" + {cursor.take()} {cursor.take()}"
    if cursor.peek() == "+" and cursor.peek(1) in SHAPED:
        while cursor.peek() == "+" and cursor.peek(1) in SHAPED:
            cursor.take()
            read_shape(cursor, net, f"{status}{options} ")
        return
    first = True
    while first or cursor.peek() == "NEW":
        if not first:
            cursor.take()
        first = False
        layer = cursor.take()
        if layer in ("+", ";", "("):
            cursor.error(f"{status} without a layer")
        width = cursor.number()
        prefix = f"{status} {layer} {width}"
        while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
            cursor.take()
            prefix += f" + {cursor.take()} {cursor.take()}"
        read_path(cursor, net, layer, prefix)


def read_net(tokens, starts, lines):
    cursor = Cursor(tokens, starts, lines, tokens[1] if len(tokens) > 1 else "?")
    cursor.expect("-")
    net = SpecialNet(cursor.take(), lines[0])
    while cursor.peek() == "(":
        cursor.take()
        words = []
        while cursor.peek() not in (")", ";"):
            words.append(cursor.take())
        cursor.expect(")")
        if len(words) not in (2, 4) or (len(words) == 4 and words[2:] != ["+", "SYNTHESIZED"]):
            cursor.error("bad connection ( " + " ".join(words) + " )")
        net.connections["( " + " ".join(words) + " )"] += 1
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.peek()
        if keyword in STATUSES:
            read_routed(cursor, net)
        elif keyword in SHAPED:
            read_shape(cursor, net, "")
        elif keyword in ATTRIBUTES:
            cursor.take()
            values = [cursor.take() for _ in range(ATTRIBUTES[keyword])]
            net.attributes[" ".join(["+", keyword] + values)] += 1
        elif keyword == "PROPERTY":
            cursor.take()
            values = []
            while cursor.peek() not in ("+", ";"):
                values.append(cursor.take())
            if not values or len(values) % 2:
                cursor.error("bad PROPERTY")
            net.attributes[" ".join(["+ PROPERTY"] + values)] += 1
        else:
            cursor.error(f"unknown keyword {keyword}")
    if cursor.index != len(tokens) - 1:
        cursor.error("text after the net's end")
    return net


# file

def read_def(path):
    units = None
    vias = {}
    nets = {}
    declared = None
    section = None
    statement = []
    statement_starts = []
    statement_lines = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                words = line.split(None, 1)
                if not words:
                    continue
                if words[0] == "UNITS":
                    match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", strip_comment(line).strip())
                    if not match:
                        raise DefError(f"{path} line {number}: cannot read {line.strip()}")
                    units = int(match.group(1))
                elif words[0] in ("VIAS", "SPECIALNETS"):
                    match = re.fullmatch(words[0] + r"\s+(\d+)\s*;", strip_comment(line).strip())
                    if not match:
                        raise DefError(f"{path} line {number}: cannot read {line.strip()}")
                    section = words[0]
                    if section == "SPECIALNETS":
                        declared = int(match.group(1))
                continue
            words = TOKEN.findall(strip_comment(line))
            if not words:
                continue
            if ";" not in words and (statement or words[0] != "END"):
                statement_starts.append(len(statement))
                statement_lines.append(number)
                statement += words
                continue
            for word in words:
                if not statement or statement_lines[-1] != number:
                    statement_starts.append(len(statement))
                    statement_lines.append(number)
                statement.append(word)
                if statement == ["END", section]:
                    break
                if word != ";":
                    continue
                if section == "VIAS":
                    vias[statement[1] if len(statement) > 1 else ""] = " ".join(statement[2:-1])
                else:
                    try:
                        net = read_net(statement, statement_starts, statement_lines)
                    except DefError as error:
                        raise DefError(f"{path} {error}")
                    if net.name in nets:
                        raise DefError(f"{path} line {net.line}: special net {net.name} given twice")
                    nets[net.name] = net
                statement = []
                statement_starts = []
                statement_lines = []
            if statement == ["END", section]:
                if section == "SPECIALNETS":
                    break
                section = None
                statement = []
                statement_starts = []
                statement_lines = []
        else:
            if section == "SPECIALNETS":
                raise DefError(f"{path}: SPECIALNETS section not closed")
            raise DefError(f"{path}: no SPECIALNETS section")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if not nets:
        raise DefError(f"{path}: no special nets in the SPECIALNETS section")
    if declared != len(nets):
        raise DefError(f"{path}: SPECIALNETS {declared} in the header, {len(nets)} nets read")
    for net in nets.values():
        if not net.wires:
            raise DefError(f"{path} line {net.line}: special net {net.name} has no wiring")
    return units, vias, nets


# comparison

def compare_net(name, start, final, start_vias, final_vias):
    only_start = start.wires - final.wires
    only_final = final.wires - start.wires
    differences = sorted([(wire, "only in start") for wire in only_start] +
                         [(wire, "only in final") for wire in only_final])
    examples = [f"  {name} {label}: {wire}" for wire, label in differences]
    for label, first, second in (("connection", start.connections, final.connections),
                                 ("attribute", start.attributes, final.attributes)):
        examples += [f"  {name} {label} only in start: {item}" for item in sorted(first - second)]
        examples += [f"  {name} {label} only in final: {item}" for item in sorted(second - first)]
    changed_vias = sorted(via for via in start.vias | final.vias if start_vias.get(via) != final_vias.get(via))
    for via in changed_vias:
        examples.append(f"  {name} via {via} defined as {start_vias.get(via, 'in the LEF')} in start, "
                        f"as {final_vias.get(via, 'in the LEF')} in final")

    count = sum(start.wires.values())
    if not examples:
        print(f"special_nets: {name} {count} wires, same")
        return True, count, []

    summary = [f"special_nets: {name} {count} wires in start, {sum(final.wires.values())} in final"]
    if differences:
        layers = sorted({start.layers.get(wire) or final.layers[wire] for wire, _ in differences})
        summary.append(f"{sum(only_start.values())} only in start and {sum(only_final.values())} only in final"
                       f" on {' '.join(layers)}")
    if start.connections != final.connections:
        summary.append("connections differ")
    if start.attributes != final.attributes:
        summary.append("attributes differ")
    if changed_vias:
        summary.append("via definitions differ")
    print(", ".join(summary))
    if len(examples) > EXAMPLES:
        examples = examples[:EXAMPLES] + [f"  {name} and {len(examples) - EXAMPLES} more differences"]
    return False, count, examples


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--start", required=True, help="reference DEF")
    parser.add_argument("--final", required=True, help="DEF of the revision")
    args = parser.parse_args()

    try:
        start_units, start_vias, start_nets = read_def(args.start)
        final_units, final_vias, final_nets = read_def(args.final)
    except OSError as error:
        print(f"special_nets: FAIL, cannot read {error.filename}: {error.strerror}")
        return 1
    except DefError as error:
        print(f"special_nets: FAIL, {error}")
        return 1
    if start_units != final_units:
        print(f"special_nets: FAIL, UNITS DISTANCE MICRONS {start_units} in start, {final_units} in final")
        return 1

    differing = []
    examples = []
    wires = 0
    for name in sorted(set(start_nets) | set(final_nets)):
        if name not in final_nets:
            print(f"special_nets: {name} only in start")
            differing.append(name)
            continue
        if name not in start_nets:
            print(f"special_nets: {name} only in final")
            differing.append(name)
            continue
        same, count, net_examples = compare_net(name, start_nets[name], final_nets[name], start_vias, final_vias)
        wires += count
        if not same:
            differing.append(name)
            examples += net_examples

    if differing:
        print("special_nets: FAIL, " + ", ".join(differing))
        for line in examples:
            print(line)
        return 1
    print(f"special_nets: PASS, {len(start_nets)} nets, {wires} wires identical")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"special_nets: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
