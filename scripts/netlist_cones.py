#!/usr/bin/env python3
"""Compare the next-state functions of two gate netlists of dlm, endpoint by endpoint.

Every register D pin, clock gate enable, memory input and output port is an
endpoint; every register output, memory output and input port is a source.
Sources of the same name get the same random words in both netlists, and
each endpoint's cone is evaluated from the cells' Liberty functions, 64
vectors to a word. Scan is held off (scan_en and scan_mode low, the scan mux
on D). An endpoint whose words differ has a changed function; one that
exists in one netlist only is listed too.
"""
import argparse
import random
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dllrq|slgcp|lgcp)|^RM_")
HELD_LOW = ("scan_en", "scan_mode")


def read_liberty(path):
    """Cell name -> {output pin: function} and the set of input pins."""
    cells = {}
    cell = pin = None
    direction = {}
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            cells[cell] = {"functions": {}, "inputs": set()}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell and pin:
            if match.group(1) == "input":
                cells[cell]["inputs"].add(pin)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell and pin:
            cells[cell]["functions"][pin] = match.group(1)
    return cells


def to_python(function):
    """A Liberty function as a fully bracketed Python expression over words in v[...]."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|^*+']|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = term()
        while peek() in ("+", "|", "^"):
            operator = "^" if take() == "^" else "|"
            left = "(%s %s %s)" % (left, operator, term())
        return left

    def term():
        left = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, factor())
        return left

    def factor():
        token = take()
        if token == "!":
            value = "(M ^ %s)" % factor()
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError("unbalanced %r" % function)
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        elif re.match(r"[A-Za-z_]\w*$", token):
            value = "v[%r]" % token
        else:
            raise ValueError("unexpected %r in %r" % (token, function))
        while peek() == "'":
            take()
            value = "(M ^ %s)" % value
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError("trailing tokens in %r" % function)
    return result


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    assigns = []
    for match in re.finditer(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+?(?:\s*\[\d+\])?)\s*;", text, re.M):
        assigns.append((match.group(1).replace(" ", ""), match.group(2).replace(" ", "")))
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", text, re.S | re.M):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s,]+(?:\s*\[\d+\])?)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").replace(" ", "")
        instances[name] = (cell, pins)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
        name = match.group(5).lstrip("\\")
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        for bit in bits:
            ports[bit] = match.group(1)
    return instances, assigns, ports


def register_name(instance):
    """The RTL register of a flop instance, without the synthesis suffix."""
    return re.sub(r"\$_\w+$", "", instance)


class Netlist:
    def __init__(self, path, liberty):
        self.instances, assigns, self.ports = parse_netlist(path)
        self.driver = {}
        self.sources = {}
        self.endpoints = {}
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for name, (cell, pins) in self.instances.items():
            if cell.startswith("RM_"):
                for pin, net in pins.items():
                    if re.match(r"[AB]_DOUT", pin):
                        self.sources[net] = "%s/%s" % (name, pin)
                    elif not re.search(r"CLK$", pin):
                        self.endpoints["%s/%s" % (name, pin)] = net
                continue
            model = liberty.get(cell)
            if model is None:
                sys.exit("FAIL  no Liberty model of %s (%s)" % (cell, name))
            if re.match(r"sg13g2_s?dfrbp", cell):
                register = register_name(name)
                for pin in ("Q", "Q_N"):
                    if pin in pins:
                        self.sources[pins[pin]] = register + ("" if pin == "Q" else "/Q_N")
                self.endpoints[register + "/D"] = pins["D"]
                continue
            if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                self.endpoints["%s/GATE" % re.sub(r"_part\d+$", "", name)] = pins["GATE"]
                continue
            if cell.startswith("sg13g2_dllrq"):
                self.sources[pins["Q"]] = name
                continue
            for pin, function in model["functions"].items():
                if pin in pins:
                    self.driver[pins[pin]] = (name, cell, to_python(function))
        for bit, direction in self.ports.items():
            if direction == "input":
                self.sources.setdefault(bit, bit)
            else:
                self.endpoints["port " + bit] = bit
        self.values = {}

    def value(self, net, words, mask):
        net = self.alias.get(net, net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.sources.get(current)
            if source is not None:
                self.values[current] = 0 if source in HELD_LOW else words(source)
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = mask
                stack.pop()
                continue
            if current in self.alias:
                target = self.alias[current]
                if target in self.values:
                    self.values[current] = self.values[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = words("undriven " + current)
                stack.pop()
                continue
            name, cell, expression = driver
            pins = self.instances[name][1]
            missing = [pins[pin] for pin in re.findall(r"v\['(\w+)'\]", expression)
                       if self.alias.get(pins[pin], pins[pin]) not in self.values and pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {pin: self.values.get(pins[pin], self.values.get(self.alias.get(pins[pin], pins[pin])))
                 for pin in re.findall(r"v\['(\w+)'\]", expression)}
            self.values[current] = eval(expression, {"M": mask, "v": v}) & mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--words", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", help="file of endpoints that must differ, one a line; all others must match")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    before = Netlist(args.before, liberty)
    after = Netlist(args.after, liberty)

    changed = set()
    mask = (1 << 64) - 1
    for word in range(args.words):
        cache = {}
        rng = random.Random("%d/%d" % (args.seed, word))

        # The bits of one bus take ones with a probability of their own, from
        # 1/64 to 63/64, so that wide compares and decodes are met as well.
        biases = {}

        def words(source):
            if source not in cache:
                bus = re.sub(r"\[\d+\]", "", source)
                if bus not in biases:
                    biases[bus] = (rng.choice((1, 1, 2, 4, 6)), rng.random() < 0.5)
                depth, ones = biases[bus]
                bits = rng.getrandbits(64)
                for _ in range(depth - 1):
                    bits &= rng.getrandbits(64)
                cache[source] = ~bits & mask if ones else bits
            return cache[source]

        before.values = {}
        after.values = {}
        for endpoint in sorted(set(before.endpoints) & set(after.endpoints)):
            if before.value(before.endpoints[endpoint], words, mask) != after.value(after.endpoints[endpoint], words, mask):
                changed.add(endpoint)

    only_before = sorted(set(before.endpoints) - set(after.endpoints))
    only_after = sorted(set(after.endpoints) - set(before.endpoints))
    for endpoint in sorted(changed):
        print("changed     %s" % endpoint)
    for endpoint in only_before:
        print("only before %s" % endpoint)
    for endpoint in only_after:
        print("only after  %s" % endpoint)
    print("endpoints %d, changed %d, only before %d, only after %d" %
          (len(set(before.endpoints) & set(after.endpoints)), len(changed), len(only_before), len(only_after)))

    if args.expect:
        expected = {line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")}
        found = changed | set(only_before) | set(only_after)
        status = 0
        for endpoint in sorted(found - expected):
            print("FAIL  unexpected change: %s" % endpoint)
            status = 1
        for endpoint in sorted(expected - found):
            print("FAIL  expected change missing: %s" % endpoint)
            status = 1
        print("FAIL" if status else "PASS", "changes against %s" % args.expect)
        return status
    return 0


if __name__ == "__main__":
    sys.exit(main())
