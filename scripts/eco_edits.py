#!/usr/bin/env python3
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


    def driver_name(self, net):
        if not hasattr(self, "drivers_by_net"):
            self.drivers_by_net = {}
            for name, (cell, pins) in self.instances.items():
                for pin, value in pins.items():
                    if pin in ("Q", "Q_N", "GCLK", "X", "Y", "L_HI", "L_LO") or re.match(r"[AB]_DOUT", pin):
                        self.drivers_by_net[value] = name
        if net not in self.drivers_by_net:
            fail("no driver of %s" % net)
        return self.drivers_by_net[net]

    def register(self, name):
        return self.instances[self.instance_of_register(name)][1]

    def loads_of(self, net):
        return [(name, pin) for name, pin in self.loads.get(net, []) if pin not in SCAN_PINS]

    def word_truth(self, net, inputs):
        """The function of net over every assignment of inputs, 64 rows to a word."""
        mask = (1 << 64) - 1
        rows = []
        count = 1 << len(inputs)
        for base in range(0, count, 64):
            patterns = {}
            for index, source in enumerate(inputs):
                word = 0
                for row in range(64):
                    if (base + row) >> index & 1:
                        word |= 1 << row
                patterns[source] = word
            self.values = {}
            word = self.value(net, lambda source: patterns.get(source, 0), mask)
            rows += [word >> row & 1 for row in range(min(64, count - base))]
        return rows


