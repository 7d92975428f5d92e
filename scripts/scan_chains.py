#!/usr/bin/env python3
"""Scan chain tracing"""

import argparse
import glob
import gzip
import json
import os
import re
import sys

SHIFT_HOLDS = {"scan_en": 1, "rst_n": 1, "ring_rst_n": 1}
LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*"
SEARCH_DEPTH = 32


class TraceError(Exception):
    pass


# Liberty expressions

def tokenize_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", token):
            raise TraceError(f"cannot read '{token}' in the function \"{text}\"")
    return tokens


def parse_expression(text):
    tokens = tokenize_expression(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in "!(01" or re.fullmatch(r"[A-Za-z_]\w*", token))

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # Liberty binds XOR tighter than AND, and two operands side by side are an AND
    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = peek()
        if token is None:
            raise TraceError(f"function \"{text}\" ends early")
        take()
        if token == "(":
            node = parse_or()
            if peek() != ")":
                raise TraceError(f"unbalanced parentheses in \"{text}\"")
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            return ("var", token)
        raise TraceError(f"unexpected '{token}' in \"{text}\"")

    node = parse_or()
    if position != len(tokens):
        raise TraceError(f"unread text after position {position} in \"{text}\"")
    return node


def expression_variables(node):
    kind = node[0]
    if kind == "var":
        return {node[1]}
    if kind == "const":
        return set()
    if kind == "not":
        return expression_variables(node[1])
    found = set()
    for term in node[1]:
        found |= expression_variables(term)
    return found


# evaluate with 0, 1, or None for unknown
def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in node[1]]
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


def to_verilog(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        return node[1]
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(to_verilog(term) for term in node[1]) + ")"


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.storage = None
        self.statetable = None

    def is_combinational(self):
        return self.storage is None and self.statetable is None

    def pin_direction(self, pin):
        if pin in self.inputs:
            return "input"
        if pin in self.outputs:
            return "output"
        return None


def read_cell(name, text):
    cell = Cell(name)
    depth = 0
    group = None
    pin = None
    attributes = {}
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1

        # join continued lines of a statetable
        while line.rstrip().endswith("\\") and index < len(lines):
            line = line.rstrip()[:-1] + " " + lines[index]
            index += 1
        stripped = line.strip()
        if depth == 1:
            match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", stripped)
            if match:
                group = match.group(1)
                pin = match.group(2).strip().strip('"')
                attributes = {}
                table = re.search(r"table\s*:\s*\"([^\"]*)\"", stripped)
                if table:
                    attributes["table"] = table.group(1)
        if depth == 2 and group is not None:
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if match:
                attributes[match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if depth <= 1 and group is not None:
            store_group(cell, group, pin, attributes)
            group = None
        if depth <= 0 and index > 1:
            break
    return cell


def store_group(cell, group, header, attributes):
    if group == "pin":
        direction = attributes.get("direction")
        if direction == "input":
            cell.inputs.append(header)
        elif direction == "output":
            function = attributes.get("function") or attributes.get("state_function")
            cell.outputs[header] = parse_expression(function) if function else None
        return
    if group in ("ff", "latch"):
        names = [name.strip() for name in header.split(",")]
        storage = {"kind": group, "state": names[0], "complement": names[1] if len(names) > 1 else None}
        for key in ("next_state", "clocked_on", "data_in", "enable", "clear", "preset"):
            if key in attributes:
                storage[key] = parse_expression(attributes[key])
        for key in ("clear_preset_var1", "clear_preset_var2"):
            if key in attributes:
                storage[key] = attributes[key]
        cell.storage = storage
        return
    if group == "statetable":
        inputs, outputs = [part.strip().strip('"').split() for part in header.split(",")]
        rows = []
        for row in attributes.get("table", "").split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise TraceError(f"{cell.name}: cannot read the statetable row '{row.strip()}'")
            rows.append(fields)
        cell.statetable = {"inputs": inputs, "outputs": outputs, "rows": rows}


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start:end])
    return cells


