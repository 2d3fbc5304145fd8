#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch from a new netlist to a routed one
# ==============================================================================
"""Work out the gates that turn a routed netlist into a resynthesized one.

Both netlists are read as Yosys JSON. Every net gets a signature, its value
under a few thousand random assignments of the registers, ports and macro
outputs, which both netlists share by name. A register whose next-state
signature differs between them has changed. The fan-in of each changed or
new register is copied from the new netlist gate by gate, and the copy stops
at any net whose function the routed netlist already has (or has inverted).
Routed gates that then drive nothing are removed.

The result is a Tcl script of odb edits and a short report.
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def group_body(text, start):
    """Text of a Liberty group from just after its opening brace."""
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    """Cell name -> {"pins": {pin: direction}, "functions": {pin: text}, "state": bool}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end())
            cell = {"pins": {}, "functions": {}, "state": False}
            if re.search(r"\b(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell", body):
                cell["state"] = True
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if direction:
                    cell["pins"][pin.group(1)] = direction.group(1)
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
                cell["pins"][bus.group(1)] = bus.group(2)
            cells[match.group(1)] = cell
    return cells


def compile_function(text):
    """Liberty function text -> Python expression over pin values."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(f"({expression}) & MASK", text, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------


class Netlist:
    def __init__(self, path, library):
        module = next(iter(m for m in json.load(open(path))["modules"].values()
                           if m.get("attributes", {}).get("top")))
        self.library = library
        self.names = {}
        for name, entry in module["netnames"].items():
            bits = entry["bits"]
            for offset, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if len(bits) == 1:
                    full = name.replace("[", "\\[").replace("]", "\\]")
                else:
                    index = entry.get("offset", 0) + offset
                    if entry.get("upto"):
                        index = entry.get("offset", 0) + len(bits) - 1 - offset
                    full = f"{name}[{index}]"
                previous = self.names.get(bit)
                if previous is None or (entry.get("hide_name") == 0 and previous[1]):
                    self.names[bit] = (full, entry.get("hide_name", 0))
        self.ports = {}
        for name, port in module["ports"].items():
            for offset, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{offset}]"
                self.ports[label] = (port["direction"], bit)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.directions = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {}
            directions = self.directions.setdefault(kind, {})
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin) \
                    or library.get(kind, {}).get("pins", {}).get(pin)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                    directions[pin] = direction
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = bit
                        directions[f"{pin}[{index}]"] = direction
            self.cells[name] = (kind, pins)
            for pin, bit in pins.items():
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    self.driver[bit] = (name, pin)
                elif directions[pin] == "input":
                    self.loads.setdefault(bit, []).append((name, pin))

    def net_name(self, bit):
        return self.names.get(bit, (f"bit{bit}", 1))[0]

    def is_state(self, name):
        kind = self.cells[name][0]
        cell = self.library.get(kind)
        return cell is None or cell["state"]


DIRECTIONS = {}


def netlist_direction(kind, pin):
    return DIRECTIONS.get(kind, {}).get(pin)


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}/{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[: WIDTH // 8], "little")


# Uniform patterns rarely meet a register compared with a constant (an
# address decode of ten bits matches one pattern in 1,024), so three of the
# four quarters of the patterns hold a source at 1 with a probability of
# 1/8, 1/32 and 7/8, which such decodes meet far more often.
QUARTER = WIDTH // 4
QUARTERS = [((1 << QUARTER) - 1) << (QUARTER * index) for index in range(4)]


# Counterexamples of the proof take the lowest pattern positions, one each.
COUNTEREXAMPLES = []
BASE_VALUES = {}


def source_value(key):
    value = BASE_VALUES.get(key)
    if value is None:
        words = [random_word(f"{key}#{index}") for index in range(5)]
        sparse = words[0] & words[1] & words[2]
        sparser = sparse & words[3] & words[4]
        dense = words[0] | words[1] | words[2]
        value = ((words[0] & QUARTERS[0]) | (sparse & QUARTERS[1]) | (sparser & QUARTERS[2])
                 | (dense & QUARTERS[3]))
        BASE_VALUES[key] = value
    for position, assignment in enumerate(COUNTEREXAMPLES):
        if key in assignment:
            value = (value & ~(1 << position)) | (assignment[key] << position)
    return value


def simulate(netlist, library, alias=None):
    """Signature of every bit. alias maps a register to the register whose
    output it is taken to equal."""
    alias = alias or {}
    value = {"0": 0, "1": MASK, "x": 0, "z": 0}
    for label, (direction, bit) in netlist.ports.items():
        if direction == "input" and not isinstance(bit, str):
            value[bit] = source_value(f"port:{label}")
    programs = {}
    pending = {}
    ready = []
    for name, (kind, pins) in netlist.cells.items():
        if netlist.is_state(name):
            for pin, bit in pins.items():
                if isinstance(bit, str):
                    continue
                if netlist.driver.get(bit) == (name, pin):
                    key = alias.get(name, name)
                    if pin in ("Q_N", "QN"):
                        value[bit] = ~source_value(f"state:{key}") & MASK
                    else:
                        value[bit] = source_value(f"state:{key}:{pin}" if pin not in ("Q",) else f"state:{key}")
            continue
        inputs = [bit for pin, bit in pins.items()
                  if netlist_direction(kind, pin) == "input" and not isinstance(bit, str)]
        pending[name] = len(inputs)
        if not inputs:
            ready.append(name)
    waiting = {}
    for name in pending:
        kind, pins = netlist.cells[name]
        for pin, bit in pins.items():
            if netlist_direction(kind, pin) == "input" and not isinstance(bit, str):
                waiting.setdefault(bit, []).append(name)
    # undriven inputs are sources too
    for bit in list(waiting):
        if bit not in netlist.driver and bit not in value:
            value[bit] = source_value(f"undriven:{netlist.net_name(bit)}")
    for bit in list(waiting):
        if bit in value:
            for name in waiting[bit]:
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        kind, pins = netlist.cells[name]
        cell = library[kind]
        v = {pin: value[bit] for pin, bit in pins.items()
             if netlist_direction(kind, pin) == "input"}
        for pin, function in cell["functions"].items():
            bit = pins.get(pin)
            if bit is None or isinstance(bit, str):
                continue
            program = programs.get((kind, pin))
            if program is None:
                program = programs[(kind, pin)] = compile_function(function)
            value[bit] = eval(program, {"MASK": MASK}, {"v": v})
            for load in waiting.get(bit, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit(f"eco_patch.py: {len(stuck)} gates never evaluated (a loop?), first {stuck[:5]}")
    return value


def supports(netlist, alias, index_of):
    """Sources that each bit depends on, as a bit set over index_of."""
    def source_bit(key):
        if key not in index_of:
            index_of[key] = len(index_of)
        return 1 << index_of[key]

    result = {}
    port_bits = {bit: label for label, (direction, bit) in netlist.ports.items()
                 if direction == "input" and not isinstance(bit, str)}
    for start in list(netlist.driver) + list(port_bits):
        if start in result:
            continue
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in result:
                stack.pop()
                continue
            if bit in port_bits:
                result[bit] = source_bit(f"port:{port_bits[bit]}")
                stack.pop()
                continue
            driver = netlist.driver.get(bit)
            if driver is None:
                result[bit] = source_bit(f"undriven:{netlist.net_name(bit)}")
                stack.pop()
                continue
            name, pin = driver
            if netlist.is_state(name):
                result[bit] = source_bit(f"state:{alias.get(name, name)}")
                stack.pop()
                continue
            kind, pins = netlist.cells[name]
            inputs = [b for p, b in pins.items()
                      if netlist_direction(kind, p) == "input" and not isinstance(b, str)]
            missing = [b for b in inputs if b not in result]
            if missing:
                stack.extend(missing)
                continue
            value = 0
            for b in inputs:
                value |= result[b]
            result[bit] = value
            stack.pop()
    return result


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

PROOF_ROUNDS = 12
DIFFERED = set()
TRUTH_TABLES = {}


def truth_table(function):
    """Variables and on-set rows of a Liberty function."""
    if function not in TRUTH_TABLES:
        variables = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
        count = 1 << len(variables)
        v = {name: sum(1 << row for row in range(count) if row >> index & 1)
             for index, name in enumerate(variables)}
        value = eval(compile_function(function), {"MASK": (1 << count) - 1}, {"v": v})
        rows = []
        for row in range(count):
            if value >> row & 1:
                bits = "".join("1" if row >> index & 1 else "0" for index in range(len(variables)))
                rows.append(f"{bits} 1" if variables else "1")
        TRUTH_TABLES[function] = (variables, rows)
    return TRUTH_TABLES[function]


class Blif:
    """One side of the proof as a BLIF network. Sources and compared points
    carry the same names on both sides."""

    def __init__(self, inputs, tag):
        self.inputs = inputs
        self.tag = tag
        self.lines = [".names k0", ".names k1\n1"]
        self.outputs = {}
        self.defined = set()
        self.used = {}
        self.count = 0

    def source(self, key, inverted=False):
        name = self.inputs.setdefault(key, f"i{len(self.inputs)}")
        if not inverted:
            return name
        node = self.node()
        self.lines.append(f".names {name} {node}\n0 1")
        return node

    def node(self):
        self.count += 1
        return f"{self.tag}t{self.count}"

    def bit(self, bit):
        if isinstance(bit, str):
            return "k1" if bit == "1" else "k0"
        node = f"{self.tag}{bit}"
        self.used[node] = bit
        return node

    def gate(self, inputs, output, rows):
        self.defined.add(output)
        self.lines.append(f".names {' '.join(inputs + [output])}" + "".join("\n" + row for row in rows))

    def buffer(self, source, output):
        self.gate([source], output, ["1 1"])

    def difference(self, first, second):
        node = self.node()
        self.gate([first, second], node, ["10 1", "01 1"])
        return node

    def netlist(self, netlist, library, alias, skip=()):
        for label, (direction, bit) in netlist.ports.items():
            if direction == "input" and not isinstance(bit, str):
                self.buffer(self.source(f"port:{label}"), self.bit(bit))
        for name, (kind, pins) in netlist.cells.items():
            if name in skip:
                continue
            if netlist.is_state(name):
                key = alias.get(name, name)
                for pin, bit in pins.items():
                    if isinstance(bit, str) or netlist.driver.get(bit) != (name, pin):
                        continue
                    if pin in ("Q_N", "QN"):
                        source = self.source(f"state:{key}", inverted=True)
                    else:
                        source = self.source(f"state:{key}:{pin}" if pin != "Q" else f"state:{key}")
                    self.buffer(source, self.bit(bit))
                continue
            for pin, function in library[kind]["functions"].items():
                bit = pins.get(pin)
                if bit is None or isinstance(bit, str):
                    continue
                variables, rows = truth_table(function)
                self.gate([self.bit(pins[v]) if v in pins else "k0" for v in variables], self.bit(bit), rows)

    def close(self, netlist):
        """Nets that nothing drives are sources, as in the simulation."""
        for node, bit in list(self.used.items()):
            if node not in self.defined:
                self.buffer(self.source(f"undriven:{netlist.net_name(bit)}"), node)

    def write(self, path, outputs):
        with open(path, "w") as handle:
            handle.write(f".model {self.tag}\n")
            handle.write(".inputs " + " ".join(sorted(self.inputs.values())) + "\n")
            handle.write(".outputs " + " ".join(f"o{index:06d}" for index in range(len(outputs))) + "\n")
            for index, point in enumerate(outputs):
                handle.write(f".names {self.outputs[point]} o{index:06d}\n1 1\n")
            handle.write("\n".join(self.lines) + "\n.end\n")


def prove(patch, old, new, library, work):
    """Counterexamples where the patched netlist and the new one differ, as
    source assignments; an empty list when they are proved equal."""
    alias = patch["alias"]
    bit_of = patch["bit_of"]
    dead = patch["dead"]
    inputs = {}
    left = Blif(inputs, "a")
    right = Blif(inputs, "b")
    left.netlist(old, library, alias, skip=dead)
    right.netlist(new, library, alias)

    # the patch's own gates; alternatives for one routed net must be equal
    alternatives = set()

    def resolve(value):
        if value[0] == "old":
            if not value[1]:
                raise SystemExit("eco_patch.py: a routed net of the patch lost every driver")
            for other in value[1][1:]:
                alternatives.add((value[1][0], other))
            return left.bit(bit_of[value[1][0]])
        if value[0] == "new":
            return f"an_{value[1]}"
        if value[0] == "register":
            key = alias.get(value[1], value[1])
            return left.source(f"state:{key}", inverted=value[2] in ("Q_N", "QN"))
        raise SystemExit(f"eco_patch.py: {value} cannot be a data input")

    for name, kind, connections in patch["new_cells"]:
        for pin, function in library[kind]["functions"].items():
            variables, rows = truth_table(function)
            left.gate([resolve(connections[v]) for v in variables], resolve(connections[pin]), rows)

    # register data and reset pins on both sides
    compared = ("D", "RESET_B")
    left_registers = {}
    # spare flip-flops are not design registers, and only the routed side has them
    for name, (kind, pins) in patch["old_registers"].items():
        if name not in dead and not name.startswith("spare_"):
            left_registers[name] = {pin: left.bit(pins[pin]) for pin in compared if pin in pins}
    for name, pin, value in patch["reconnect"]:
        left_registers[name][pin] = resolve(value)
    for name, kind, connections in patch["new_register_cells"]:
        left_registers[name] = {pin: resolve(connections[pin]) for pin in compared if pin in connections}
    right_registers = {name: {pin: right.bit(pins[pin]) for pin in compared if pin in pins}
                       for name, (kind, pins) in patch["new_registers"].items()}
    left.close(old)
    right.close(new)

    # One point per group of registers taken as copies, and the difference of
    # every other member to it, which must be 0.
    zero = []
    for side, registers in ((left, left_registers), (right, right_registers)):
        groups = {}
        for name in registers:
            groups.setdefault(alias.get(name, name), []).append(name)
        for root, members in groups.items():
            first = root if root in registers else sorted(members)[0]
            for pin, node in registers[first].items():
                side.outputs[f"register:{root}:{pin}"] = node
            for member in members:
                if member == first:
                    continue
                for pin, node in registers[member].items():
                    if pin in registers[first]:
                        point = f"copy:{side.tag}:{member}:{pin}"
                        side.outputs[point] = side.difference(node, registers[first][pin])
                        zero.append(point)
    for first, other in sorted(alternatives):
        point = f"alternative:{first}:{other}"
        left.outputs[point] = left.difference(left.bit(bit_of[first]), left.bit(bit_of[other]))
        zero.append(point)
    for point in zero:
        for side in (left, right):
            side.outputs.setdefault(point, "k0")

    # pins of macros and clock gates, and output ports other than scan
    for name, (kind, pins) in new.cells.items():
        if not new.is_state(name) or name in patch["new_registers"] or name not in old.cells:
            continue
        old_pins = old.cells[name][1]
        for pin, bit in pins.items():
            if netlist_direction(kind, pin) == "input" and pin in old_pins:
                left.outputs[f"pin:{name}:{pin}"] = left.bit(old_pins[pin])
                right.outputs[f"pin:{name}:{pin}"] = right.bit(bit)
    for side, netlist in ((left, old), (right, new)):
        for label, (direction, bit) in netlist.ports.items():
            if direction == "output" and not label.startswith("scan_"):
                side.outputs[f"port:{label}"] = side.bit(bit)
    left.close(old)
    right.close(new)

    one_sided = sorted(set(left.outputs) ^ set(right.outputs))
    if one_sided:
        raise SystemExit(f"eco_patch.py: {len(one_sided)} compared points on one side only, first {one_sided[:5]}")
    print(f"eco_patch.py: proof over {len(left.outputs)} points and {len(inputs)} sources")

    # Every point is compared in one miter. Sweeping proves most of them,
    # and a SAT call on each point left gives its counterexample, reduced to
    # the inputs that it needs.
    points = sorted(left.outputs)
    left.write(f"{work}/proof_patched.blif", points)
    right.write(f"{work}/proof_new.blif", points)
    cex_path = f"{work}/proof_counterexamples.txt"
    if os.path.exists(cex_path):
        os.remove(cex_path)
    script = (f"miter -m {work}/proof_patched.blif {work}/proof_new.blif; fraig -C 100000; "
              f"&get; &sat -a -v -C 1000000; write_cex -n -m {cex_path}")
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    output = result.stdout + result.stderr
    open(f"{work}/proof.log", "a").write(output + "\n")
    calls = dict(re.findall(r"^(Unsat|Sat|Undef) +calls +(\d+)", output, re.M))
    if result.returncode != 0 or set(calls) != {"Unsat", "Sat", "Undef"}:
        raise SystemExit(f"eco_patch.py: the proof did not run:\n{output[-2000:]}")
    if int(calls["Undef"]):
        raise SystemExit(f"eco_patch.py: {calls['Undef']} points of the proof were not decided")
    if not int(calls["Sat"]):
        return []
    key_of = {name: key for key, name in inputs.items()}
    failures = []
    differing = []
    for block in open(cex_path).read().split("# CEX for output ")[1:]:
        index = int(block.split()[0])
        differing.append(points[index])
        assignment = {}
        for name, value in re.findall(r"^(\w+)@0=([01])$", block, re.M):
            assignment[key_of[name]] = int(value)
        failures.append(assignment)
        # A point that differs again has look-alikes left among the routed
        # nets, which assignments one input away from its counterexample
        # tell apart.
        if points[index] in DIFFERED:
            for key in assignment:
                neighbour = dict(assignment)
                neighbour[key] = 1 - neighbour[key]
                failures.append(neighbour)
        DIFFERED.add(points[index])
    if len(differing) != int(calls["Sat"]):
        raise SystemExit(f"eco_patch.py: {calls['Sat']} points differ, {len(differing)} counterexamples read")
    with open(f"{work}/proof_differences.txt", "a") as handle:
        handle.write("".join(f"{point}\n" for point in differing) + "\n")
    for point in differing[:12]:
        print(f"eco_patch.py: differs at {point}")
    print(f"eco_patch.py: {len(differing)} points differ")
    return failures


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
DATA_PINS = ("D",)


def registers(netlist):
    result = {}
    for name, (kind, pins) in netlist.cells.items():
        if netlist.is_state(name) and "D" in pins and "CLK" in pins:
            result[name] = (kind, pins)
    return result


def derive(arguments, library, old, new):
    """The patch under the current patterns."""
    # Synthesis keeps one of several registers with the same next state
    # (reset synchronizers of the same resets, say), and not always the same
    # one. Such registers are taken as one source, found in rounds: equal
    # data, reset and clock under the sources of the round before.
    old_registers = registers(old)
    new_registers = registers(new)
    alias = {}
    for round_index in range(12):
        old_value = simulate(old, library, alias)
        new_value = simulate(new, library, alias)
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        def state_key(values, pins):
            return tuple(values.get(pins.get(pin), pins.get(pin)) if not isinstance(pins.get(pin), str)
                         else pins.get(pin) for pin in ("D", "RESET_B", "CLK"))

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        # within one netlist
        for values, regs in ((old_value, old_registers), (new_value, new_registers)):
            groups = {}
            for name, (kind, pins) in regs.items():
                groups.setdefault(state_key(values, pins), []).append(name)
            for members in groups.values():
                for member in members[1:]:
                    union(members[0], member)

        # a register that only one netlist keeps, against one that only the other keeps
        only_old = {}
        for name in set(old_registers) - set(new_registers):
            only_old.setdefault(state_key(old_value, old_registers[name][1]), []).append(name)
        for name in set(new_registers) - set(old_registers):
            for match in only_old.get(state_key(new_value, new_registers[name][1]), []):
                union(match, name)
        names = set(old_registers) | set(new_registers)
        updated = {name: find(name) for name in names if find(name) != name}
        if updated == alias:
            break
        alias = updated
    print(f"eco_patch.py: {len(alias)} registers taken as copies of another after {round_index + 1} rounds")

    # nets of the routed netlist by function, original drivers first
    # port nets are left out, so that no port meets new logic directly
    port_nets = {bit for direction, bit in old.ports.values()}
    by_value = {}
    for bit, signature in old_value.items():
        if isinstance(bit, str) or bit not in old.driver or bit in port_nets:
            continue
        by_value.setdefault(signature, []).append(bit)

    def rank(bit):
        cell, _ = old.driver[bit]
        kind = old.cells[cell][0]
        return (1 if BUFFERS.match(kind) else 0, old.net_name(bit))

    # Only buffered copies of one routed net are offered as alternatives,
    # since equal signatures alone do not make two nets equal.
    root_memo = {}

    def buffer_root(start):
        if start in root_memo:
            return root_memo[start]
        bit = start
        while bit in old.driver:
            cell, _ = old.driver[bit]
            kind, pins = old.cells[cell]
            if not BUFFERS.match(kind) or old.is_state(cell):
                break
            bit = pins["A"]
        root_memo[start] = bit
        return bit

    for bits in by_value.values():
        bits.sort(key=rank)

    changed = []
    added = []

    def root(name):
        return alias.get(name, name)

    old_roots = {root(name) for name in old_registers}
    new_roots = {root(name) for name in new_registers}
    for name, (kind, pins) in new_registers.items():
        if name in old_registers:
            old_pins = old_registers[name][1]
            differs = [pin for pin in ("D", "RESET_B")
                       if pin in pins and new_value.get(pins[pin]) != old_value.get(old_pins.get(pin))]
            if differs:
                changed.append((name, differs))
        elif root(name) not in old_roots:
            added.append(name)
    removed = sorted(name for name in set(old_registers) - set(new_registers) if root(name) not in new_roots)
    removed_registers = [name for name in removed if old.cells[name][0] not in ("sg13g2_dllrq_1",)
                         and not name.startswith("scan_lockup") and not name.startswith("spare_")]

    # copy of the new netlist's gates where no routed net has the function
    lines = []
    new_cells = []
    new_nets = []
    inverters = 0
    ties = 0
    memo = {}
    building = set()
    counter = [0]

    # A metal-only change takes its gates from the spare masters alone.
    # An entry MASTER:COUNT also limits how many gates of that master the
    # patch may take, as one region's spares hold.
    allowed = None
    budget = {}
    if arguments.masters:
        allowed = set()
        for entry in arguments.masters.split():
            kind, _, count = entry.partition(":")
            allowed.add(kind)
            if count:
                budget[kind] = int(count)

    def remaining(kind):
        if kind not in budget:
            return 0
        return budget[kind] - sum(1 for cell in new_cells if cell[1] == kind)

    def usable(kind, extra=0):
        if kind.startswith("sg13g2_tie"):
            return True
        if allowed is not None and kind not in allowed:
            return False
        taken = sum(1 for cell in new_cells if cell[1] == kind)
        return taken + extra < budget.get(kind, taken + extra + 1)

    def fresh(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    index_of = {}
    old_support = supports(old, alias, index_of)
    new_support = supports(new, alias, index_of)

    # A routed net stands for a new one only with the same signature and the
    # same sources, and with it only its buffered copies, since a register
    # behind a rare decode (a hold mux, say) has the signature of its output.
    def routed_match(signature, support):
        groups = {}
        for candidate in by_value.get(signature, []):
            if old_support.get(candidate, 0) == support:
                groups.setdefault(buffer_root(candidate), []).append(candidate)
        if not groups:
            return None
        first = next(iter(groups.values()))
        return [old.net_name(candidate) for candidate in first]
    routed_nets = [(bit, old_value[bit], old_support.get(bit, 0)) for bit in old.driver
                   if not isinstance(bit, str) and bit in old_value and bit not in port_nets
                   and not old.is_state(old.driver[bit][0])]

    def resubstitute(bit, target, pool=None):
        support = new_support.get(bit, 0)
        outside = ~support
        candidates = []
        for routed_bit, value, routed_support in (routed_nets if pool is None else pool):
            if (pool is not None or routed_support & outside == 0) and value not in (0, MASK):
                root = buffer_root(routed_bit)
                candidates.append((value, ("old", [old.net_name(b) for b in by_value[value]
                                                   if buffer_root(b) == root])))
        for copied_bit, connection in memo.items():
            # a net still being built lies on the path to this one
            if pool is not None or isinstance(copied_bit, str) or connection[0] != "new" or copied_bit in building:
                continue
            if new_support.get(copied_bit, 0) & outside == 0:
                candidates.append((new_value[copied_bit], connection))
        if len(candidates) > 20000:
            return None
        inverse = ~target & MASK
        above = [c for c in candidates if target & ~c[0] == 0]
        below = [c for c in candidates if c[0] & ~target == 0]
        apart = [c for c in candidates if c[0] & target == 0]
        cover = [c for c in candidates if (c[0] | target) == MASK]
        tries = [
            ("sg13g2_and2_1", "A", "B", "X", above, above, lambda x, y: x & y),
            ("sg13g2_or2_1", "A", "B", "X", below, below, lambda x, y: x | y),
            ("sg13g2_nor2b_1", "B_N", "A", "Y", above, apart, lambda x, y: x & ~y & MASK),
            ("sg13g2_nand2b_1", "A_N", "B", "Y", below, cover, lambda x, y: (x | ~y) & MASK),
            ("sg13g2_nand2_1", "A", "B", "Y", cover, cover, lambda x, y: ~(x & y) & MASK),
            ("sg13g2_nor2_1", "A", "B", "Y", apart, apart, lambda x, y: ~(x | y) & MASK),
        ]
        # masters with more spares left come first
        tries.sort(key=lambda entry: -remaining(entry[0]))
        for cell, pin_x, pin_y, out_pin, firsts, seconds, function in tries:
            if not usable(cell) or len(firsts) * len(seconds) > (250000 if pool is None else 4000000):
                continue
            for first_value, first in firsts:
                for second_value, second in seconds:
                    if function(first_value, second_value) == target:
                        return cell, {pin_x: first, pin_y: second}, out_pin
        by_candidate = {value: connection for value, connection in candidates}
        for value, connection in candidates:
            if usable("sg13g2_xor2_1") and (value ^ target) in by_candidate:
                return "sg13g2_xor2_1", {"A": connection, "B": by_candidate[value ^ target]}, "X"
            if usable("sg13g2_xnor2_1") and (value ^ inverse) in by_candidate:
                return "sg13g2_xnor2_1", {"A": connection, "B": by_candidate[value ^ inverse]}, "Y"
        return None

    def implement(bit):
        """A routed net name (existing) or a new net name with the function of new bit."""
        if bit in memo:
            return memo[bit]
        signature = new_value[bit] if not isinstance(bit, str) else (MASK if bit == "1" else 0)
        if signature in (0, MASK):
            net = fresh("net")
            tie = fresh("tie")
            master = "sg13g2_tiehi" if signature == MASK else "sg13g2_tielo"
            pin = "L_HI" if signature == MASK else "L_LO"
            new_cells.append((tie, master, {pin: ("new", net)}))
            new_nets.append(net)
            nonlocal_ties[0] += 1
            memo[bit] = ("new", net)
            return memo[bit]
        found = routed_match(signature, new_support.get(bit, 0))
        if found:
            memo[bit] = ("old", found)
            return memo[bit]
        inverse = ~signature & MASK
        found = routed_match(inverse, new_support.get(bit, 0))
        if found:
            net = fresh("net")
            cell = fresh("inv")
            new_cells.append((cell, "sg13g2_inv_1", {"A": ("old", found), "Y": ("new", net)}))
            new_nets.append(net)
            nonlocal_inverters[0] += 1
            memo[bit] = ("new", net)
            return memo[bit]
        driver = new.driver.get(bit)
        if driver is None:
            raise SystemExit(f"eco_patch.py: new net {new.net_name(bit)} has no driver and no routed match")
        # One gate on two nets that the routed netlist already has, or that
        # the patch has copied, where synthesis built the function
        # differently around the change. Only nets whose sources are among
        # the target's own are tried.
        if not (BUFFERS.match(new.cells[driver[0]][0]) or new.is_state(driver[0])) and cost(bit) > 1:
            found = resubstitute(bit, signature)
            if found:
                cell, inputs, out_pin = found
                net = fresh("net")
                memo[bit] = ("new", net)
                new_nets.append(net)
                connections = {out_pin: ("new", net)}
                for pin, value in inputs.items():
                    connections[pin] = value
                new_cells.append((fresh("resub"), cell, connections))
                resubstituted[0] += 1
                return memo[bit]
        name, out_pin = driver
        kind, pins = new.cells[name]
        # synthesis buffers, which the flow removes anyway, are not copied
        if BUFFERS.match(kind) and not new.is_state(name):
            memo[bit] = implement(pins["A"])
            return memo[bit]
        if not new.is_state(name) and not usable(kind):
            raise SystemExit(f"eco_patch.py: {name} ({kind}) would be copied, but the spares allow no more "
                             f"{kind} (allowed: {' '.join(f'{k}:{budget.get(k, chr(42))}' for k in sorted(allowed))}; "
                             f"taken so far: {' '.join(cell[1] for cell in new_cells)})")
        if new.is_state(name):
            if name in new_registers and name not in old_registers:
                memo[bit] = ("register", name, out_pin)
                return memo[bit]
            raise SystemExit(f"eco_patch.py: state element {name} ({kind}) is neither routed nor new")
        net = fresh("net")
        memo[bit] = ("new", net)
        new_nets.append(net)
        connections = {out_pin: ("new", net)}
        building.add(bit)
        for pin, input_bit in pins.items():
            if netlist_direction(kind, pin) == "input":
                connections[pin] = implement(input_bit)
        building.discard(bit)
        new_cells.append((fresh("cell"), kind, connections))
        return memo[bit]

    nonlocal_ties = [0]
    nonlocal_inverters = [0]
    resubstituted = [0]

    # Gates that a copy of a net would need, counted as a tree
    cost_memo = {}

    def cost(bit):
        if bit in cost_memo:
            return cost_memo[bit]
        cost_memo[bit] = 10 ** 6
        signature = new_value[bit] if not isinstance(bit, str) else 0
        if isinstance(bit, str) or signature in (0, MASK) or signature in by_value:
            result = 0
        elif (~signature & MASK) in by_value:
            result = 1
        elif bit not in new.driver or new.is_state(new.driver[bit][0]):
            result = 0
        else:
            name, _ = new.driver[bit]
            kind, pins = new.cells[name]
            result = 1 + sum(cost(b) for p, b in pins.items() if netlist_direction(kind, p) == "input")
            if BUFFERS.match(kind):
                result -= 1
        cost_memo[bit] = min(result, 10 ** 6)
        return cost_memo[bit]

    # Gates that a copy of a net would need, each counted once
    def distinct_cost(bit):
        seen = set()
        stack = [bit]
        gates = 0
        while stack:
            current = stack.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            if current in memo:
                continue
            signature = new_value[current]
            if signature in (0, MASK) or signature in by_value:
                continue
            if (~signature & MASK) in by_value:
                gates += 1
                continue
            driver = new.driver.get(current)
            if driver is None or new.is_state(driver[0]):
                continue
            kind, pins = new.cells[driver[0]]
            if not BUFFERS.match(kind):
                gates += 1
            stack.extend(b for p, b in pins.items() if netlist_direction(kind, p) == "input")
        return gates

    def cone(bit, limit=4000):
        seen = []
        stack = [bit]
        visited = set()
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in visited or isinstance(current, str):
                continue
            visited.add(current)
            seen.append(current)
            driver = new.driver.get(current)
            if driver is None or new.is_state(driver[0]):
                continue
            kind, pins = new.cells[driver[0]]
            stack.extend(b for p, b in pins.items() if netlist_direction(kind, p) == "input")
        return seen

    # Two-input patches at a data pin: the new next state as a gate of the
    # routed one and one net of the new netlist, written as
    # (cell, pin of the routed net, pin of the new net, output pin, function).
    patch_gates = [
        ("sg13g2_and2_1", "A", "B", "X", lambda a, b: a & b),
        ("sg13g2_or2_1", "A", "B", "X", lambda a, b: a | b),
        ("sg13g2_xor2_1", "A", "B", "X", lambda a, b: a ^ b),
        ("sg13g2_nor2b_1", "B_N", "A", "Y", lambda a, b: a & ~b & MASK),
        ("sg13g2_nand2b_1", "A_N", "B", "Y", lambda a, b: (a | ~b) & MASK),
    ]
    # A multiplexer that forces the pin to a tie where the new net is high
    constant_gates = [
        ("sg13g2_mux2_1", "A0", "S", "X", lambda a, b: a & ~b & MASK, {"A1": "0"}, False),
        ("sg13g2_mux2_1", "A0", "S", "X", lambda a, b: (a | b) & MASK, {"A1": "1"}, False),
    ]
    # A gate on the inverted routed net, through a new inverter
    inverted_gates = [
        ("sg13g2_nor2_1", "A", "B", "Y", lambda a, b: a & ~b & MASK, {}, True),
    ]

    new_by_value = {}
    new_port_bits = {bit for direction, bit in new.ports.values()}
    for bit, signature in new_value.items():
        if isinstance(bit, str) or bit not in new.driver or bit in new_port_bits:
            continue
        if new.is_state(new.driver[bit][0]):
            continue
        new_by_value.setdefault(signature, []).append(bit)

    def data_patch(name, pin):
        """A gate on the routed data net and one new net, or None."""
        new_bit = new_registers[name][1][pin]
        old_bit = old_registers[name][1][pin]
        target = new_value[new_bit]
        routed = old_value[old_bit]
        best = None
        # Synthesis can leave a kept net without loads and build its
        # function again inside the cone, so the exact difference is also
        # looked up across the netlist, among nets of the same sources.
        outside = ~new_support.get(new_bit, 0)
        for bit in new_by_value.get(routed ^ target, []):
            if usable("sg13g2_xor2_1") and new_support.get(bit, 0) & outside == 0:
                candidate = (1 + distinct_cost(bit), bit, "sg13g2_xor2_1", "A", "B", "X")
                if best is None or candidate[0] < best[0]:
                    best = candidate
        # the routed net's inverse, where the routed netlist has it already
        inverse_names = routed_match(~routed & MASK, old_support.get(old_bit, 0))
        for bit in cone(new_bit):
            signature = new_value[bit]
            for cell, routed_pin, new_pin, out_pin, function in patch_gates:
                if usable(cell) and function(routed, signature) == target:
                    candidate = (1 + distinct_cost(bit), bit, cell, routed_pin, new_pin, out_pin)
                    if best is None or candidate[0] < best[0]:
                        best = candidate
            for cell, routed_pin, new_pin, out_pin, function, constants, inverted in inverted_gates:
                if inverse_names and usable(cell) and function(routed, signature) == target:
                    candidate = (1 + distinct_cost(bit), ("cone", bit, inverse_names), cell, routed_pin, new_pin,
                                 out_pin)
                    if best is None or candidate[0] < best[0]:
                        best = candidate
        # The difference between the routed and the new next state, built by
        # one gate from nets of the routed cone, patches the pin with a
        # second gate, and pins with the same difference share the first.
        if best is None or best[0] > 2:
            difference = routed ^ target
            if difference not in difference_memo:
                # A constant bit that was 0 leaves its decode out of the pin's
                # own cone, so the cones of every changed data pin and of the
                # other bits of the same register are offered.
                stem = re.sub(r"\[\d+\]", "[]", name)
                siblings = [other for other in old_registers if re.sub(r"\[\d+\]", "[]", other) == stem]
                starts = [old_bit] + [old_registers[other][1]["D"] for other in
                                      [entry[0] for entry in changed] + siblings
                                      if "D" in old_registers.get(other, (None, {}))[1]]
                pool_bits = dict.fromkeys(bit for start in starts for bit in old_cone(start))
                pool = [(bit, old_value[bit], 0) for bit in pool_bits
                        if bit in old_value and bit in by_value.get(old_value[bit], [])]
                difference_memo[difference] = resubstitute(new_bit, difference, pool)
            built = difference_memo[difference]
            if built is not None:
                shared = 1 if difference in difference_nets else 2
                pending = 0 if difference in difference_nets else 1
                gates = [gate + ({}, False) for gate in patch_gates] + constant_gates + inverted_gates
                for cell, routed_pin, new_pin, out_pin, function, constants, inverted in gates:
                    extra = pending if cell == built[0] else 0
                    new_inverter = inverted and not inverse_names
                    if not usable(cell, extra) or (new_inverter and not usable("sg13g2_inv_1")):
                        continue
                    if function(routed, difference) == target:
                        candidate = (shared + int(new_inverter) + spread.get(cell, 0) / 10,
                                     ("difference", difference, constants, inverted),
                                     cell, routed_pin, new_pin, out_pin)
                        if best is None or candidate[0] < best[0]:
                            best = candidate
        # The patch keeps the routed cone, so it is taken unless its own new
        # gates outnumber those of a copy. On spares it is always taken,
        # since it needs fewer kinds of gate than a copy.
        if best is None or (allowed is None and best[0] > distinct_cost(new_bit)):
            return None
        spread[best[2]] = spread.get(best[2], 0) + 1
        return best

    # Nets of the routed fan-in of a pin, nearest first
    def old_cone(bit, limit=3000):
        seen = []
        queue = [bit]
        visited = set()
        while queue and len(seen) < limit:
            current = queue.pop(0)
            if current in visited or isinstance(current, str):
                continue
            visited.add(current)
            seen.append(current)
            driver = old.driver.get(current)
            if driver is None or old.is_state(driver[0]):
                continue
            kind, pins = old.cells[driver[0]]
            queue.extend(b for p, b in sorted(pins.items()) if netlist_direction(kind, p) == "input")
        return seen

    difference_memo = {}
    difference_nets = {}
    # a master already taken counts a little more, so that equal patches
    # spread over the spare masters
    spread = {}

    def difference_net(difference):
        if difference not in difference_nets:
            cell, inputs, out_pin = difference_memo[difference]
            net = fresh("net")
            new_nets.append(net)
            connections = {out_pin: ("new", net)}
            connections.update(inputs)
            new_cells.append((fresh("difference"), cell, connections))
            difference_nets[difference] = ("new", net)
        return difference_nets[difference]

    # registers whose next state changed, then new ones
    reconnect = []
    patched_pins = 0
    # Pins that fewer gate forms can patch choose first, so that a set bit,
    # which no AND form serves, still finds its OR or XOR spare.
    def forms(name):
        if "D" not in dict.fromkeys(changed_pins[name]):
            return 0
        routed = old_value[old_registers[name][1]["D"]]
        target = new_value[new_registers[name][1]["D"]]
        gates = [gate[:5] for gate in patch_gates] + [gate[:5] for gate in constant_gates + inverted_gates]
        return sum(1 for gate in gates if gate[4](routed, routed ^ target) == target)

    changed_pins = dict(changed)
    patch_memo = {}
    pin_patches = {}
    for name, differs in sorted(changed, key=lambda entry: (forms(entry[0]), entry[0])):
        pins = new_registers[name][1]
        for pin in differs:
            patch = None
            if pin == "D":
                # a pin on the same routed net with the same new function
                # takes the same patch
                same = (old.net_name(old_registers[name][1][pin]), new_value[pins[pin]])
                if same not in pin_patches:
                    pin_patches[same] = data_patch(name, pin)
                patch = pin_patches[same]
            if patch is None:
                before = len(new_cells)
                reconnect.append((name, pin, implement(pins[pin])))
                print(f"eco_patch.py: {name} {pin} copied with {len(new_cells) - before} gates")
                continue
            _, bit, cell, routed_pin, new_pin, out_pin = patch
            connections = {}
            routed_net = old.net_name(old_registers[name][1][pin])
            routed_side = ("old", [routed_net])
            inverse_names = routed_match(~old_value[old_registers[name][1][pin]] & MASK,
                                         old_support.get(old_registers[name][1][pin], 0))
            if isinstance(bit, tuple) and bit[0] == "cone":
                partner = implement(bit[1])
                routed_side = ("old", bit[2])
            elif isinstance(bit, tuple):
                partner = difference_net(bit[1])
                for constant_pin, value in bit[2].items():
                    connections[constant_pin] = implement(value)
                if bit[3] and inverse_names:
                    routed_side = ("old", inverse_names)
                elif bit[3]:
                    inverted_net = fresh("net")
                    new_nets.append(inverted_net)
                    new_cells.append((fresh("inv"), "sg13g2_inv_1", {"A": routed_side, "Y": ("new", inverted_net)}))
                    routed_side = ("new", inverted_net)
            else:
                partner = implement(bit)
            # pins with the same patch (two synchronizers of one reset) share its gate
            key = (cell, repr(routed_side), repr(partner), repr(sorted(connections.items())))
            if key not in patch_memo:
                net = fresh("net")
                new_nets.append(net)
                connections.update({routed_pin: routed_side, new_pin: partner, out_pin: ("new", net)})
                new_cells.append((fresh("patch"), cell, connections))
                patch_memo[key] = net
            reconnect.append((name, pin, ("new", patch_memo[key])))
            patched_pins += 1
    print(f"eco_patch.py: {patched_pins} data pins patched by one gate on their routed net, "
          f"{len(new_cells)} gates for the changed registers")
    new_register_cells = []
    cone_sizes = []
    for name in added:
        kind, pins = new_registers[name]
        connections = {}
        before = len(new_cells)
        for pin, bit in pins.items():
            direction = netlist_direction(kind, pin)
            if pin == "CLK":
                connections[pin] = ("clock", new.net_name(bit))
            elif direction == "input":
                connections[pin] = implement(bit)
        cone_sizes.append((len(new_cells) - before, name))
        new_register_cells.append((name, kind, connections))
    for name in added:
        kind, pins = new_registers[name]
        for pin, bit in pins.items():
            if netlist_direction(kind, pin) == "output":
                if bit in new.loads or any(d == "output" and b == bit for d, b in new.ports.values()):
                    memo.setdefault(bit, ("register", name, pin))

    # routed gates left without a load, where the copy's own loads count
    reused = set()
    bit_of = {}
    for bit in old.driver:
        bit_of[old.net_name(bit)] = bit

    def note_reused(value):
        if value[0] == "old":
            reused.add(bit_of[value[1][0]])

    for _, _, connections in new_register_cells + new_cells:
        for value in connections.values():
            note_reused(value)
    for _, _, value in reconnect:
        note_reused(value)
    dropped_loads = {}
    for name, pin, _ in reconnect:
        bit = old_registers[name][1][pin]
        dropped_loads.setdefault(bit, set()).add((name, pin))
    live_loads = {}
    for bit, loads in old.loads.items():
        live_loads[bit] = {(cell, pin) for cell, pin in loads
                           if old.cells[cell][0] != "sg13g2_antennanp"}
    output_bits = {bit for direction, bit in old.ports.values() if direction == "output"}
    for bit, loads in dropped_loads.items():
        live_loads[bit] -= loads
    dead = set()
    for name in removed_registers:
        dead.add(name)
    for bit in reused:
        live_loads.setdefault(bit, set()).add(("eco", "copy"))
    work = [bit for bit in dropped_loads]
    for name in removed_registers:
        kind, pins = old.cells[name]
        for pin, bit in pins.items():
            if netlist_direction(kind, pin) == "input" and not isinstance(bit, str):
                live_loads.get(bit, set()).discard((name, pin))
                work.append(bit)
    while work:
        bit = work.pop()
        if live_loads.get(bit) or bit in output_bits or bit not in old.driver:
            continue
        cell, _ = old.driver[bit]
        if cell in dead or old.is_state(cell):
            continue
        kind, pins = old.cells[cell]
        outputs = [b for p, b in pins.items() if netlist_direction(kind, p) == "output"]
        if any(live_loads.get(b) or b in output_bits for b in outputs):
            continue
        dead.add(cell)
        for pin, input_bit in pins.items():
            if netlist_direction(kind, pin) == "input" and not isinstance(input_bit, str):
                live_loads.get(input_bit, set()).discard((cell, pin))
                work.append(input_bit)
    # diodes on nets that lost every other load
    dead_bits = set()
    for cell in dead:
        kind, pins = old.cells[cell]
        for pin, bit in pins.items():
            if netlist_direction(kind, pin) == "output":
                dead_bits.add(bit)
    for bit in dropped_loads:
        if not live_loads.get(bit) and bit not in output_bits:
            dead_bits.add(bit)
    for bit in dead_bits:
        for cell, pin in old.loads.get(bit, []):
            if old.cells[cell][0] == "sg13g2_antennanp":
                dead.add(cell)

    # alternatives whose driver was swept are dropped
    def alive(value):
        if value[0] != "old":
            return value
        names = [name for name in value[1] if old.driver[bit_of[name]][0] not in dead]
        return ("old", names)

    new_register_cells = [(n, k, {p: alive(v) for p, v in c.items()}) for n, k, c in new_register_cells]
    new_cells = [(n, k, {p: alive(v) for p, v in c.items()}) for n, k, c in new_cells]
    reconnect = [(n, p, alive(v)) for n, p, v in reconnect]

    # clock leaves and scan enables of each domain, from the registers that
    # both netlists hold
    leaves = {}
    scan_enables = {}
    for name, (kind, pins) in new_registers.items():
        if name not in old_registers:
            continue
        clock = new.net_name(pins["CLK"])
        old_pins = old_registers[name][1]
        leaves.setdefault(clock, set()).add(old.net_name(old_pins["CLK"]))
        if "SCE" in old_pins and not isinstance(old_pins["SCE"], str):
            scan_enables.setdefault(clock, set()).add(old.net_name(old_pins["SCE"]))

    # The copy must be free of combinational loops among its own gates
    drives = {}
    for name, kind, connections in new_cells:
        outputs = [value[1] for pin, value in connections.items()
                   if value[0] == "new" and netlist_direction(kind, pin) == "output"]
        inputs = [value[1] for pin, value in connections.items()
                  if value[0] == "new" and netlist_direction(kind, pin) == "input"]
        for output in outputs:
            drives[output] = inputs
    state = {}
    for start in drives:
        stack = [(start, iter(drives.get(start, [])))]
        state[start] = 1
        while stack:
            net, children = stack[-1]
            child = next(children, None)
            if child is None:
                state[net] = 2
                stack.pop()
            elif state.get(child) == 1:
                raise SystemExit(f"eco_patch.py: the copy has a combinational loop through {child}")
            elif child not in state:
                state[child] = 1
                stack.append((child, iter(drives.get(child, []))))

    return {"alias": alias, "old_registers": old_registers, "new_registers": new_registers, "changed": changed, "added": added, "removed_registers": removed_registers, "new_nets": new_nets, "new_register_cells": new_register_cells, "new_cells": new_cells, "reconnect": reconnect, "dead": dead, "bit_of": bit_of, "leaves": leaves, "scan_enables": scan_enables, "cone_sizes": cone_sizes, "nonlocal_inverters": nonlocal_inverters, "nonlocal_ties": nonlocal_ties, "resubstituted": resubstituted}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist, Yosys JSON")
    parser.add_argument("--new", required=True, help="resynthesized netlist, Yosys JSON")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_change")
    parser.add_argument("--scan-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--work", required=True, help="folder for the proof's netlists")
    parser.add_argument("--counterexamples", help="patterns of an earlier run, JSON")
    parser.add_argument("--masters", help="the only masters that new gates may use, as a list")
    arguments = parser.parse_args()

    if arguments.counterexamples:
        COUNTEREXAMPLES.extend(json.load(open(arguments.counterexamples)))
    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    for netlist in (old, new):
        for kind, directions in netlist.directions.items():
            DIRECTIONS.setdefault(kind, {}).update(directions)

    # Signatures only suggest a patch. Each round is proved against the new
    # netlist, and a counterexample joins the patterns of the next round.
    for round_index in range(PROOF_ROUNDS):
        patch = derive(arguments, library, old, new)
        failures = prove(patch, old, new, library, arguments.work)
        if not failures:
            print(f"eco_patch.py: patch proved equal to the new netlist in round {round_index + 1}")
            break
        print(f"eco_patch.py: round {round_index + 1} differs, {len(failures)} counterexamples added")
        COUNTEREXAMPLES.extend(failures)
        if len(COUNTEREXAMPLES) > WIDTH // 2:
            raise SystemExit(f"eco_patch.py: {len(COUNTEREXAMPLES)} counterexamples, more than the patterns hold")
        json.dump(COUNTEREXAMPLES, open(f"{arguments.work}/proof_counterexamples.json", "w"), indent=0)
    else:
        raise SystemExit(f"eco_patch.py: no proved patch after {PROOF_ROUNDS} rounds")
    proof_rounds = round_index + 1
    (alias, old_registers, new_registers, changed, added, removed_registers, new_nets, new_register_cells,
     new_cells, reconnect, dead, bit_of, leaves, scan_enables, cone_sizes, nonlocal_inverters, nonlocal_ties,
     resubstituted) = (patch[name] for name in ("alias", "old_registers", "new_registers", "changed", "added", "removed_registers", "new_nets", "new_register_cells", "new_cells", "reconnect", "dead", "bit_of", "leaves", "scan_enables", "cone_sizes", "nonlocal_inverters", "nonlocal_ties", "resubstituted"))

    # ------------------------------------------------------------------------
    # Tcl
    # ------------------------------------------------------------------------

    def esc(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def tcl_list(items):
        return "{" + " ".join("{" + item + "}" for item in items) + "}"

    def connection(value):
        if value[0] == "old":
            return f"old {tcl_list(value[1])}"
        if value[0] == "new":
            return f"new {{{value[1]}}}"
        if value[0] == "register":
            return f"register {{{esc(value[1])}}} {value[2]}"
        return f"clock {{{value[1]}}}"

    out = []
    out.append("# generated by flow/eco_patch.py")
    for net in new_nets:
        out.append(f"eco_net {{{net}}}")
    for name, kind, connections in new_register_cells:
        out.append(f"eco_register {{{esc(name)}}} {arguments.scan_cell} {kind}")
    for name, kind, connections in new_cells:
        out.append(f"eco_cell {{{name}}} {kind}")
    for name, kind, connections in new_register_cells + new_cells:
        for pin, value in sorted(connections.items()):
            out.append(f"eco_connect {{{esc(name)}}} {pin} {connection(value)}")
    for name, pin, value in reconnect:
        out.append(f"eco_reconnect {{{esc(name)}}} {pin} {connection(value)}")
    for name, kind, connections in new_register_cells:
        clock = connections["CLK"][1]
        out.append(f"eco_clock {{{esc(name)}}} {{{clock}}} {tcl_list(sorted(leaves.get(clock, [])))} "
                   f"{tcl_list(sorted(scan_enables.get(clock, [])))}")
    for cell in sorted(dead):
        out.append(f"eco_remove {{{esc(cell)}}}")
    open(arguments.tcl, "w").write("\n".join(out) + "\n")

    report = []
    report.append(f"routed netlist      {len(old.cells)} cells, {len(old_registers)} registers")
    report.append(f"new netlist         {len(new.cells)} cells, {len(new_registers)} registers")
    report.append(f"changed registers   {len(changed)}")
    for name, differs in changed:
        report.append(f"  {name} {','.join(differs)}")
    report.append(f"new registers       {len(added)}")
    for name in added:
        report.append(f"  {name}")
    report.append(f"removed registers   {len(removed_registers)}")
    for name in removed_registers:
        report.append(f"  {name}")
    report.append(f"gates copied        {len(new_cells) - nonlocal_inverters[0] - nonlocal_ties[0]}")
    for size, name in sorted(cone_sizes, reverse=True)[:12]:
        report.append(f"  {size:5d} gates first copied for {name}")
    report.append(f"of them resubstituted {resubstituted[0]}")
    report.append(f"inverters added     {nonlocal_inverters[0]}")
    report.append(f"tie cells added     {nonlocal_ties[0]}")
    report.append(f"proof               equal to the new netlist after {proof_rounds} rounds, "
                  f"{len(COUNTEREXAMPLES)} counterexamples")
    masters = {}
    for name, kind, connections in new_register_cells + new_cells:
        masters[kind] = masters.get(kind, 0) + 1
    report.append(f"new cells by master {sum(masters.values())}")
    for kind in sorted(masters):
        report.append(f"  {kind:20s} {masters[kind]:4d}")
    report.append(f"routed cells swept  {len(dead)}")
    for cell in sorted(dead):
        report.append(f"  {cell} {old.cells[cell][0]}")
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
