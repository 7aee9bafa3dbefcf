#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# b0_synth_merge.py  B0 netlist from A0 synthesis and B0 cones
# ----------------------------------------------------------------------------

# A separate synthesis of the B0 RTL restructures XOR trees that B0 keeps
# from A0 (the CRC-24 state), and equivalence with B0's final netlist, which
# keeps A0's gates, leaves them undecided. The merge therefore starts from
# A0's synthesis and takes only the changed registers' cones from B0's.

import argparse
import os
import random
import re
import sys

# ============================================================================
# Changed registers
# ============================================================================

# Registers whose next state the B0 RTL changes, with every bit of a bus
# named by the bus alone. The merge stops unless this is exactly the set of
# registers whose B0 cone reads one of B0_ONLY_READS and whose A0 cone
# does not.
CHANGED_REGISTERS = [
    # fetch-first read grant, bank 0
    "arbiter.u_bank0.comb_req_q",
    "arbiter.u_bank0.comb_carrier_q",
    "arbiter.u_bank0.fetch_req_q",
    "arbiter.u_bank0.rr_state_q",
    "arbiter.u_bank0.carrier_turn_q",
    "arbiter.u_bank0.sb_rd_en_q",
    "arbiter.u_bank0.sb_rd_addr_q",
    "arbiter.u_bank0.stage_fetch_q[0]",
    "arbiter.u_bank0.stage_rmw_q[0]",
    "arbiter.u_bank0.u_queue0.count_q",
    "arbiter.u_bank0.u_queue0.read_pointer_q",
    "arbiter.u_bank0.u_queue1.count_q",
    "arbiter.u_bank0.u_queue1.read_pointer_q",

    # fetch-first read grant, bank 1
    "arbiter.u_bank1.comb_req_q",
    "arbiter.u_bank1.comb_carrier_q",
    "arbiter.u_bank1.fetch_req_q",
    "arbiter.u_bank1.rr_state_q",
    "arbiter.u_bank1.carrier_turn_q",
    "arbiter.u_bank1.sb_rd_en_q",
    "arbiter.u_bank1.sb_rd_addr_q",
    "arbiter.u_bank1.stage_fetch_q[0]",
    "arbiter.u_bank1.stage_rmw_q[0]",
    "arbiter.u_bank1.u_queue0.count_q",
    "arbiter.u_bank1.u_queue0.read_pointer_q",
    "arbiter.u_bank1.u_queue1.count_q",
    "arbiter.u_bank1.u_queue1.read_pointer_q",

    # fetch sequencer, which counts the grants
    "arbiter.u_fetch.active_q",
    "arbiter.u_fetch.offset_q",
    "arbiter.u_fetch.in_flight_q",
    "arbiter.u_fetch.tag_valid_q[0]",

    # feedback format select
    "dpcch.dual_format",
]

# Registers that A0 keeps for the B0 edit and whose outputs only the B0 RTL
# uses: the fetch priority and the secondary-carrier snapshot of each record.
B0_ONLY_READS = [
    "arbiter.fetch_priority_q",
    "dpcch.record_secondary_active",
]

# Width of the random comparison of next states, in vectors
RANDOM_VECTORS = 4096
RANDOM_SEED = 1


