#!/usr/bin/env python3
"""Chains, clock gate trees and enable patterns of the scan capture bench, from a layout netlist."""

import argparse
import random
import re
import sys
from collections import deque

CHAINS = 8
BENCH = "scan_capture_tb.dut"
MAX_PATTERNS = 16
SEARCH_STEPS = 200000
SEED = 1

# Port values during capture, as the bench holds them: every functional input low, the resets high,
# scan_mode high and scan_en low. A port that is not listed is unknown.
HELD_HIGH = {"rst_sym_n", "rst_dsp_n", "rst_ring_n", "scan_mode"}
HELD_LOW_PORTS = ("cap_valid", "cap_start", "cap_err", "cap_tx", "tap_ack", "tap_rdata", "ring_in_ctrl",
                  "ring_in_data", "scan_en", "clk_dsp", "clk_sym", "clk_ring")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# Cells that pass a scan or clock signal on, with input and output pin and whether they invert
PASS_CELLS = (
    (re.compile(r"__((buf|clkbuf|bufbuf)_\d|dlygate|dlymetal|clkdlybuf)"), "A", "X", False),
    (re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_"), "A", "Y", True),
)
LOCKUP_LATCH = re.compile(r"__dlxtn_")
CLOCK_GATE = re.compile(r"__sdlclkp_")
# Spare cells are in no chain and on no clock (make spare-check holds their ties)
SPARE = re.compile(r"^spare_")
MACRO = re.compile(r"^sky130_sram_")

# Functional next state of each scan flop family, as a SystemVerilog expression of its pins
NEXT_STATE = (
    (re.compile(r"__sdfx[tb]p_"), "{p}.D"),
    (re.compile(r"__sedfx[tb]p_"), "({p}.DE ? {p}.D : {p}.Q)"),
    (re.compile(r"__sdfr[tb]p_"), "(!{p}.RESET_B ? 1'b0 : {p}.D)"),
    (re.compile(r"__sdfs[tb]p_"), "(!{p}.SET_B ? 1'b1 : {p}.D)"),
)


class TableError(Exception):
    pass


# Liberty

def is_spare(name):
    return SPARE.match(name) is not None


def is_tied(netlist, net):
    driver = netlist.driver.get(net)
    return net is None or (driver is not None and "__conb_" in netlist.cells[driver[0]][0])

def parse_liberty(path):
    """Pin directions, output functions and sequential flags of every cell."""
    cells = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = {"inputs": set(), "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            if text.startswith("pg_pin"):
                pin = None
                continue
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", text) or text.startswith("clock_gating_integrated_cell"):
                cell["sequential"] = True
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin is not None:
                if match.group(1) == "input":
                    cell["inputs"].add(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin is not None:
                cell["outputs"][pin] = match.group(1)
    return cells


def parse_function(text):
    """Liberty function as a nested tuple: ('var', pin), ('const', v), ('not', e), ('and'|'or'|'xor', [e])."""
    tokens = re.findall(r"\w+|[!&|^*+()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            expression = ("not", parse_unary())
        elif token == "(":
            expression = parse_or()
            if take() != ")":
                raise TableError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            expression = ("const", int(token))
        elif re.match(r"\w+$", token):
            expression = ("var", token)
        else:
            raise TableError(f"function {text!r} not understood at {token!r}")
        while peek() == "'":
            take()
            expression = ("not", expression)
        return expression

    expression = parse_or()
    if position != len(tokens):
        raise TableError(f"function {text!r} not understood")
    return expression


def evaluate(expression, values):
    """Three-valued value of a parsed function: 0, 1 or None for unknown."""
    kind = expression[0]
    if kind == "var":
        return values.get(expression[1])
    if kind == "const":
        return expression[1]
    if kind == "not":
        value = evaluate(expression[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in expression[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


# Netlist
class Netlist:
    def __init__(self, path, liberty):
        with open(path) as netlist:
            text = netlist.read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for index in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction
        self.alias = {}
        for left, right in ASSIGN.findall(text):
            self.alias[left.strip()] = right.strip()
        self.cells = {}
        self.readers = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, instance, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    pins[pin] = [part.strip() for part in net[1:-1].split(",")]
                else:
                    pins[pin] = net.strip()
            if not pins:
                continue
            self.cells[instance] = (cell, pins)
            outputs = self.output_pins(cell, liberty)
            for pin, nets in pins.items():
                for net in (nets if isinstance(nets, list) else [nets]):
                    if not net or net.startswith(("1'b", "1'h")):
                        continue
                    if pin in outputs:
                        if net in self.driver:
                            raise TableError(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.readers.setdefault(net, []).append((instance, pin))
        if not self.cells:
            raise TableError(f"no instance found in {path}")

    @staticmethod
    def output_pins(cell, liberty):
        if cell in liberty:
            return set(liberty[cell]["outputs"])
        if MACRO.match(cell):
            return {"dout0", "dout1"}
        raise TableError(f"cell {cell} is neither in the Liberty file nor a macro")

    def port_net(self, port):
        """Net on a port: the port's own net, or the net that an assign gives it."""
        return self.alias.get(port, port)


def pass_cell(cell, pin):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.search(cell) and pin == input_pin:
            return output_pin, inverts
    return None


def is_scan_flop(cell, pins):
    return "SCD" in pins and "SCE" in pins and not CLOCK_GATE.search(cell)


# Chains
def follow_scan(netlist, net, end_net):
    """Scan inputs reached from a net through buffers, lockup latches and inverter pairs."""
    found = []
    reaches_end = False
    queue = deque([(net, False)])
    seen = {(net, False)}
    while queue:
        current, inverted = queue.popleft()
        if current == end_net and not inverted:
            reaches_end = True
        for instance, pin in netlist.readers.get(current, []):
            cell, pins = netlist.cells[instance]
            if pin == "SCD" and is_scan_flop(cell, pins):
                if inverted:
                    raise TableError(f"{instance} is reached through an odd number of inverters from {net}")
                found.append(instance)
                continue
            step = pass_cell(cell, pin)
            if step is None and LOCKUP_LATCH.search(cell) and pin == "D":
                step = ("Q", False)
            if step:
                following = (pins.get(step[0]), inverted != step[1])
                if following[0] and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return found, reaches_end


def trace_chains(netlist, lengths):
    chains = []
    placed = set()
    for chain in range(CHAINS):
        net = netlist.port_net(f"scan_in[{chain}]")
        end_net = netlist.port_net(f"scan_out[{chain}]")
        members = []
        while True:
            found, reaches_end = follow_scan(netlist, net, end_net)
            if reaches_end and not found:
                break
            if len(found) != 1:
                raise TableError(f"chain {chain}: {len(found)} scan inputs reached from {net} after "
                                 f"{len(members)} flops")
            flop = found[0]
            if flop in placed:
                raise TableError(f"chain {chain}: {flop} is reached twice")
            placed.add(flop)
            members.append(flop)
            net = netlist.cells[flop][1]["Q"]
        if len(members) != lengths[chain]:
            raise TableError(f"chain {chain} has {len(members)} flops in the netlist and {lengths[chain]} "
                             "in the stitching log")
        chains.append(members)
    # A spare flop is let off only while its clock is tied, so one that a metal-only change put to use
    # must be on a chain.
    unchained = [name for name, (cell, pins) in netlist.cells.items()
                 if is_scan_flop(cell, pins) and name not in placed
                 and not (is_spare(name) and is_tied(netlist, pins.get("CLK")))]
    if unchained:
        raise TableError(f"{len(unchained)} scan flops in no chain, such as {unchained[:3]}")
    return chains


# Clock trees below the gates
def gate_name(instance):
    return instance.lstrip("\\").removesuffix(".u_cell")


def trace_gate_trees(netlist, liberty):
    """For each clock gate: the gates, flops, macros and lockup latches that its GCLK clocks directly."""
    gates = sorted(name for name, (cell, pins) in netlist.cells.items()
                   if CLOCK_GATE.search(cell) and not is_spare(name))
    trees = {}
    for gate in gates:
        tree = {"gates": [], "flops": [], "other_flops": [], "macros": [], "latches": []}
        start = netlist.cells[gate][1]["GCLK"]
        queue = deque([(start, False)])
        seen = {(start, False)}
        while queue:
            net, inverted = queue.popleft()
            for instance, pin in netlist.readers.get(net, []):
                cell, pins = netlist.cells[instance]
                step = pass_cell(cell, pin)
                if step:
                    following = (pins.get(step[0]), inverted != step[1])
                    if following[0] and following not in seen:
                        seen.add(following)
                        queue.append(following)
                    continue
                # Antenna diodes
                if cell in liberty and not liberty[cell]["outputs"]:
                    continue
                if pin == "GATE_N" and LOCKUP_LATCH.search(cell):
                    tree["latches"].append(instance)
                    continue
                if inverted:
                    raise TableError(f"{instance}/{pin} is clocked through an odd number of inverters from {gate}")
                if pin == "CLK" and CLOCK_GATE.search(cell):
                    tree["gates"].append(instance)
                elif pin == "CLK" and is_scan_flop(cell, pins):
                    tree["flops"].append(instance)
                elif pin == "CLK" and cell in liberty and liberty[cell]["sequential"]:
                    tree["other_flops"].append(instance)
                elif MACRO.match(cell) and pin.startswith("clk"):
                    tree["macros"].append(instance)
                else:
                    raise TableError(f"{gate} clocks {instance}/{pin} ({cell}), which the check does not know")
        trees[gate] = tree
    parents = {}
    for gate, tree in trees.items():
        for child in tree["gates"]:
            if child in parents:
                raise TableError(f"{child} is below two gates")
            parents[child] = gate
    return gates, trees, parents


# Enable cones
class Cones:
    """Three-valued evaluation of gate enables from chain flops and held ports."""

    def __init__(self, netlist, liberty, flop_index):
        self.netlist = netlist
        self.liberty = liberty
        self.flop_index = flop_index
        self.functions = {}
        self.memo = {}
        self.port_values = {}
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            base = port.split("[")[0]
            if base in HELD_HIGH:
                self.port_values[port] = 1
            elif base in HELD_LOW_PORTS:
                self.port_values[port] = 0

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.liberty[cell]["outputs"].get(pin)
            if text is None:
                raise TableError(f"output {pin} of {cell} has no function")
            self.functions[key] = parse_function(text)
        return self.functions[key]

    def source(self, net):
        """What a net is: ('flop', index, inverted), ('const', value) or ('logic', instance, pin)."""
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0"):
            result = ("const", 0)
        elif net in ("1'b1", "1'h1"):
            result = ("const", 1)
        elif net in self.netlist.driver:
            instance, pin = self.netlist.driver[net]
            cell, pins = self.netlist.cells[instance]
            if instance in self.flop_index and pin in ("Q", "Q_N"):
                result = ("flop", self.flop_index[instance], pin == "Q_N")
            elif cell in self.liberty and not self.liberty[cell]["sequential"]:
                result = ("logic", instance, pin)
            else:
                result = ("const", None)
        elif net in self.netlist.ports:
            result = ("const", self.port_values.get(net))
        elif net in self.netlist.alias:
            result = self.source(self.netlist.alias[net])
        else:
            raise TableError(f"net {net} has no driver")
        self.memo[net] = result
        return result

    def inputs(self, net):
        """Chain flops in the fan-in of a net, through logic, nearest first."""
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            kind = self.source(queue.popleft())
            if kind[0] == "flop":
                if kind[1] not in found:
                    found.append(kind[1])
            elif kind[0] == "logic":
                cell, pins = self.netlist.cells[kind[1]]
                for name in sorted(self.liberty[cell]["inputs"]):
                    if name in pins and pins[name] not in seen:
                        seen.add(pins[name])
                        queue.append(pins[name])
        return found

    def value(self, net, assignment, cache):
        if net in cache:
            return cache[net]
        kind = self.source(net)
        if kind[0] == "const":
            result = kind[1]
        elif kind[0] == "flop":
            bit = assignment.get(kind[1])
            result = None if bit is None else bit ^ int(kind[2])
        else:
            cell, pins = self.netlist.cells[kind[1]]
            values = {name: self.value(pins[name], assignment, cache)
                      for name in self.liberty[cell]["inputs"] if name in pins}
            result = evaluate(self.function(cell, kind[2]), values)
        cache[net] = result
        return result


def justify(cones, targets, fixed, randomizer):
    """Care bits, added to fixed, that set every (net, value) of targets whatever the other bits are.

    A depth-first search over the cone's flops, nearest first, that backs out of a branch as soon as
    a target takes the wrong value with the other flops unknown.
    """
    def state(assignment):
        cache = {}
        values = [cones.value(net, assignment, cache) for net, value in targets]
        if any(got is not None and got != value for got, (net, value) in zip(values, targets)):
            return "conflict"
        return "met" if all(got is not None for got in values) else "open"

    free = []
    for net, value in targets:
        free.extend(flop for flop in cones.inputs(net) if flop not in fixed and flop not in free)
    budget = [SEARCH_STEPS]

    def search(assignment, depth):
        budget[0] -= 1
        result = state(assignment)
        if result != "open" or budget[0] < 0:
            return assignment if result == "met" else None
        while depth < len(free) and free[depth] in assignment:
            depth += 1
        if depth == len(free):
            return None
        first = randomizer.getrandbits(1)
        for bit in (first, 1 - first):
            found = search({**assignment, free[depth]: bit}, depth + 1)
            if found is not None:
                return found
        return None

    found = search(dict(fixed), 0)
    if found is None:
        return None
    extra = {flop: bit for flop, bit in found.items() if flop not in fixed}

    # Drop every care bit that the targets do not need
    for flop in list(extra):
        bit = extra.pop(flop)
        if state({**fixed, **extra}) != "met":
            extra[flop] = bit
    return extra


def plan_patterns(cones, gates, parents, enable_net):
    """Care bits of each pattern, so that every gate's enable is 0 in one and 1 in another, its parents 1."""
    randomizer = random.Random(SEED)
    goals = [(gate, value) for value in (0, 1) for gate in gates]
    patterns = []
    while goals:
        if len(patterns) == MAX_PATTERNS:
            raise TableError(f"{len(goals)} enable states left after {MAX_PATTERNS} patterns, such as "
                             f"{gate_name(goals[0][0])} = {goals[0][1]}")
        care = {}
        reached = []
        for gate, value in goals:
            targets = [(enable_net[gate], value)]
            above = parents.get(gate)
            while above:
                targets.append((enable_net[above], 1))
                above = parents.get(above)
            extra = justify(cones, targets, care, randomizer)
            if extra is not None:
                care.update(extra)
                reached.append((gate, value))
        if not reached:
            raise TableError("no enable state can be set: " +
                             ", ".join(f"{gate_name(gate)} = {value}" for gate, value in goals[:4]))
        goals = [goal for goal in goals if goal not in reached]
        patterns.append((care, reached))
    return patterns


# Output
def hierarchical(instance):
    return f"{BENCH}.{instance} " if instance.startswith("\\") else f"{BENCH}.{instance}"


def next_state(instance, cell):
    for pattern, template in NEXT_STATE:
        if pattern.search(cell):
            return template.format(p=hierarchical(instance))
    raise TableError(f"{instance} is a {cell}, whose next state the check does not know")


def sv_list(values, per_line=24):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append("    " + ", ".join(str(value) for value in values[start:start + per_line]))
    return "'{\n" + ",\n".join(lines) + "\n  }"


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_tables(out, source, chains, flops, netlist, gates, trees, parents, flop_gate, patterns):
    gate_number = {gate: index for index, gate in enumerate(gates)}
    care_pattern, care_flop, care_value = [], [], []
    for number, (care, reached) in enumerate(patterns):
        for flop in sorted(care):
            care_pattern.append(number)
            care_flop.append(flop)
            care_value.append(care[flop])
    with open(out, "w") as sv:
        sv.write(f"// Generated by scripts/checks/scan_capture_tables.py from {source}\n\n")
        sv.write("package scan_capture_map;\n\n")
        sv.write(f"  localparam int CHAINS = {CHAINS};\n")
        sv.write(f"  localparam int FLOPS = {len(flops)};\n")
        sv.write(f"  localparam int GATES = {len(gates)};\n")
        sv.write(f"  localparam int PATTERNS = {len(patterns)};\n")
        sv.write(f"  localparam int CARES = {len(care_flop)};\n\n")
        sv.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(len(c)) for c in chains)}}};\n")
        starts = [sum(len(c) for c in chains[:index]) for index in range(CHAINS)]
        sv.write(f"  localparam int CHAIN_START [CHAINS] = '{{{', '.join(str(s) for s in starts)}}};\n\n")
        sv.write("  // Gate that clocks each flop directly, -1 for none\n")
        sv.write(f"  localparam int FLOP_GATE [FLOPS] = {sv_list(flop_gate)};\n\n")
        sv.write("  // Gate above each gate, -1 for none\n")
        sv.write(f"  localparam int GATE_PARENT [GATES] = "
                 f"{sv_list([gate_number.get(parents.get(g), -1) for g in gates])};\n")
        sv.write(f"  localparam int GATE_FLOPS [GATES] = {sv_list([len(trees[g]['flops']) for g in gates])};\n")
        sv.write(f"  localparam int GATE_MACROS [GATES] = {sv_list([len(trees[g]['macros']) for g in gates])};\n")
        sv.write(f"  localparam int GATE_OTHER_FLOPS [GATES] = "
                 f"{sv_list([len(trees[g]['other_flops']) for g in gates])};\n\n")
        sv.write("  // Care bits of each pattern: pattern, flop and value\n")
        if care_flop:
            sv.write(f"  localparam int CARE_PATTERN [CARES] = {sv_list(care_pattern)};\n")
            sv.write(f"  localparam int CARE_FLOP [CARES] = {sv_list(care_flop)};\n")
            sv.write(f"  localparam bit CARE_VALUE [CARES] = {sv_list(care_value)};\n\n")
        else:
            sv.write("  localparam int CARE_PATTERN [1] = '{-1};\n")
            sv.write("  localparam int CARE_FLOP [1] = '{0};\n")
            sv.write("  localparam bit CARE_VALUE [1] = '{0};\n\n")
        sv.write("  function automatic string gate_name(int gate);\n    case (gate)\n")
        for index, gate in enumerate(gates):
            sv.write(f"      {index}: return {sv_string(gate_name(gate))};\n")
        sv.write('      default: return "none";\n    endcase\n  endfunction\n\n')
        sv.write("  function automatic string flop_name(int flop);\n    case (flop)\n")
        for index, flop in enumerate(flops):
            sv.write(f"      {index}: return {sv_string(flop.lstrip(chr(92)))};\n")
        sv.write('      default: return "none";\n    endcase\n  endfunction\n\n')
        sv.write("endpackage\n\n")

        sv.write("module scan_capture_probes (\n")
        sv.write(f"    output logic [{len(flops) - 1}:0] loaded,\n")
        sv.write(f"    output logic [{len(flops) - 1}:0] next_state,\n")
        sv.write(f"    output logic [{len(gates) - 1}:0] gate_enable,\n")
        sv.write(f"    output logic [{len(gates) - 1}:0] gate_clock,\n")
        sv.write(f"    output logic [{len(gates) - 1}:0] gate_out\n);\n\n")
        for index, flop in enumerate(flops):
            cell = netlist.cells[flop][0]
            sv.write(f"  assign loaded[{index}] = {hierarchical(flop)}.Q;\n")
            sv.write(f"  assign next_state[{index}] = {next_state(flop, cell)};\n")
        for index, gate in enumerate(gates):
            path = hierarchical(gate)
            sv.write(f"  assign gate_enable[{index}] = {path}.GATE;\n")
            sv.write(f"  assign gate_clock[{index}] = {path}.CLK;\n")
            sv.write(f"  assign gate_out[{index}] = {path}.GCLK;\n")
        sv.write("\nendmodule\n")


def read_lengths(path):
    with open(path) as text:
        tokens = text.read().split()
    lengths = {}
    for token in tokens:
        match = re.fullmatch(r"\+length(\d+)=(\d+)", token)
        if not match:
            raise TableError(f"{path}: {token!r} is not a chain length")
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise TableError(f"{path} gives chains {sorted(lengths)}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lengths", required=True, help="chain lengths of the stitching log, as plusargs")
    parser.add_argument("--out", required=True, help="SystemVerilog file of tables and probes")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        liberty = parse_liberty(args.liberty)
        lengths = read_lengths(args.lengths)
        netlist = Netlist(args.netlist, liberty)
        chains = trace_chains(netlist, lengths)
        flops = [flop for chain in chains for flop in chain]
        flop_index = {flop: index for index, flop in enumerate(flops)}
        gates, trees, parents = trace_gate_trees(netlist, liberty)
        if not gates:
            raise TableError("no clock gate in the netlist")

        flop_gate = [-1] * len(flops)
        for number, gate in enumerate(gates):
            for flop in trees[gate]["flops"]:
                if flop_gate[flop_index[flop]] != -1:
                    raise TableError(f"{flop} is clocked by two gates")
                flop_gate[flop_index[flop]] = number

        cones = Cones(netlist, liberty, flop_index)
        enable_net = {gate: netlist.cells[gate][1]["GATE"] for gate in gates}
        patterns = plan_patterns(cones, gates, parents, enable_net)
        write_tables(args.out, args.netlist, chains, flops, netlist, gates, trees, parents, flop_gate, patterns)
    except TableError as error:
        sys.exit(f"scan_capture_tables: {error}")

    print(f"scan_capture_tables: {len(chains)} chains of {', '.join(str(len(c)) for c in chains)} flops")
    for gate in gates:
        tree = trees[gate]
        parent = parents.get(gate)
        inputs = len(cones.inputs(enable_net[gate]))
        print(f"gate {gate_name(gate)}: {len(tree['flops'])} chain flops, {len(tree['other_flops'])} other flops, "
              f"{len(tree['macros'])} macros, {len(tree['gates'])} gates below, "
              f"{len(tree['latches'])} lockup latches, enable cone of {inputs} chain flops"
              + (f", below {gate_name(parent)}" if parent else ""))
    ungated = flop_gate.count(-1)
    print(f"scan_capture_tables: {len(flops) - ungated} chain flops behind a gate, {ungated} behind none")
    for number, (care, reached) in enumerate(patterns):
        states = ", ".join(f"{gate_name(gate)}={value}" for gate, value in reached)
        print(f"pattern {number}: {len(care)} care bits for {states}")


if __name__ == "__main__":
    main()
