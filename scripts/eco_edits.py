#!/usr/bin/env python3
"""Find the netlist edits of the duplicate ECO in release 1.1's routed netlist.

Writes a Tcl file of eco_net, eco_cell and eco_move calls for the layout
stage to apply. Every net is found from register, clock gate and port
names; a structure other than the one expected stops the script.
"""
import argparse
import collections
import itertools
import re
import sys

from netlist_cones import Netlist, read_liberty, register_name

SCAN_PINS = ("SCD", "SCE")


def fail(message):
    sys.exit("FAIL  " + message)


class Design(Netlist):
    def __init__(self, path, liberty):
        super().__init__(path, liberty)
        self.liberty = liberty
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for name, (cell, pins) in self.instances.items():
            model = liberty.get(cell)
            inputs = model["inputs"] if model else {pin for pin in pins if not re.match(r"[AB]_DOUT", pin)}
            for pin, net in pins.items():
                if pin in inputs:
                    self.loads[net].append((name, pin))
            if model and model["functions"] and not self.sequential(cell):
                self.outputs[name] = [pins[pin] for pin in model["functions"] if pin in pins]

    @staticmethod
    def sequential(cell):
        return bool(re.match(r"sg13g2_(s?dfrbp|dllrq|slgcp|lgcp)|RM_", cell))

    def endpoint(self, name, pin):
        cell = self.instances[name][0]
        if re.match(r"sg13g2_s?dfrbp", cell):
            return register_name(name) + "/" + pin
        if re.match(r"sg13g2_s?l?gcp", cell):
            return re.sub(r"_part\d+$", "", name) + "/" + pin
        return name + "/" + pin

    def reached(self, net):
        """Endpoints that a net reaches through combinational cells, scan pins left out."""
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            for name, pin in self.loads.get(stack.pop(), []):
                cell = self.instances[name][0]
                if pin in SCAN_PINS:
                    continue
                if self.sequential(cell):
                    found.add(self.endpoint(name, pin))
                    continue
                for out in self.outputs.get(name, []):
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
        return found

    def is_buffer(self, name):
        cell = self.instances[name][0]
        return re.match(r"sg13g2_(buf|dlygate)", cell) is not None

    def split(self, net, wanted):
        """Load pins of net whose cones end only on endpoints that wanted() takes.

        A buffer whose cone is mixed is looked through; any other mixed
        load stops the script."""
        moves = []
        for name, pin in self.loads.get(net, []):
            cell = self.instances[name][0]
            if pin in SCAN_PINS:
                continue
            if self.sequential(cell):
                ends = {self.endpoint(name, pin)}
            else:
                ends = set()
                for out in self.outputs[name]:
                    ends |= self.reached(out)
            taken = {end for end in ends if wanted(end)}
            if taken and taken == ends:
                moves.append((name, pin))
            elif taken and self.is_buffer(name):
                moves += self.split(self.outputs[name][0], wanted)
            elif taken:
                fail("%s/%s on %s reaches both %s and %s" % (name, pin, net, sorted(taken)[:3], sorted(ends - taken)[:3]))
        return moves

    def instance_of_register(self, register):
        names = [name for name in self.instances if register_name(name) == register
                 and re.match(r"sg13g2_s?dfrbp", self.instances[name][0])]
        if len(names) != 1:
            fail("register %s found %d times" % (register, len(names)))
        return names[0]

    def cone_nets(self, net):
        """Nets of the combinational fan-in cone of net."""
        nets = []
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            nets.append(current)
            driver = self.driver.get(current)
            if not driver:
                continue
            for pin, value in self.instances[driver[0]][1].items():
                if pin in self.liberty[driver[1]]["inputs"] and value not in seen:
                    seen.add(value)
                    stack.append(value)
        return nets

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        if net in self.sources or net not in self.driver:
            memo[net] = frozenset([self.sources.get(net, net)])
            return memo[net]
        name, cell, _ = self.driver[net]
        result = set()
        for pin, value in self.instances[name][1].items():
            if pin in self.liberty[cell]["inputs"]:
                result |= self.support(value, memo)
        memo[net] = frozenset(result)
        return memo[net]

    def truth(self, net, inputs):
        """The function of net over inputs, as a tuple over every assignment."""
        rows = []
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            self.values = {}
            assignment = dict(zip(inputs, bits))
            rows.append(self.value(net, lambda source: 1 if assignment.get(source) else 0, 1))
        return tuple(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.netlist, read_liberty(args.liberty))
    lines = []
    count = collections.Counter()

    def net(name):
        lines.append("eco_net %s_net" % name)
        return name + "_net"

    def cell(name, master, pins):
        count[master] += 1
        lines.append("eco_cell %s %s {%s}" % (name, master, " ".join("%s {%s}" % pin for pin in pins.items())))

    def move(name, pin, new_net):
        lines.append("eco_move {%s} %s %s" % (name, pin, new_net))

    def d_net(register):
        return design.instances[design.instance_of_register(register)][1]["D"]

    def q_net(register):
        return design.instances[design.instance_of_register(register)][1]["Q"]

    # DUPLICATE FLAG
    # The DUPLICATES counter's register takes the tracker's flag unchanged.
    duplicate = d_net("u_regs.duplicate_q")
    lines.append("# duplicate flag %s" % duplicate)

    # MEASURE UPDATE
    # measure_valid without a duplicate enables the stream's last latency
    # and the jitter valid bit. The flag comes late from the
    # tracker's window, so it is applied by one gate at each of those
    # enable nets, next to the clock gates, rather than ahead of the decode.
    def last_state(end):
        return (re.match(r"u_latency\.g_stream\[\d+\]\.u_gate_last\.u_cell(_part\d+)?/GATE$", end) is not None
                or end == "u_latency.result_jitter_valid/D")

    pins_by_net = collections.defaultdict(list)
    for endpoint, endpoint_net in design.endpoints.items():
        if last_state(endpoint):
            pins_by_net[endpoint_net].append(endpoint)
    ends = {re.sub(r"_part\d+/", "/", end) for pins in pins_by_net.values() for end in pins}
    expected = {"u_latency.g_stream[%d].u_gate_last.u_cell/GATE" % s for s in range(16)}
    expected |= {"u_latency.result_jitter_valid/D"}
    if ends != expected:
        fail("enables of the last latency found: %s" % sorted(ends ^ expected))
    for index, enable in enumerate(sorted(pins_by_net)):
        gated = net("eco12_update_%d" % index)
        cell("eco12_update_%d" % index, "sg13g2_nor2b_1", {"A": duplicate, "B_N": enable, "Y": gated})
        for name, pin in design.loads[enable]:
            if pin in SCAN_PINS:
                continue
            if design.sequential(design.instances[name][0]) and last_state(design.endpoint(name, pin)):
                move(name, pin, gated)
            elif not design.sequential(design.instances[name][0]):
                fail("enable %s of the last latency also drives %s/%s" % (enable, name, pin))
    lines.append("# measure_update: %d enables gated" % len(pins_by_net))

    # RESULT FLAGS
    # A duplicate sets both the reordered and the first flag.
    for register, label in (("u_latency.result_reordered", "reordered"), ("u_latency.result_first", "first")):
        flop = design.instance_of_register(register)
        old = design.instances[flop][1]["D"]
        new = net("eco12_result_%s" % label)
        cell("eco12_result_%s" % label, "sg13g2_or2_1", {"A": old, "B": duplicate, "X": new})
        move(flop, "D", new)

    # HISTOGRAM AND STATISTICS VALID
    # result_valid without the pair, for the loads that end in the latency
    # histogram and the statistics unit alone.
    result_valid = q_net("u_latency.result_valid")
    pair = net("eco12_result_pair_n")
    cell("eco12_result_pair_n", "sg13g2_nand2_1",
         {"A": q_net("u_latency.result_reordered"), "B": q_net("u_latency.result_first"), "Y": pair})
    valid = net("eco12_update_valid")
    cell("eco12_update_valid", "sg13g2_and2_1", {"A": result_valid, "B": pair, "X": valid})

    def behind(end):
        return end.startswith("u_hist_latency.") or end.startswith("u_stats.")

    moves = design.split(result_valid, behind)
    if not moves:
        fail("no load of result_valid ends in the histogram and statistics units alone")
    for name, pin in moves:
        move(name, pin, valid)
    lines.append("# result_valid: %d loads moved" % len(moves))

    # ID
    # In the cone of each of prdata[0] and prdata[1], the local read data
    # bit is the widest net whose sources are address bits and registers of
    # the APB page; word 0 is the net that decodes apb_paddr[7:2] == 0.
    memo = {}
    control = re.compile(r"apb_psel|apb_penable|apb_pwrite|u_apb\.(state|prdata|ack_seen|req_toggle)|u_regs\.|^undriven")
    word_bits = ["apb_paddr[%d]" % i for i in range(2, 8)]
    zero_row = tuple(1 if all(b == 0 for b in bits) else 0 for bits in itertools.product((0, 1), repeat=6))
    local = {}
    word_zero = {}
    for bit in (0, 1):
        cone = design.cone_nets(d_net("u_apb.prdata[%d]" % bit))
        candidates = [n for n in cone if n in design.driver
                      and set(word_bits) <= design.support(n, memo)
                      and not any(control.search(s) for s in design.support(n, memo))]
        if not candidates:
            fail("no local read data net in the cone of prdata[%d]" % bit)
        widest = max(candidates, key=lambda n: len(design.support(n, memo)))
        if any(not design.support(n, memo) <= design.support(widest, memo) for n in candidates):
            fail("local read data of prdata[%d] is not one net" % bit)
        local[bit] = widest
        for n in cone:
            if n in design.driver and design.support(n, memo) == frozenset(word_bits):
                row = design.truth(n, word_bits)
                if row == zero_row:
                    word_zero.setdefault("high", n)
                elif tuple(1 - r for r in row) == zero_row:
                    word_zero.setdefault("low", n)
    lines.append("# local read data %s, %s; word 0 %s" % (local[0], local[1], word_zero))
    id0 = net("eco12_id_bit0")
    id1 = net("eco12_id_bit1")
    if "low" in word_zero:
        not_zero = word_zero["low"]
        cell("eco12_id_bit0", "sg13g2_and2_1", {"A": local[0], "B": not_zero, "X": id0})
        cell("eco12_id_bit1", "sg13g2_nand2b_1", {"A_N": local[1], "B": not_zero, "Y": id1})
    elif "high" in word_zero:
        zero = word_zero["high"]
        cell("eco12_id_bit0", "sg13g2_nor2b_1", {"A": zero, "B_N": local[0], "Y": id0})
        cell("eco12_id_bit1", "sg13g2_or2_1", {"A": local[1], "B": zero, "X": id1})
    else:
        fail("no decode of word 0 in the cones of prdata[0] and prdata[1]")
    for bit, new in ((0, id0), (1, id1)):
        for name, pin in list(design.loads[local[bit]]):
            if pin not in SCAN_PINS:
                move(name, pin, new)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("eco edits: %d cells (%s), %d moves" % (sum(count.values()),
          ", ".join("%d %s" % (n, m) for m, n in sorted(count.items())), sum(1 for l in lines if l.startswith("eco_move"))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