# structural Verilog

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.constants = {}


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S"
    return re.findall(pattern, text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(tokens, position):
    """Read a net reference; returns (name, next position)."""
    token = tokens[position]
    if token.startswith("\\"):
        name = token[1:]
    elif "'" in token:
        digits = token.split("'")[1][1:].replace("_", "")
        if len(digits) != 1 or digits not in "01":
            raise TraceError(f"constant {token} wider than one bit on a cell pin")
        return ("const", int(digits)), position + 1
    elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
        name = token
    else:
        raise TraceError(f"cannot read the connection '{token}'")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] != "]":
            raise TraceError(f"part select on {name} at a cell pin")
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path, top):
    with open(path) as stream:
        tokens = verilog_tokens(stream.read())
    modules = {}
    current = None
    for statement in split_statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            current = statement[1].lstrip("\\")
            modules[current] = []
        elif head == "endmodule":
            current = None
        elif current is not None:
            modules[current].append(statement)
    if top not in modules:
        raise TraceError(f"{path} has no module {top}")
    netlist = Netlist()
    for statement in modules[top]:
        head = statement[0]
        if head in ("input", "output", "inout"):
            read_port_declaration(netlist, statement)
        elif head in ("wire", "supply0", "supply1", "reg", "tri"):
            continue
        elif head == "assign":
            read_assign(netlist, statement)
        else:
            read_instance(netlist, statement, modules)
    return netlist


def read_port_declaration(netlist, statement):
    position = 1
    if statement[position] == "wire":
        position += 1
    width = None
    if statement[position] == "[":
        high, low = int(statement[position + 1]), int(statement[position + 3])
        width = (high, low)
        position += 5
    for token in statement[position:]:
        if token == ",":
            continue
        name = token.lstrip("\\")
        if width is None:
            netlist.ports[name] = statement[0]
        else:
            for bit in range(min(width), max(width) + 1):
                netlist.ports[f"{name}[{bit}]"] = statement[0]


def read_assign(netlist, statement):
    equals = statement.index("=")
    left, end = net_name(statement, 1)
    right, after = net_name(statement, equals + 1)
    if end != equals or after != len(statement):
        raise TraceError("assign of more than one bit: " + " ".join(statement))
    if isinstance(right, tuple):
        netlist.constants[left] = right[1]
    else:
        netlist.aliases[left] = right


def read_instance(netlist, statement, modules):
    master = statement[0].lstrip("\\")
    if master in modules:
        raise TraceError(f"the netlist is hierarchical ({master} is a module of the file); flatten it first")
    position = 1
    if statement[position] == "#":
        raise TraceError(f"parameters on the cell {master}")
    name = statement[position].lstrip("\\")
    position += 1
    if statement[position] != "(":
        raise TraceError("cannot read the statement: " + " ".join(statement[:8]))
    position += 1
    pins = {}
    while statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise TraceError(f"connection by order on {name}")
        pin = statement[position + 1].lstrip("\\")
        if statement[position + 2] != "(":
            raise TraceError(f"cannot read pin {pin} of {name}")
        position += 3
        if statement[position] == ")":
            position += 1
            continue
        # a bus on a macro pin is kept only as a marker, since macros stay opaque
        closing = statement.index(")", position)
        if "{" in statement[position:closing] or ":" in statement[position:closing]:
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
            pins[pin] = ("bus",)
            continue
        net, position = net_name(statement, position)
        if statement[position] != ")":
            raise TraceError(f"cannot read pin {pin} of {name}")
        position += 1
        pins[pin] = net
    netlist.instances[name] = (master, pins)


# connectivity and shift-mode values