def expect_truth(design, net, inputs, function, label):
    """Stop unless net computes function over inputs, with every other source low."""
    memo = {}
    support = set(design.support(net, memo))
    if not support <= set(inputs):
        fail("%s %s reads %s beyond %s" % (label, net, sorted(support - set(inputs))[:4], inputs))
    rows = design.word_truth(net, inputs)
    for row, value in enumerate(rows):
        bits = {source: row >> index & 1 for index, source in enumerate(inputs)}
        if value != function(bits):
            fail("%s %s differs from its function at %s" % (label, net, bits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.netlist, read_liberty(args.liberty))
    lines = []
    spares = collections.Counter()

    def note(text):
        lines.append("# " + text)

    def net(name):
        lines.append("eco_net %s" % name)
        return name

    # Each spare is taken near the cells that it joins: start cells by name,
    # and spares taken before it by their label after an @.
    def spare(label, role, master, pins, near):
        spares[master] += 1
        lines.append("eco_spare %s %s %s {%s} {%s}" % (label, role, master,
                                                       " ".join("%s {%s}" % pin for pin in pins.items()),
                                                       " ".join("{%s}" % name for name in near)))

    def move(name, pin, new_net):
        lines.append("eco_move {%s} %s {%s}" % (name, pin, new_net))

    # FIELD REGISTER
    # The D of TIME_LOAD_LO bit 16 is req_wdata[16] while not loading, since
    # both of its reset values have that bit low; AGE_TIMEOUT bit 16 shares it.
    field_d = design.register("u_regs.time_load_low[16]")["D"]
    if design.register("u_regs.age_timeout[16]")["D"] != field_d:
        fail("time_load_low[16] and age_timeout[16] take different D nets")
    loading = design.register("u_regs.loading")["Q"]
    wdata = design.register("u_apb.req_wdata[16]")["Q"]
    sources = [design.sources[loading], design.sources[wdata]]
    # the loading flop holds its complement, so the D is the AND of both outputs
    expect_truth(design, field_d, sources, lambda b: b[sources[0]] & b[sources[1]], "field D")
    note("field D %s" % field_d)

    leaves = collections.Counter()
    for index in range(5):
        for field in ("latency_shift", "jitter_shift"):
            leaves[design.register("u_regs.%s[%d]" % (field, index))["CLK"]] += 1
    leaf = min(sorted(leaves), key=lambda name: len(design.loads_of(name)))
    leaf_driver = design.driver_name(leaf)
    if not leaf_driver.startswith("u_regs.u_gate_bin_shift."):
        fail("BIN_SHIFT leaf %s is driven by %s" % (leaf, leaf_driver))
    if len(design.loads_of(leaf)) >= 8:
        fail("BIN_SHIFT leaf %s has %d sinks, no room under the fanout limit" % (leaf, len(design.loads_of(leaf))))
    tie_high = None
    for name, pin in design.loads_of(leaf):
        reset = design.instances[name][1].get("RESET_B")
        if reset and design.instances[design.driver_name(reset)][0] == "sg13g2_tiehi":
            tie_high = reset
            break
    if tie_high is None:
        fail("no tie-high reset net on the BIN_SHIFT leaf %s" % leaf)
    note("field clock %s (%d sinks, driven by %s), reset tie %s" % (leaf, len(design.loads_of(leaf)), leaf_driver, tie_high))
    field = net("u_regs.duplicate_records_off")
    spare("field", "field", "sg13g2_sdfrbpq_1", {"D": field_d, "CLK": leaf, "RESET_B": tie_high, "Q": field},
          [leaf_driver, design.driver_name(field_d)])

    # READ-BACK
    # The select of jitter_shift[4] into the answer is high exactly in the
    # decode cycle of a BIN_SHIFT access, where bit 16 of the answer was 0,
    # so the field is ORed in under it.
    shift_bit = design.register("u_regs.jitter_shift[4]")["Q"]
    select = None
    for name, pin in design.loads_of(shift_bit):
        cell, pins = design.instances[name]
        partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}.get(pin)
        if re.match(r"sg13g2_a22oi", cell) and partner:
            select = pins[partner]
    if select is None:
        fail("no AND-OR gate takes jitter_shift[4] into the answer")
    state = [design.sources[design.register("u_regs.op_state[%d]" % i)["Q"]] for i in range(2)]
    word = [design.sources[design.register("u_regs.op_word[%d]" % i)["Q"]] for i in range(6)]

    def decodes_bin_shift(bits):
        value = sum(bits[word[i]] << i for i in range(6))
        return int(value == 0x12 and bits[state[0]] == 1 and bits[state[1]] == 0)

    expect_truth(design, select, state + word, decodes_bin_shift, "BIN_SHIFT select")
    answer = design.register("u_regs.ack_rdata[16]")
    answer_flop = design.instance_of_register("u_regs.ack_rdata[16]")
    term_n = net("eco_readback_term_n")
    old_n = net("eco_readback_old_n")
    readback = net("eco_readback_16")
    spare("readback_term", "readback", "sg13g2_nand2_1", {"A": select, "B": field, "Y": term_n},
          [design.driver_name(select), "@field"])
    spare("readback_old", "readback", "sg13g2_inv_1", {"A": answer["D"], "Y": old_n},
          [design.driver_name(answer["D"]), answer_flop])
    spare("readback_or", "readback", "sg13g2_nand2_1", {"A": term_n, "B": old_n, "Y": readback},
          ["@readback_term", "@readback_old", answer_flop])
    move(answer_flop, "D", readback)
    note("read-back: select %s, answer D %s" % (select, answer["D"]))

    # RECORD OFFERED
    # The record FIFO takes result_valid directly at its drop gate and
    # inverted elsewhere. The inverted valid also feeds the gate that
    # offers the match to the histograms, which stays as it is. A record is
    # offered where the match is valid and either the histograms take it
    # or the field is clear.
    def record_end(end):
        return end.startswith("u_record.") or end == "u_regs.record_drop_q/D"

    valid = design.register("u_latency.result_valid")["Q"]
    reordered = design.register("u_latency.result_reordered")["Q"]
    first = design.register("u_latency.result_first")["Q"]
    inverted = []
    direct = []
    for name, pin in design.loads_of(valid):
        cell = design.instances[name][0]
        if re.match(r"sg13g2_inv", cell):
            inverted.append(design.outputs[name][0])
        else:
            ends = set()
            for out in design.outputs.get(name, []):
                ends |= design.reached(out)
            if not ends or not all(record_end(end) for end in ends):
                fail("load %s/%s of result_valid reaches %s" % (name, pin, sorted(ends)[:3]))
            direct.append((name, pin))
    if len(inverted) != 1 or len(direct) != 1:
        fail("result_valid has %d inverters and %d direct record loads" % (len(inverted), len(direct)))
    not_valid = inverted[0]
    record_moves = design.split(not_valid, record_end)
    kept = [load for load in design.loads_of(not_valid) if load not in record_moves]
    if len(kept) != 1:
        fail("the inverted result_valid keeps %d loads outside the record FIFO" % len(kept))
    not_offered_hist = design.outputs[kept[0][0]][0]
    inputs = [design.sources[valid], design.sources[reordered], design.sources[first]]
    expect_truth(design, not_offered_hist, inputs,
                 lambda b: int(not b[inputs[0]] or (b[inputs[1]] and b[inputs[2]])), "histogram valid")
    # Not offered is NOT valid, or the field set with the match a duplicate
    # or invalid, which the histogram gate already gives.
    held_n = net("eco_record_held_n")
    not_offered = net("eco_record_not_offered")
    offered = net("eco_record_offered")
    valid_flop = design.instance_of_register("u_latency.result_valid")
    spare("record_held", "record", "sg13g2_nand2_1", {"A": field, "B": not_offered_hist, "Y": held_n},
          ["@field", design.driver_name(not_offered_hist)])
    spare("record_not_offered", "record", "sg13g2_nand2_1", {"A": valid, "B": held_n, "Y": not_offered},
          [valid_flop, "@record_held"] + [name for name, pin in record_moves])
    spare("record_offered", "record", "sg13g2_inv_1", {"A": not_offered, "Y": offered},
          ["@record_not_offered"] + [name for name, pin in direct])
    for name, pin in record_moves:
        move(name, pin, not_offered)
    for name, pin in direct:
        move(name, pin, offered)
    note("record: valid %s, inverted %s (%d record loads), histogram not offered %s, drop gate %s" %
         (valid, not_valid, len(record_moves), not_offered_hist, direct[0][0]))

    # ID BIT 0
    # The net that selects the ID word at the start of a transfer is found
    # in the cone of prdata[8], a bit that the ID sets and no APB register
    # drives, and ORed into bit 0.
    address = ["apb_paddr[%d]" % i for i in range(2, 16)]
    apb_state = [design.sources[design.register("u_apb.state[%d]" % i)["Q"]] for i in range(2)]
    id_inputs = ["apb_psel"] + apb_state + address
    memo = {}

    def selects_id(bits):
        return int(bits["apb_psel"] and not bits[apb_state[0]] and not bits[apb_state[1]]
                   and not any(bits[a] for a in address))

    candidates = [n for n in design.cone_nets(design.register("u_apb.prdata[8]")["D"])
                  if n in design.driver and set(design.support(n, memo)) == set(id_inputs)]
    id_select = None
    for candidate in candidates:
        rows = design.word_truth(candidate, id_inputs)
        if all(value == selects_id({s: row >> i & 1 for i, s in enumerate(id_inputs)}) for row, value in enumerate(rows)):
            if id_select is None or len(design.loads_of(candidate)) < len(design.loads_of(id_select)):
                id_select = candidate
    if id_select is None:
        fail("no net selects the ID word in the cone of prdata[8] (%d candidates)" % len(candidates))
    prdata = design.register("u_apb.prdata[0]")
    prdata_flop = design.instance_of_register("u_apb.prdata[0]")
    id_bit_n = net("eco_id_bit_0_n")
    id_bit = net("eco_id_bit_0")
    spare("id_or", "id", "sg13g2_nor2_1", {"A": prdata["D"], "B": id_select, "Y": id_bit_n},
          [design.driver_name(prdata["D"]), design.driver_name(id_select)])
    spare("id_bit", "id", "sg13g2_inv_1", {"A": id_bit_n, "Y": id_bit}, ["@id_or", prdata_flop])
    move(prdata_flop, "D", id_bit)
    note("ID: select %s, prdata[0] D %s" % (id_select, prdata["D"]))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("eco edits: %d spares (%s), %d moves" % (sum(spares.values()),
          ", ".join("%d %s" % (n, m) for m, n in sorted(spares.items())), sum(1 for l in lines if l.startswith("eco_move"))))
    for line in lines:
        if line.startswith("#"):
            print(line[2:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