class MergeError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|\w+\[\d+:\d+\]|[{}();:,]|[^\s{}();:,"]+', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clocks = set()
        self.async_pins = set()
        self.sequential = False

    def data_pins(self):
        return sorted(self.inputs - self.clocks - self.async_pins)

    def function(self):
        """Output function of a single-output combinational cell, else None."""
        if self.sequential or len(self.outputs) != 1:
            return None
        return next(iter(self.outputs.values()))


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            tokens = [token for token in LIBERTY_TOKEN.findall(handle.read())
                      if not token.startswith("/*") and token != "\\\n"]
        stack = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else None

            # group end
            if token == "}":
                if not stack:
                    raise MergeError(f"{path}: unbalanced braces")
                stack.pop()
                index += 1

            # simple attribute, ended by a semicolon or the line
            elif following == ":":
                end = index + 2
                while end < len(tokens) and tokens[end] not in (";", "\n"):
                    end += 1
                value = " ".join(tokens[index + 2:end]).strip('"')
                liberty_attribute(cells, stack, token, value)
                index = end + 1

            # group or complex attribute
            elif following == "(" and token != "\n":
                close = tokens.index(")", index)
                arguments = [t.strip('"') for t in tokens[index + 2:close] if t not in (",", "\n")]
                after = close + 1
                while after < len(tokens) and tokens[after] == "\n":
                    after += 1
                if after < len(tokens) and tokens[after] == "{":
                    stack.append((token, arguments))
                    liberty_group(cells, stack)
                    index = after + 1
                else:
                    index = after + 1 if after < len(tokens) and tokens[after] == ";" else after
            else:
                index += 1
        if stack:
            raise MergeError(f"{path}: unbalanced braces")
    return cells


def liberty_cell(cells, stack):
    for kind, arguments in stack:
        if kind == "cell":
            return cells[arguments[0]]
    return None


def liberty_pin(stack):
    for kind, arguments in reversed(stack):
        if kind in ("pin", "bus"):
            return re.sub(r"\[.*\]$", "", arguments[0])
    return None


def liberty_group(cells, stack):
    kind, arguments = stack[-1]
    if kind == "cell":
        cells[arguments[0]] = Cell(arguments[0])
    elif kind in ("ff", "latch", "statetable"):
        cell = liberty_cell(cells, stack)
        if cell is not None:
            cell.sequential = True


def liberty_attribute(cells, stack, name, value):
    cell = liberty_cell(cells, stack)
    if cell is None:
        return
    if name == "clock_gating_integrated_cell":
        cell.sequential = True
    if stack[-1][0] in ("ff", "latch") and name in ("clear", "preset"):
        cell.async_pins.update(re.findall(r"[A-Za-z_]\w*", value))
    pin = liberty_pin(stack)
    if pin is None:
        return
    if name == "direction" and value == "input":
        cell.inputs.add(pin)
    elif name == "direction" and value == "output":
        cell.outputs.setdefault(pin, None)
    elif name == "function" and stack[-1][0] == "pin":
        cell.outputs[pin] = value
    elif name == "clock" and value == "true":
        cell.clocks.add(pin)


def liberty_expression(function, mask):
    """Python expression on integer bit vectors for a Liberty function."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", re.sub(r"(?<=[\w')])\s+(?=[\w!(])", "*", function.strip()))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise MergeError(f"unparsed Liberty function {function}")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"({mask} ^ {primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise MergeError(f"unparsed Liberty function {function}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = str(mask)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = f"pins[{token!r}]"
        else:
            raise MergeError(f"unparsed Liberty function {function}")
        while peek() == "'":
            take()
            result = f"({mask} ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&"):
            take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise MergeError(f"unparsed Liberty function {function}")
    return result


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_$][\w$]*"
                           r"|\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")


def identifier_text(name):
    return name if PLAIN_NAME.fullmatch(name) else "\\" + name + " "


def bit_text(bit):
    if bit in ("1'0", "1'1"):
        return "1'b" + bit[2]
    if " [" in bit:
        name, index = bit.split(" [")
        return identifier_text(name) + "[" + index
    return identifier_text(bit)


def bits_text(bits):
    if len(bits) == 1:
        return bit_text(bits[0])
    return "{ " + ", ".join(bit_text(bit) for bit in bits) + " }"


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = None
        self.pins = {}
        self.texts = {}


class Netlist:
    """One flat module of cell instances, as Yosys writes it."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.wires = {}
        self.wire_spans = {}
        self.instances = {}
        self.declarations_end = None
        self.module_end = None
        self.parse()

    def error(self, message):
        return MergeError(f"{self.path}: {message}")

    def parse(self):
        tokens = [(m.group(0), m.start(), m.end()) for m in NETLIST_TOKEN.finditer(self.text)
                  if not m.group(0).startswith(("//", "/*"))]
        self.tokens = tokens
        position = 0
        statement_start = None
        while position < len(tokens):
            token, start, end = tokens[position]
            if token.startswith("(*"):
                statement_start = start if statement_start is None else statement_start
                position += 1
                continue
            statement_start = start if statement_start is None else statement_start
            if token == "module":
                if self.declarations_end is not None:
                    raise self.error("more than one module")
                while tokens[position][0] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position = self.declaration(position, statement_start)
                self.declarations_end = tokens[position - 1][2]
            elif token == "endmodule":
                self.module_end = statement_start
                position += 1
            elif token == "assign":
                raise self.error(f"assign statement at offset {start} is not handled")
            elif re.fullmatch(r"\\\S+|[A-Za-z_$][\w$]*", token):
                position = self.instance(position, statement_start)
            else:
                raise self.error(f"unparsed text '{token}' at offset {start}")
            statement_start = None
        if self.module_end is None or self.declarations_end is None:
            raise self.error("no complete module")
        del self.tokens

    def declaration(self, position, statement_start):
        tokens = self.tokens
        kind = tokens[position][0]
        position += 1
        width = None
        if tokens[position][0] == "[":
            width = (int(tokens[position + 1][0]), int(tokens[position + 3][0]))
            position += 5
        names = []
        while True:
            names.append(tokens[position][0].lstrip("\\"))
            position += 1
            if tokens[position][0] == ";":
                break
            if tokens[position][0] != ",":
                raise self.error(f"unparsed declaration of {names[-1]}")
            position += 1
        for name in names:
            if kind == "wire":
                self.wires[name] = width
            else:
                self.ports[name] = (kind, width)
        if kind == "wire" and len(names) == 1:
            self.wire_spans[names[0]] = (statement_start, tokens[position][2])
        return position + 1

    def expression(self, position):
        tokens = self.tokens
        token = tokens[position][0]
        if token == "{":
            bits = []
            position += 1
            while tokens[position][0] != "}":
                part, position = self.expression(position)
                bits.extend(part)
                if tokens[position][0] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            size, value = token.split("'")
            if re.search(r"[xXzZ]", value):
                raise self.error(f"constant {token} is not handled")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            size = int(size) if size else 32
            return [f"1'{(number >> k) & 1}" for k in reversed(range(size))], position + 1
        name = token.lstrip("\\")
        position += 1
        if tokens[position][0] == "[":
            high = int(tokens[position + 1][0])
            low = high
            if tokens[position + 2][0] == ":":
                low = int(tokens[position + 3][0])
                position += 5
            else:
                position += 3
            if self.width(name) is None:
                raise self.error(f"net {name} is not declared as a vector")
            step = -1 if high >= low else 1
            return [f"{name} [{k}]" for k in range(high, low + step, step)], position
        if name not in self.wires and name not in self.ports:
            raise self.error(f"net {name} is not declared")
        width = self.width(name)
        if width is None:
            return [name], position
        step = -1 if width[0] >= width[1] else 1
        return [f"{name} [{k}]" for k in range(width[0], width[1] + step, step)], position

    def width(self, name):
        if name in self.wires:
            return self.wires[name]
        return self.ports.get(name, (None, None))[1]

    def instance(self, position, statement_start):
        tokens = self.tokens
        cell = tokens[position][0]
        name = tokens[position + 1][0].lstrip("\\")
        if tokens[position + 2][0] != "(":
            raise self.error(f"unparsed instance {name}")
        instance = Instance(cell, name, statement_start)
        position += 3
        while tokens[position][0] == ".":
            pin = tokens[position + 1][0]
            if tokens[position + 2][0] != "(":
                raise self.error(f"unparsed pin {pin} of {name}")
            if tokens[position + 3][0] == ")":
                bits, text = [], ""
                position += 4
            else:
                text_start = tokens[position + 3][1]
                bits, position = self.expression(position + 3)
                text = self.text[text_start:tokens[position - 1][2]]
                if tokens[position - 1][0].startswith("\\"):
                    text += " "
                if tokens[position][0] != ")":
                    raise self.error(f"unparsed connection {pin} of {name}")
                position += 1
            instance.pins[pin] = bits
            instance.texts[pin] = text
            if tokens[position][0] == ",":
                position += 1
        if tokens[position][0] != ")" or tokens[position + 1][0] != ";":
            raise self.error(f"unparsed instance {name}")
        instance.end = tokens[position + 1][2]
        if name in self.instances:
            raise self.error(f"instance {name} appears twice")
        self.instances[name] = instance
        return position + 2


# ============================================================================
# Connectivity
# ============================================================================

def register_name(instance_name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance_name)


def port_bits(name, width):
    if width is None:
        return [name]
    return [f"{name} [{k}]" for k in range(min(width), max(width) + 1)]


class Graph:
    """Drivers and loads of every bit, with the pin directions of Liberty."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.ties = {}
        for name, (kind, width) in netlist.ports.items():
            for bit in port_bits(name, width):
                if kind == "input":
                    self.drivers[bit] = ("port", bit, 0)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, 0))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise netlist.error(f"cell {instance.cell} of {instance.name} is in no Liberty file")
            if cell.sequential:
                base = register_name(instance.name)
                if base in self.registers:
                    raise netlist.error(f"register {base} appears twice")
                self.registers[base] = instance
            if not cell.inputs and cell.function() in ("0", "1"):
                for bits in instance.pins.values():
                    self.ties.setdefault(cell.function(), bits[0] if bits else None)
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(reversed(bits)):
                    if bit.startswith("1'"):
                        continue
                    if pin in cell.outputs:
                        if bit in self.drivers:
                            raise netlist.error(f"{bit} has two drivers")
                        self.drivers[bit] = (instance.name, pin, index)
                    elif pin in cell.inputs:
                        self.loads.setdefault(bit, []).append((instance.name, pin, index))
                    else:
                        raise netlist.error(f"{instance.cell} has no pin {pin}")

    def cell(self, instance_name):
        return self.cells[self.netlist.instances[instance_name].cell]

    def is_gate(self, instance_name):
        if instance_name == "port":
            return False
        cell = self.cell(instance_name)
        return bool(cell.inputs) and cell.function() is not None

    def tie_value(self, instance_name):
        if instance_name == "port":
            return None
        cell = self.cell(instance_name)
        return cell.function() if not cell.inputs and cell.function() in ("0", "1") else None

    def gate_inputs(self, instance_name):
        instance = self.netlist.instances[instance_name]
        return [bit for pin in self.cell(instance_name).inputs for bit in instance.pins.get(pin, [])]

    def cone(self, bits):
        """Gates and leaf bits behind the bits, up to registers, macros, ports and ties."""
        gates = set()
        leaves = set()
        seen = set()
        pending = list(bits)
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit.startswith("1'"):
                leaves.add(bit)
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                raise self.netlist.error(f"{bit} has no driver")
            if self.is_gate(driver[0]):
                gates.add(driver[0])
                pending.extend(self.gate_inputs(driver[0]))
            else:
                leaves.add(bit)
        return gates, leaves

    def fanout(self, bits):
        """Bits that the bits reach through gates."""
        reached = set()
        pending = list(bits)
        while pending:
            bit = pending.pop()
            if bit in reached:
                continue
            reached.add(bit)
            for load in self.loads.get(bit, []):
                if self.is_gate(load[0]):
                    instance = self.netlist.instances[load[0]]
                    for pin in self.cell(load[0]).outputs:
                        pending.extend(instance.pins.get(pin, []))
        return reached

    def data_bits(self, register_base):
        register = self.registers[register_base]
        return {pin: register.pins.get(pin, []) for pin in self.cells[register.cell].data_pins()}

    def output_bits(self, register_bases):
        bits = set()
        for base in register_bases:
            register = self.registers[base]
            for pin in self.cells[register.cell].outputs:
                bits.update(register.pins.get(pin, []))
        return bits

    def leaf_key(self, bit):
        """Name of a leaf that holds in both netlists."""
        if bit.startswith("1'"):
            return ("constant", bit)
        driver = self.drivers[bit]
        if driver[0] == "port":
            return ("port", bit)
        tie = self.tie_value(driver[0])
        if tie is not None:
            return ("constant", "1'" + tie)
        return ("pin", register_name(driver[0]), driver[1], driver[2])

    def leaf_bit(self, key):
        if key[0] == "port":
            return key[1] if key[1] in self.drivers else None
        if key[0] == "constant":
            return self.ties.get(key[1][2])
        instance = self.registers.get(key[1]) or self.netlist.instances.get(key[1])
        if instance is None:
            return None
        bits = list(reversed(instance.pins.get(key[2], [])))
        return bits[key[3]] if key[3] < len(bits) else None


# ============================================================================
# Checks of the list
# ============================================================================

def match_registers(graph, entries):
    chosen = set()
    for entry in entries:
        pattern = re.compile(re.escape(entry) + r"(\[\d+\])?")
        found = {name for name in graph.registers if pattern.fullmatch(name)}
        if not found:
            raise graph.netlist.error(f"listed register {entry} is not found")
        chosen |= found
    return chosen


def readers(graph, sources):
    """Registers whose data cone reads one of the source registers."""
    reached = graph.fanout(graph.output_bits(sources))
    return {name for name in graph.registers
            if any(bit in reached for bits in graph.data_bits(name).values() for bit in bits)}


def other_readers(graph, sources):
    """Outputs and macro pins that read one of the source registers."""
    found = set()
    for bit in graph.fanout(graph.output_bits(sources)):
        for load in graph.loads.get(bit, []):
            if load[0] == "port":
                found.add(f"output {load[1]}")
            elif not graph.is_gate(load[0]) and not graph.cell(load[0]).sequential:
                found.add(f"{load[0]}/{load[1]}")
    return found


def simulator(graph, values, mask):
    """Values of every bit for random leaves, gates in topological order."""
    state = {}
    for bit, driver in graph.drivers.items():
        if not graph.is_gate(driver[0]):
            state[bit] = values(graph.leaf_key(bit))
    state["1'0"] = 0
    state["1'1"] = mask
    functions = {}
    for name in graph.netlist.instances:
        cell = graph.cell(name)
        if graph.is_gate(name) and cell.name not in functions:
            functions[cell.name] = eval("lambda pins: " + liberty_expression(cell.function(), mask))

    def value(bit):
        pending = [bit]
        while pending:
            top = pending[-1]
            if top in state:
                pending.pop()
                continue
            driver = graph.drivers.get(top)
            if driver is None:
                raise graph.netlist.error(f"{top} has no driver")
            instance = graph.netlist.instances[driver[0]]
            missing = [b for b in graph.gate_inputs(driver[0]) if b not in state]
            if missing:
                if len(pending) > len(graph.drivers):
                    raise graph.netlist.error(f"combinational loop through {top}")
                pending.extend(missing)
                continue
            cell = graph.cell(driver[0])
            pins = {pin: state[instance.pins[pin][0]] for pin in cell.inputs}
            state[top] = functions[cell.name](pins)
            pending.pop()
        return state[bit]

    return value


def differing_registers(first, second, registers):
    """Registers whose data pins differ between two netlists on random leaves."""
    generator = random.Random(RANDOM_SEED)
    mask = (1 << RANDOM_VECTORS) - 1
    drawn = {}

    def values(key):
        if key[0] == "constant":
            return mask if key[1] == "1'1" else 0
        if key not in drawn:
            drawn[key] = generator.getrandbits(RANDOM_VECTORS)
        return drawn[key]

    first_value = simulator(first, values, mask)
    second_value = simulator(second, values, mask)
    found = set()
    for name in registers:
        first_pins = first.data_bits(name)
        for pin, bits in second.data_bits(name).items():
            if len(bits) != len(first_pins.get(pin, [])):
                raise MergeError(f"register {name} has different pins in the two netlists")
            if any(first_value(a) != second_value(b) for a, b in zip(first_pins[pin], bits)):
                found.add(name)
    return found


# ============================================================================
# Merge
# ============================================================================

def copied_name(name):
    """Scalar net or instance name of a copy, vector bits included."""
    name = name.replace(" [", "[")
    return "b0_synth" + name if name.startswith("_") else "b0_synth_" + name


def line_span(text, start, end):
    """The whole lines from start to end, newline included."""
    first = text.rfind("\n", 0, start) + 1
    last = text.find("\n", end)
    return first, len(text) if last < 0 else last + 1


def merge(a0_graph, b0_graph, changed):
    """Edits of the A0 text that give the changed registers their B0 cones."""
    a0 = a0_graph.netlist
    b0 = b0_graph.netlist
    edits = []

    # B0 cones and their leaves in A0
    roots = {(name, pin): bits for name in sorted(changed) for pin, bits in b0_graph.data_bits(name).items()}
    gates, leaves = b0_graph.cone([bit for bits in roots.values() for bit in bits])
    leaf_map = {}
    for bit in leaves:
        key = b0_graph.leaf_key(bit)
        mapped = a0_graph.leaf_bit(key)
        if mapped is None:
            raise MergeError(f"cone leaf {bit} ({' '.join(map(str, key))}) of the B0 netlist is not found in A0")
        leaf_map[bit] = mapped

    new_wires = set()

    def mapped_bit(bit):
        if bit in leaf_map:
            return leaf_map[bit]
        if bit.startswith("1'"):
            return bit
        new_wires.add(copied_name(bit))
        return copied_name(bit)

    # copied gates, in B0 file order
    copied = []
    for name in sorted(gates, key=lambda gate: b0.instances[gate].start):
        instance = b0.instances[name]
        if copied_name(name) in a0.instances:
            raise MergeError(f"instance name {copied_name(name)} is taken in A0")
        connections = ",\n".join(f"    .{pin}({bits_text([mapped_bit(bit) for bit in bits])})"
                                 for pin, bits in instance.pins.items())
        copied.append(f"  {instance.cell} {identifier_text(copied_name(name))} (\n{connections}\n  );\n")
    for wire in new_wires:
        if wire in a0.wires or wire in a0.ports:
            raise MergeError(f"net name {wire} is taken in A0")

    # data pins of the changed registers
    loads = {bit: list(entries) for bit, entries in a0_graph.loads.items()}
    old_bits = set()
    for name in sorted(changed):
        register = a0_graph.registers[name]
        texts = dict(register.texts)
        for pin in b0_graph.data_bits(name):
            for bit in register.pins[pin]:
                old_bits.add(bit)
                loads[bit] = [load for load in loads.get(bit, []) if load[:2] != (register.name, pin)]
            new_bits = [mapped_bit(bit) for bit in roots[(name, pin)]]
            for bit in new_bits:
                loads.setdefault(bit, []).append((register.name, pin, 0))
            texts[pin] = bits_text(new_bits)
        connections = ",\n".join(f"    .{pin}({text})" for pin, text in texts.items())
        statement = a0.text[register.start:register.end]
        head = statement[:statement.index(register.cell)]
        edits.append((register.start, register.end,
                      f"{head}{register.cell} {identifier_text(register.name)} (\n{connections}\n  );"))

    # A0 gates left without loads
    removed = set()
    pending = sorted(bit for bit in old_bits if not bit.startswith("1'"))
    while pending:
        bit = pending.pop()
        driver = a0_graph.drivers.get(bit)
        if driver is None or driver[0] in removed or not a0_graph.is_gate(driver[0]) or loads.get(bit):
            continue
        removed.add(driver[0])
        edits.append(line_span(a0.text, a0.instances[driver[0]].start, a0.instances[driver[0]].end) + ("",))
        wire = next(iter(a0.instances[driver[0]].pins[driver[1]]))
        if wire in a0.wire_spans:
            edits.append(line_span(a0.text, *a0.wire_spans[wire]) + ("",))
        for input_bit in a0_graph.gate_inputs(driver[0]):
            loads[input_bit] = [load for load in loads.get(input_bit, []) if load[0] != driver[0]]
            pending.append(input_bit)

    # new nets after the declarations, new gates before endmodule
    declarations = "".join(f"\n  wire {identifier_text(wire)};" for wire in sorted(new_wires))
    edits.append((a0.declarations_end, a0.declarations_end, declarations))
    edits.append((a0.module_end, a0.module_end, "".join(copied)))
    return edits, len(copied), removed


def apply_edits(text, edits):
    pieces = []
    cursor = 0
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        if start < cursor:
            raise MergeError(f"overlapping edits at offset {start}")
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="A0 synthesis with the B0 cones of the changed registers")
    parser.add_argument("--a0", required=True, help="A0 synthesized netlist")
    parser.add_argument("--b0", required=True, help="B0 synthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell and macro")
    parser.add_argument("--output", help="merged netlist")
    parser.add_argument("--candidates", action="store_true",
                        help="print the registers that read B0_ONLY_READS in B0 alone, and stop")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        a0_graph = Graph(Netlist(args.a0), cells)
        b0_graph = Graph(Netlist(args.b0), cells)
        if set(a0_graph.registers) != set(b0_graph.registers):
            only_a0 = sorted(set(a0_graph.registers) - set(b0_graph.registers))
            only_b0 = sorted(set(b0_graph.registers) - set(a0_graph.registers))
            raise MergeError(f"the netlists differ in registers: A0 only {only_a0[:5]}, B0 only {only_b0[:5]}")

        # registers that read B0-only registers in B0 alone
        sources_a0 = match_registers(a0_graph, B0_ONLY_READS)
        sources_b0 = match_registers(b0_graph, B0_ONLY_READS)
        candidates = readers(b0_graph, sources_b0) - readers(a0_graph, sources_a0)
        if args.candidates:
            print("\n".join(sorted(candidates)))
            return 0

        # the list against both netlists
        changed = match_registers(b0_graph, CHANGED_REGISTERS)
        if changed != match_registers(a0_graph, CHANGED_REGISTERS):
            raise MergeError("the listed registers match different bits in A0 and B0")
        if changed != candidates:
            raise MergeError(f"the list differs from the registers that read {', '.join(B0_ONLY_READS)} in B0 "
                             f"alone: not listed {sorted(candidates - changed)[:8]}, "
                             f"listed but not reading {sorted(changed - candidates)[:8]}")
        outside = other_readers(b0_graph, sources_b0) - other_readers(a0_graph, sources_a0)
        if outside:
            raise MergeError(f"outputs and macro pins are not merged, and these read B0-only registers: "
                             f"{sorted(outside)[:8]}")
        differing = differing_registers(a0_graph, b0_graph, sorted(b0_graph.registers))
        if differing - changed:
            raise MergeError(f"{len(differing - changed)} unlisted registers differ between A0 and B0 "
                             f"on random leaves: {sorted(differing - changed)[:8]}")

        if not args.output:
            raise MergeError("no --output given")
        edits, copied, removed = merge(a0_graph, b0_graph, changed)
        header = (f"// Generated by flow/b0_synth_merge.py: the A0 synthesis ({os.path.basename(args.a0)}) with the\n"
                  f"// cones of {len(changed)} registers that B0 changes from the B0 synthesis "
                  f"({os.path.basename(args.b0)}).\n")
        text = header + apply_edits(a0_graph.netlist.text, edits)
        temporary = args.output + ".partial"
        with open(temporary, "w") as handle:
            handle.write(text)

        # the merged netlist must give every register B0's next state
        merged_graph = Graph(Netlist(temporary), cells)
        if set(merged_graph.registers) != set(b0_graph.registers):
            raise MergeError("the merged netlist lost or gained registers")
        wrong = differing_registers(merged_graph, b0_graph, sorted(b0_graph.registers))
        if wrong:
            raise MergeError(f"{len(wrong)} registers of the merged netlist differ from B0 "
                             f"on random leaves: {sorted(wrong)[:8]}")
        os.replace(temporary, args.output)
    except MergeError as error:
        print(f"b0_synth_merge: {error}", file=sys.stderr)
        return 1

    print(f"b0_synth_merge: {len(changed)} registers take their B0 cones ({len(differing)} differ from A0 "
          f"on {RANDOM_VECTORS} random vectors), {copied} gates copied, {len(removed)} A0 gates swept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