class Design:
    def __init__(self, netlist, cells, holds):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for left in netlist.aliases:
            self.find(left)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net == ("bus",) and cell is not None and cell.pin_direction(pin):
                    raise TraceError(f"bus connection on pin {pin} of the cell {name}")
                if isinstance(net, tuple):
                    continue
                net = self.find(net)
                direction = cell.pin_direction(pin) if cell else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.propagate(holds)

    def find(self, net):
        seen = []
        while net in self.netlist.aliases:
            seen.append(net)
            net = self.netlist.aliases[net]
        for name in seen:
            self.netlist.aliases[name] = net
        return net

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        if net is None or isinstance(net, tuple):
            return net
        return self.find(net)

    def pin_value(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        if isinstance(net, tuple):
            return net[1] if len(net) == 2 else None
        if net is None:
            return None
        return self.values.get(self.find(net))

    # carry the held ports, constants and tie cells forward through combinational cells
    def propagate(self, holds):
        pending = []
        for net, value in list(holds.items()) + list(self.netlist.constants.items()):
            self.values[self.find(net)] = value
            pending.append(self.find(net))
        visit = [name for name, (master, pins) in self.netlist.instances.items()
                 if master in self.cells and not self.cells[master].inputs]
        while visit or pending:
            for instance in visit:
                cell = self.cells[self.netlist.instances[instance][0]]
                if not cell.is_combinational():
                    continue
                for output, function in cell.outputs.items():
                    net = self.pin_net(instance, output)
                    if function is None or net is None or isinstance(net, tuple) or net in self.values:
                        continue
                    value = evaluate(function, {name: self.pin_value(instance, name)
                                                for name in expression_variables(function)})
                    if value is not None:
                        self.values[net] = value
                        pending.append(net)
            visit = [instance for net in pending for instance, _ in self.loads.get(net, [])]
            pending = []

    def side_values(self, instance, exclude):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        return {pin: self.pin_value(instance, pin) for pin in cell.inputs if pin != exclude}

    # the input port behind a clock pin, through buffers, inverters and clock gates
    def clock_root(self, instance, pin):
        net = self.pin_net(instance, pin)
        for _ in range(SEARCH_DEPTH):
            if net is None or isinstance(net, tuple):
                return None
            if self.netlist.ports.get(net) == "input":
                return net
            if net not in self.drivers:
                return None
            driver, output = self.drivers[net]
            cell = self.cells[self.netlist.instances[driver][0]]
            through = expression_variables(cell.outputs.get(output) or ("const", 0))
            if cell.statetable is not None:
                through -= set(cell.statetable["outputs"])
            elif not cell.is_combinational() or len(cell.inputs) != 1:
                return None
            if len(through) != 1:
                return None
            net = self.pin_net(driver, through.pop())
        return None


# sensitivity of an output to one input, with the other inputs at their shift values
def response(function, pin, sides):
    low = evaluate(function, dict(sides, **{pin: 0}))
    high = evaluate(function, dict(sides, **{pin: 1}))
    if low is None or high is None or low == high:
        return None
    return low


def storage_response(cell, pin, sides):
    """Inversion from an input pin to the stored variable, or None when the pin is not captured."""
    storage = cell.storage
    if storage is None:
        return None
    if storage["kind"] == "ff":
        expression = storage.get("next_state")
        if pin in expression_variables(storage.get("clocked_on", ("const", 0))):
            return None
    else:
        expression = storage.get("data_in")
        if pin in expression_variables(storage.get("enable", ("const", 0))):
            return None
    if expression is None:
        return None
    return response(expression, pin, sides)


def storage_outputs(cell):
    """Output pins that show the stored value, each with its inversion."""
    storage = cell.storage
    found = []
    for pin, function in cell.outputs.items():
        if function is None:
            continue
        variables = expression_variables(function)
        for variable, inverted in ((storage["state"], 0), (storage["complement"], 1)):
            if variable and variables == {variable}:
                low = evaluate(function, {variable: 0})
                found.append((pin, low ^ inverted))
    return found


def successors(design, net, scan_out):
    """Storage inputs and scan ports that the value on net reaches in shift mode."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    for _ in range(SEARCH_DEPTH):
        following = []
        for current, parity in frontier:
            if current in seen:
                continue
            seen.add(current)
            if current in scan_out:
                found.append(("port", scan_out[current], parity))
            for instance, pin in design.loads.get(current, []):
                master = design.netlist.instances[instance][0]
                cell = design.cells[master]
                if cell.statetable is not None:
                    continue
                sides = design.side_values(instance, pin)
                if cell.storage is not None:
                    inversion = storage_response(cell, pin, sides)
                    if inversion is not None:
                        found.append(("cell", instance, parity ^ inversion))
                    continue
                for output, function in cell.outputs.items():
                    if function is None or pin not in expression_variables(function):
                        continue
                    inversion = response(function, pin, sides)
                    out_net = design.pin_net(instance, output)
                    if inversion is not None and out_net is not None and not isinstance(out_net, tuple):
                        following.append((out_net, parity ^ inversion))
        if not following:
            break
        frontier = following
    return found


def trace_chain(design, number, scan_out):
    port_in = f"scan_in[{number}]"
    for port in (port_in, f"scan_out[{number}]"):
        if port not in design.netlist.ports:
            raise TraceError(f"the netlist has no port {port}")
    net = design.find(port_in)
    parity = 0
    stages = []
    visited = set()
    while True:
        found = successors(design, net, scan_out)
        here = stages[-1]["instance"] if stages else port_in
        if len(found) != 1:
            names = ", ".join(item[1] for item in found[:4]) or "nothing"
            raise TraceError(f"chain {number} reaches {len(found)} successors after {here}: {names}")
        kind, item, step = found[0]
        parity ^= step
        if kind == "port":
            if item != f"scan_out[{number}]":
                raise TraceError(f"chain {number} ends at {item}")
            return {"chain": number, "stages": stages, "inverted": parity}
        if item in visited:
            raise TraceError(f"chain {number} passes {item} twice")
        visited.add(item)
        master = design.netlist.instances[item][0]
        cell = design.cells[master]
        outputs = storage_outputs(cell)
        if len(outputs) != 1:
            raise TraceError(f"{item} ({master}) has {len(outputs)} outputs that show its state")
        clock_pin = cell.storage.get("clocked_on") or cell.storage.get("enable")
        clock_names = sorted(expression_variables(clock_pin))
        domain = design.clock_root(item, clock_names[0]) if clock_names else None
        stages.append({"instance": item, "cell": master, "kind": cell.storage["kind"], "clock": domain})
        output, inversion = outputs[0]
        parity ^= inversion
        net = design.pin_net(item, output)
        if net is None or isinstance(net, tuple):
            raise TraceError(f"chain {number} stops at the unconnected output of {item}")


# cell models for the shift simulation

def event_of(expression, cell):
    if expression[0] == "var":
        return f"posedge {expression[1]}"
    if expression[0] == "not" and expression[1][0] == "var":
        return f"negedge {expression[1][1]}"
    raise TraceError(f"{cell.name}: clock or asynchronous input '{to_verilog(expression)}' is not a single pin")


def cell_model(cell):
    pins = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell.inputs]
    lines += [f"  output {pin};" for pin in cell.outputs]
    storage = cell.storage
    if storage is not None:
        state = storage["state"]
        lines.append(f"  reg {state};")
        if storage["complement"]:
            lines.append(f"  wire {storage['complement']} = ~{state};")
        if storage["kind"] == "ff":
            events = [event_of(storage["clocked_on"], cell)]
            branches = []
            clear = storage.get("clear")
            preset = storage.get("preset")
            if clear is not None and preset is not None:
                both = {"L": "1'b0", "H": "1'b1"}.get(storage.get("clear_preset_var1"), "1'bx")
                branches.append((f"{to_verilog(clear)} & {to_verilog(preset)}", both))
            for expression, value in ((clear, "1'b0"), (preset, "1'b1")):
                if expression is not None:
                    events.append(event_of(expression, cell))
                    branches.append((to_verilog(expression), value))
            lines.append(f"  always @({' or '.join(events)}) begin")
            keyword = "if"
            for condition, value in branches:
                lines.append(f"    {keyword} ({condition}) {state} <= {value};")
                keyword = "else if"
            prefix = "else " if branches else ""
            lines.append(f"    {prefix}{state} <= {to_verilog(storage['next_state'])};")
            lines.append("  end")
        else:
            variables = sorted(expression_variables(storage["enable"]) | expression_variables(storage["data_in"]))
            lines.append(f"  always @({' or '.join(variables)})")
            lines.append(f"    if ({to_verilog(storage['enable'])}) {state} <= {to_verilog(storage['data_in'])};")
    if cell.statetable is not None:
        lines += statetable_model(cell)
    for pin, function in cell.outputs.items():
        if function is None:
            raise TraceError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prime_implicants(ones, dont_care):
    """Every prime implicant of ones with dont_care, as (value, mask) pairs; mask bits are free."""
    terms = {(minterm, 0) for minterm in ones | dont_care}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first in terms:
            for second in terms:
                if first[1] != second[1]:
                    continue
                difference = first[0] ^ second[0]
                if difference and difference & (difference - 1) == 0:
                    merged.add((first[0] & ~difference, first[1] | difference))
                    used.update((first, second))
        primes |= terms - used
        terms = merged
    covers = lambda term: any((minterm & ~term[1]) == term[0] for minterm in ones)
    return sorted(term for term in primes if covers(term))


def sum_of_primes(primes, names):
    products = []
    for value, mask in primes:
        literals = []
        for bit, name in enumerate(names):
            if mask >> bit & 1:
                continue
            literals.append(name if value >> bit & 1 else f"~{name}")
        products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(products) if products else "1'b0"


# The model uses the full sum of prime implicants, so that an unknown input that
# the table does not need (ENA of a clock gate while SE is high) leaves the state known.
def statetable_model(cell):
    table = cell.statetable
    if len(table["outputs"]) != 1:
        raise TraceError(f"{cell.name}: statetable with several outputs")
    state = table["outputs"][0]
    names = table["inputs"]
    width = len(names)
    high, hold = set(), set()
    for minterm in range(1 << width):
        matches = []
        for inputs, current, following in table["rows"]:
            if current != ["-"]:
                raise TraceError(f"{cell.name}: statetable row that depends on the state")
            fits = True
            for bit, level in enumerate(inputs):
                if level not in "LH-":
                    raise TraceError(f"{cell.name}: statetable entry '{level}'")
                if level != "-" and (minterm >> bit & 1) != (level == "H"):
                    fits = False
            if fits:
                matches.append(following[0])
        if len(set(matches)) != 1:
            raise TraceError(f"{cell.name}: statetable rows overlap or leave gaps")
        if matches[0] == "H":
            high.add(minterm)
        elif matches[0] == "N":
            hold.add(minterm)
        elif matches[0] != "L":
            raise TraceError(f"{cell.name}: statetable output '{matches[0]}'")
    everything = set(range(1 << width))
    load = sum_of_primes(prime_implicants(everything - hold, set()), names)
    value = sum_of_primes(prime_implicants(high, hold), names)
    return [f"  reg {state};",
            f"  always @({' or '.join(names)})",
            f"    if ({load}) {state} <= {value};"]


def model_modules(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    return names


def read_design(path, top, models, liberty, label):
    """Read a flat netlist and the Liberty functions of its cells. Macros with a model are opaque."""
    if not liberty:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise TraceError("FLOW_HOME is not set and no Liberty is given")
        liberty = sorted(glob.glob(os.path.join(flow_home, LIBERTY_GLOB)))
    if not liberty:
        raise TraceError("no Liberty files found")

    print(f"{label}: reading {path}", flush=True)
    netlist = read_netlist(path, top)
    masters = {master for master, _ in netlist.instances.values()}
    modelled = model_modules(models)
    print(f"{label}: {len(netlist.instances)} instances of {len(masters)} cells, "
          f"reading {len(liberty)} Liberty files", flush=True)
    cells = read_liberty(liberty, masters - modelled)

    # cells without pins in use (fill, tap, decap) get an empty model
    connected = {master for master, pins in netlist.instances.values() if pins}
    for master in masters - modelled - set(cells) - connected:
        cells[master] = Cell(master)
    missing = sorted(masters - modelled - set(cells))
    if missing:
        raise TraceError(f"no Liberty and no model for {', '.join(missing[:6])}")

    # macros are opaque to a trace: their pins are neither loads nor drivers
    for master in modelled & masters:
        cells[master] = Cell(master)
    return netlist, cells


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist in shift mode.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dmt")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--liberty", nargs="*", help="default: the kit's SS Liberty of every Vt")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of macros")
    parser.add_argument("--out", required=True, help="folder for the chain report, plusargs and cell models")
    arguments = parser.parse_args()

    # remove the outputs of an earlier run, so that a failed trace leaves nothing to simulate
    for name in ("chains.json", "chains.f", "cells.v"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))

    try:
        netlist, cells = read_design(arguments.netlist, arguments.top, arguments.models, arguments.liberty, "scan")
        masters = {master for master, _ in netlist.instances.values()}
        modelled = model_modules(arguments.models)
        design = Design(netlist, cells, dict(SHIFT_HOLDS))
        scan_out = {design.find(f"scan_out[{n}]"): f"scan_out[{n}]" for n in range(arguments.chains)}
        chains = []
        for number in range(arguments.chains):
            chain = trace_chain(design, number, scan_out)
            chains.append(chain)
            flops = [stage for stage in chain["stages"] if stage["kind"] == "ff"]
            latches = len(chain["stages"]) - len(flops)
            domains = []
            for stage in flops:
                if not domains or domains[-1][0] != stage["clock"]:
                    domains.append([stage["clock"], 0])
                domains[-1][1] += 1
            chain["length"] = len(flops)
            chain["latches"] = latches
            chain["domains"] = domains
            spans = ", ".join(f"{count} on {clock}" for clock, count in domains)
            print(f"scan: chain {number} length {len(flops)}, {latches} lockup latches, "
                  f"{'inverting' if chain['inverted'] else 'not inverting'}, {spans}", flush=True)

        # cell models, then the chains for the bench
        models = [cell_model(cells[master]) for master in sorted(masters - modelled)]
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "cells.v"), "w") as stream:
            stream.write(f"// Generated by scripts/scan_chains.py from the Liberty cells of {arguments.netlist}\n\n")
            stream.write("\n".join(models))
        with open(os.path.join(arguments.out, "chains.json"), "w") as stream:
            json.dump(chains, stream, indent=1)
        with open(os.path.join(arguments.out, "chains.f"), "w") as stream:
            stream.write(f"+chains={arguments.chains}\n")
            for chain in chains:
                number = chain["chain"]
                stream.write(f"+length_{number}={chain['length']} +inverted_{number}={chain['inverted']}\n")
    except (TraceError, OSError) as error:
        print(f"scan: FAIL {error}", flush=True)
        return 1

    total = sum(chain["length"] for chain in chains)
    print(f"scan: {arguments.chains} chains, {total} flops, lengths "
          f"{min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
