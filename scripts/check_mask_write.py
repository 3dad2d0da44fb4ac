#!/usr/bin/env python3
"""Holds the write inputs of every mask-table macro of a gate netlist to registers that change only at clock edges,
and that load only from such registers."""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_netlist import NetlistError, connections, statements

MACRO = "RM_IHPSG13_1P_256x16_c2_bm_bist"
WRITE_ENABLE = "A_WEN"
QUALIFIED = ("A_MEN", "A_ADDR", "A_DIN", "A_BM", "A_BIST_EN")
WRITE_GROUPS = (WRITE_ENABLE, "A_ADDR", "A_DIN")
ASSIGN = "<assign>"
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\].]*|[01]|[!'*&+|^()])")
SYNTHESIS_TAG = re.compile(r"\$_[A-Za-z0-9_]*$")


class CheckError(Exception):
    pass


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, name):
        return [group for group in self.groups if group.name == name]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIB_TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise CheckError(f"{path}: text after the last group")
        following = tokens[index + 1]
        if following == ":":
            end = index + 3
            while end < len(tokens) and tokens[end] not in (";", "}") \
                    and (end + 1 >= len(tokens) or tokens[end + 1] not in (":", "(")):
                end += 1
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise CheckError(f"{path}: unclosed '(' after {token}")
            args = [unquote(value) for value in "".join(
                "\0" if value == "," else value for value in tokens[index + 2:end]).split("\0") if value]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = " ".join(args)
        else:
            raise CheckError(f"{path}: unreadable Liberty near '{token} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


class Expression:
    """Liberty boolean function, compiled for 0/1 values."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                if text[position:].strip():
                    raise CheckError(f"unreadable function '{text}'")
                break
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.names = []
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"unreadable function '{text}'")
        self.evaluate = eval("lambda v: " + code)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(1 ^ {self.parse_unary()})"
        code = self.parse_primary()
        while self.peek() == "'":
            self.take()
            code = f"(1 ^ {code})"
        return code

    def parse_primary(self):
        token = self.peek()
        if token is None:
            raise CheckError(f"unreadable function '{self.text}'")
        self.take()
        if token == "(":
            code = self.parse_or()
            if self.peek() != ")":
                raise CheckError(f"unreadable function '{self.text}'")
            self.take()
            return code
        if token in ("0", "1"):
            return token
        if not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"unreadable function '{self.text}'")
        if token not in self.names:
            self.names.append(token)
        return f"v[{token!r}]"


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.flop = None
        self.state = None
        self.clock_pin = None
        self.problem = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        libraries = library.find("library")
        if len(libraries) != 1:
            raise CheckError(f"{path}: no library group")
        library = libraries[0]
        types = {}
        for group in library.find("type"):
            try:
                types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise CheckError(f"{path}: bus type {group.args} without bit_from and bit_to")
        for group in library.find("cell"):
            cells[group.args[0]] = interpret_cell(group, types, path)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def interpret_cell(group, types, path):
    cell = Cell(group.args[0])
    three_state = False
    for pin_group in group.find("pin"):
        for name in pin_group.args:
            add_pin(cell, name, pin_group)
            three_state |= "three_state" in pin_group.attributes
    for bus in group.find("bus"):
        name = bus.args[0]
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise CheckError(f"{path}: bus {cell.name}/{name} has an unknown bus_type")
        first, last = types[kind]
        step = -1 if first > last else 1
        cell.buses[name] = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        for bit in cell.buses[name]:
            cell.directions[bit] = bus.attributes.get("direction", "")
        for pin_group in bus.find("pin"):
            if "direction" not in pin_group.attributes:
                continue
            for text in pin_group.args:
                match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", text)
                if match:
                    first, last = sorted((int(match.group(2)), int(match.group(3))))
                    bits = [f"{match.group(1)}[{bit}]" for bit in range(first, last + 1)]
                else:
                    bits = [text]
                for bit in bits:
                    if bit not in cell.directions:
                        raise CheckError(f"{path}: pin {bit} outside bus {cell.name}/{name}")
                    cell.directions[bit] = pin_group.attributes["direction"]
    flops = group.find("ff")
    latches = group.find("latch") + group.find("latch_bank") + group.find("ff_bank")
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]

    if "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "clock gate"
        for pin_group in group.find("pin"):
            if pin_group.attributes.get("clock_gate_clock_pin") == "true":
                cell.clock_pin = pin_group.args[0]
        if cell.clock_pin is None:
            cell.kind, cell.problem = "other", "clock gate without a clock pin"
    elif len(flops) == 1 and not latches and not three_state:
        ff = flops[0]
        if len(ff.args) != 2 or "clocked_on" not in ff.attributes:
            cell.kind, cell.problem = "other", "flip-flop group without its two variables and clock"
            return cell
        cell.kind = "flop"
        cell.flop = {key: Expression(ff.attributes[key]) for key in ("clear", "preset", "clocked_on", "next_state")
                     if key in ff.attributes}
        cell.state = tuple(ff.args)
        for pin in outputs:
            function = cell.functions.get(pin)
            if function is None or function.names not in ([ff.args[0]], [ff.args[1]]) \
                    or function.text.strip() not in ff.args:
                cell.kind, cell.problem = "other", f"register output {pin} with function " \
                    f"'{function.text if function else ''}'"
                return cell
        for expression in cell.flop.values():
            unknown = [name for name in expression.names if cell.directions.get(name) != "input"]
            if unknown:
                cell.kind, cell.problem = "other", f"flip-flop group names {unknown[0]}, not an input pin"
    elif flops or latches:
        cell.kind, cell.problem = "other", "latch or several registers"
    elif three_state:
        cell.kind, cell.problem = "other", "three-state output"
    elif outputs and all(pin in cell.functions for pin in outputs) and not group.find("statetable"):
        cell.kind = "combinational"
        for pin in outputs:
            unknown = [name for name in cell.functions[pin].names if cell.directions.get(name) != "input"]
            if unknown:
                cell.kind, cell.problem = "other", f"function of {pin} names {unknown[0]}, not an input pin"
    else:
        cell.kind = "other"
        cell.problem = "outputs without a function" if outputs else "no outputs"
    return cell


def add_pin(cell, name, group):
    cell.directions[name] = group.attributes.get("direction", "")
    if "function" in group.attributes:
        cell.functions[name] = Expression(group.attributes["function"])


def assign_cell():
    cell = Cell(ASSIGN)
    cell.kind = "combinational"
    cell.directions = {"A": "input", "Y": "output"}
    cell.functions = {"Y": Expression("A")}
    return cell


def constant_bits(literal):
    width, value = literal.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if not digits.isdigit():
            return ["1'bx"] * int(width)
        text = format(int(digits), "b")
    else:
        text = ""
        for digit in digits:
            if digit.lower() in "xz":
                text += "x" * bits_per_digit[base]
            else:
                text += format(int(digit, 16), "b").zfill(bits_per_digit[base])
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in text]


def declared(words):
    if len(words) >= 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        first, last = int(words[2]), int(words[4])
        step = -1 if first > last else 1
        names = [word for word in words[6:] if word != ","]
        return {name: [f"{name}[{bit}]" for bit in range(first, last + step, step)] for name in names}
    return {word: [word] for word in words[1:] if word != ","}


def expand(expression, vectors):
    result = []
    index = 0
    while index < len(expression):
        kind, value = expression[index]
        if kind == "name":
            select = [token[1] for token in expression[index + 1:index + 6]]
            if select[:1] == ["["] and len(select) >= 3 and select[2] == "]":
                result.append(f"{value}[{select[1]}]")
                index += 4
                continue
            if select[:1] == ["["] and len(select) == 5 and select[2] == ":" and select[4] == "]":
                first, last = int(select[1]), int(select[3])
                step = -1 if first > last else 1
                result.extend(f"{value}[{bit}]" for bit in range(first, last + step, step))
                index += 6
                continue
            result.extend(vectors.get(value, [value]))
        elif kind == "constant":
            result.extend(constant_bits(value))
        elif value not in "{},":
            raise NetlistError(f"unexpected '{value}' in a connection")
        index += 1
    return result


def read_netlist(path):
    design = {"module": None, "inputs": set(), "vectors": {}, "instances": [], "assigns": []}
    for statement in statements(Path(path).read_text()):
        if statement and statement[0] == ("name", "endmodule"):
            statement = statement[1:]
        if not statement:
            continue
        keyword = statement[0][1]
        words = [value for _, value in statement]
        if keyword == "module":
            if design["module"] is not None:
                raise NetlistError(f"{path}: more than one module")
            design["module"] = words[1]
        elif keyword in ("input", "output", "inout", "wire"):
            names = declared(words)
            design["vectors"].update({name: bits for name, bits in names.items() if len(bits) > 1})
            if keyword == "input":
                design["inputs"].update(bit for bits in names.values() for bit in bits)
        elif keyword == "assign":
            equal = words.index("=")
            left = expand(statement[1:equal], design["vectors"])
            right = expand(statement[equal + 1:], design["vectors"])
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            design["assigns"].extend(zip(left, right))
        elif statement[0][0] == "name" and len(statement) >= 3 and statement[1][0] == "name" \
                and statement[2] == ("symbol", "("):
            master, name = words[0], words[1]
            pins = {pin: expand(tokens, design["vectors"]) for pin, tokens in connections(statement, path, name)}
            design["instances"].append((name, master, pins))
        else:
            raise NetlistError(f"{path}: unknown statement '{' '.join(words[:4])}'")
    if design["module"] is None or not design["instances"]:
        raise NetlistError(f"{path}: no module or no instances")
    return design


class Instance:
    def __init__(self, name, cell, nets):
        self.name = name
        self.cell = cell
        self.nets = nets


class Circuit:
    def __init__(self, design, cells):
        self.inputs = design["inputs"]
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unreadable = defaultdict(list)
        for name, master, pins in design["instances"]:
            cell = cells.get(master)
            if cell is None:
                self.touch(name, f"unknown cell {master}", pins)
                continue
            nets = {}
            problem = None
            for pin, bits in pins.items():
                pin_bits = cell.buses.get(pin, [pin] if pin in cell.directions else None)
                if pin_bits is None:
                    problem = f"{master} has no pin {pin}"
                elif len(pin_bits) != len(bits) and bits:
                    problem = f"{len(bits)} nets on {len(pin_bits)} bits of {master}/{pin}"
                else:
                    nets.update(zip(pin_bits, bits))
            if problem:
                self.touch(name, problem, pins)
                continue
            for pin, direction in cell.directions.items():
                if direction == "input" and pin not in nets:
                    nets[pin] = f"<open {name}/{pin}>"
            self.add(Instance(name, cell, nets))
        assign = assign_cell()
        for left, right in design["assigns"]:
            self.add(Instance(f"assign {left}", assign, {"A": right, "Y": left}))

    def touch(self, name, problem, pins):
        for bits in pins.values():
            for net in bits:
                self.unreadable[net].append(f"{name} ({problem})")

    def add(self, instance):
        self.instances[instance.name] = instance
        for pin, net in instance.nets.items():
            direction = instance.cell.directions.get(pin)
            if direction == "output":
                self.drivers[net].append((instance, pin))
            elif direction == "input":
                self.loads[net].append((instance, pin))
            else:
                self.unreadable[net].append(f"{instance.name} (pin {pin} of direction '{direction}')")

    def driver(self, net):
        """The single driver of a net, or a reason why there is none."""
        if net in self.unreadable:
            return None, f"net {net} connects to {self.unreadable[net][0]}"
        drivers = self.drivers.get(net, [])
        if net in self.inputs:
            return (None, net) if not drivers else (None, f"input {net} is also driven")
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        return drivers[0], None


def free_pins(instance, pin, constants):
    function = instance.cell.functions[pin]
    known = {name: constants[instance.nets[name]] for name in function.names if instance.nets[name] in constants}
    free = [name for name in function.names if name not in known]
    return function, known, free


def outcomes(instance, pin, constants):
    function, known, free = free_pins(instance, pin, constants)
    table = []
    for values in itertools.product((0, 1), repeat=len(free)):
        environment = dict(known)
        environment.update(zip(free, values))
        table.append((values, function.evaluate(environment)))
    return free, table


def settled(instance, pin, constants):
    """The output's value if its function gives the same one for every value of its free inputs."""
    _, table = outcomes(instance, pin, constants)
    values = {value for _, value in table}
    return values.pop() if len(values) == 1 else None


def relevant(instance, pin, constants):
    """Free inputs that can change the output for some value of the other free inputs."""
    free, table = outcomes(instance, pin, constants)
    lookup = dict(table)
    found = []
    for index, name in enumerate(free):
        for values, value in table:
            flipped = values[:index] + (1 - values[index],) + values[index + 1:]
            if lookup[flipped] != value:
                found.append(name)
                break
    return found


def implied(instance, pin, value, constants):
    """Inputs whose value every assignment that gives the output this value shares; None if none gives it."""
    free, table = outcomes(instance, pin, constants)
    matching = [values for values, result in table if result == value]
    if not matching:
        return None
    return {name: matching[0][index] for index, name in enumerate(free)
            if all(values[index] == matching[0][index] for values in matching)}


class Contradiction(Exception):
    pass


def propagate(circuit, constants, start):
    """Settle constants forward from the nets of start, and backward from every constant net's driver."""
    pending = list(start)
    while pending:
        net, value = pending.pop()
        if net in circuit.unreadable:
            continue
        if net in constants:
            if constants[net] != value:
                raise Contradiction(net)
            continue
        constants[net] = value
        for instance, _ in circuit.drivers.get(net, []) + circuit.loads.get(net, []):
            if instance.cell.kind != "combinational":
                continue
            for output in instance.cell.functions:
                output_net = instance.nets.get(output)
                if output_net is None or len(circuit.drivers.get(output_net, [])) != 1:
                    continue
                if output_net in constants:
                    inputs = implied(instance, output, constants[output_net], constants)
                    if inputs is None:
                        raise Contradiction(output_net)
                    pending.extend((instance.nets[name], bit) for name, bit in inputs.items())
                else:
                    result = settled(instance, output, constants)
                    if result is not None:
                        pending.append((output_net, result))


def baseline(circuit):
    constants = {}
    start = [("1'b0", 0), ("1'b1", 1)]
    for instance in circuit.instances.values():
        if instance.cell.kind == "combinational":
            for pin, function in instance.cell.functions.items():
                if not function.names and pin in instance.nets:
                    start.append((instance.nets[pin], function.evaluate({})))
    propagate(circuit, constants, start)
    return constants


def register_name(instance):
    return SYNTHESIS_TAG.sub("", instance.name)


def compress(names):
    groups = defaultdict(list)
    plain = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            plain.append(name)
    parts = sorted(plain)
    for base in sorted(groups):
        bits = sorted(set(groups[base]))
        ranges = []
        for bit in bits:
            if ranges and bit == ranges[-1][1] + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        text = ",".join(f"{low}" if low == high else f"{low}..{high}" for low, high in ranges)
        parts.append(f"{base}[{text}]")
    return ", ".join(parts)


class Checker:
    def __init__(self, circuit, constants, functional, clocks, allowances):
        self.circuit = circuit
        self.constants = constants
        self.functional = functional
        self.clocks = clocks
        self.allowances = allowances
        self.used = set()
        self.registers = {}
        self.clock_roots = {}

    def origin(self, net):
        """First register, input or multi-input cell behind a net, through buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver, problem = self.circuit.driver(net)
            if driver is None:
                return problem
            instance, pin = driver
            if instance.cell.kind != "combinational":
                return register_name(instance) if instance.cell.kind == "flop" else instance.name
            inputs = relevant(instance, pin, self.constants)
            if len(inputs) != 1:
                return instance.name
            net = instance.nets[inputs[0]]
        return f"a loop at {net}"

    def clock(self, net):
        """Clock root and clock gates behind a clock pin, with the edge at which the pin rises."""
        if net in self.clock_roots:
            return self.clock_roots[net]
        gates, inverted, seen, start = [], 0, set(), net
        result = None
        while result is None:
            if net in seen:
                result = (None, f"clock loop at {net}")
                break
            seen.add(net)
            driver, problem = self.circuit.driver(net)
            if driver is None:
                if problem == net:
                    result = (net, gates, inverted) if net in self.clocks else (None, f"clock from input {net}")
                else:
                    result = (None, problem)
                break
            instance, pin = driver
            kind = instance.cell.kind
            if kind == "clock gate":
                gates.append(instance.name)
                net = instance.nets.get(instance.cell.clock_pin)
            elif kind == "combinational":
                inputs = relevant(instance, pin, self.constants)
                if len(inputs) != 1:
                    result = (None, f"clock through {instance.cell.name} {instance.name} with "
                                    f"{len(inputs)} changing inputs")
                    break
                function = instance.cell.functions[pin]
                known = {name: self.constants.get(instance.nets[name], 0) for name in function.names}
                if function.evaluate({**known, inputs[0]: 1}) == 0:
                    inverted ^= 1
                net = instance.nets[inputs[0]]
            else:
                result = (None, f"clock from {kind} {instance.name}")
        self.clock_roots[start] = result
        return result

    def register(self, instance):
        """Problems of a source register: asynchronous clear or preset, clock not from a clock input edge."""
        if instance.name in self.registers:
            return self.registers[instance.name]
        problems, gates = [], []
        flop = instance.cell.flop
        for key in ("clear", "preset"):
            expression = flop.get(key)
            if expression is None:
                continue
            known = {name: self.constants[instance.nets[name]] for name in expression.names
                     if instance.nets[name] in self.constants}
            free = [name for name in expression.names if name not in known]
            active = any(expression.evaluate({**known, **dict(zip(free, values))})
                         for values in itertools.product((0, 1), repeat=len(free)))
            if active:
                pins = ", ".join(f"{name} from {self.origin(instance.nets[name])}" for name in free) or "constant"
                problems.append(f"{'clears' if key == 'clear' else 'presets'} asynchronously ({pins})")
        clocked = flop["clocked_on"]
        if len(clocked.names) != 1:
            problems.append(f"clocked on '{clocked.text}'")
        else:
            pin = clocked.names[0]
            root = self.clock(instance.nets[pin])
            if root[0] is None:
                problems.append(root[1])
            else:
                _, gates, inverted = root
                rising = clocked.evaluate({pin: 1}) ^ inverted
                if not rising:
                    problems.append(f"clocked on the falling edge of {root[0]}")
        self.registers[instance.name] = (problems, gates)
        return problems, gates

    def gate_note(self, name):
        """What the enable of a clock gate on a source register's clock comes from, where a reset reaches it."""
        instance = self.circuit.instances[name]
        nets = [net for pin, net in instance.nets.items()
                if instance.cell.directions.get(pin) == "input" and pin != instance.cell.clock_pin]
        _, _, _, problems, _ = self.trace(None, nets, self.constants)
        cleared = {name for reason, names in problems.items() if "asynchronously" in reason for name in names}
        inputs = problems.get("is a primary input", set())
        other = [reason for reason in problems if "asynchronously" not in reason and reason != "is a primary input"]
        parts = []
        if cleared:
            parts.append(f"registers that clear asynchronously, {compress(cleared)}")
        if inputs:
            parts.append(f"input {compress(inputs)}")
        parts.extend(other)
        return f"{name} (enable from {' and '.join(parts)})" if parts else name

    def allowed(self, group, name):
        for index, (allowed_group, pattern, _) in enumerate(self.allowances):
            if allowed_group == group and pattern.fullmatch(name):
                self.used.add(index)
                return True
        return False

    def sources(self, group, nets, constants):
        """Registers behind the nets through cells whose outputs are not constant, with what is wrong with them."""
        found, allowed, problems = {}, set(), defaultdict(set)
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net in constants:
                continue
            seen.add(net)
            driver, problem = self.circuit.driver(net)
            if driver is None:
                if problem != net:
                    problems[problem].add("")
                elif self.allowed(group, net):
                    allowed.add(net)
                else:
                    problems["is a primary input"].add(net)
                continue
            instance, pin = driver
            kind = instance.cell.kind
            if kind == "combinational":
                stack.extend(instance.nets[name] for name in relevant(instance, pin, constants))
            elif kind == "flop":
                name = register_name(instance)
                if self.allowed(group, name):
                    allowed.add(name)
                    continue
                found[instance.name] = (instance, pin)
            else:
                reason = instance.cell.problem or kind
                problems[f"is an output of {instance.cell.name} ({reason})"].add(instance.name)
        return found, allowed, problems

    def trace(self, group, nets, constants):
        """Source registers of the nets, the clock gates on their clocks, and what is wrong with them."""
        registers, instances, gates = set(), [], set()
        found, allowed, problems = self.sources(group, nets, constants)
        for instance, _ in found.values():
            name = register_name(instance)
            wrong, through = self.register(instance)
            for text in wrong:
                problems[text].add(name)
            if not wrong:
                registers.add(name)
                instances.append(instance)
                gates.update(through)
        return registers, allowed, gates, problems, instances

    def cleared_output(self, instance, pin):
        """The value of a register output while its asynchronous clear or preset holds, None if not one value."""
        values = set()
        for key, state in (("clear", 0), ("preset", 1)):
            if key in instance.cell.flop:
                values.add(state)
        if len(values) != 1:
            return None
        state = values.pop()
        internal, inverse = instance.cell.state
        return instance.cell.functions[pin].evaluate({internal: state, inverse: 1 - state})

    def clears(self, register, source, pin):
        """Whether the source, held at its reset value, makes the register load 0."""
        value = self.cleared_output(source, pin)
        if value is None:
            return False
        constants = dict(self.functional)
        try:
            propagate(self.circuit, constants, [(source.nets[pin], value)])
        except Contradiction:
            return False
        next_state = register.cell.flop["next_state"]
        known = {name: constants[register.nets[name]] for name in next_state.names
                 if register.nets.get(name) in constants}
        free = [name for name in next_state.names if name not in known]
        return all(next_state.evaluate({**known, **dict(zip(free, values))}) == 0
                   for values in itertools.product((0, 1), repeat=len(free)))

    def loaded_pins(self, register):
        """Input pins that can change what the register loads in functional operation, such as D and not the scan
        data while the scan enable is held low."""
        next_state = register.cell.flop["next_state"]
        known = {name: self.functional[register.nets[name]] for name in next_state.names
                 if register.nets.get(name) in self.functional}
        free = [name for name in next_state.names if name not in known]
        table = {values: next_state.evaluate({**known, **dict(zip(free, values))})
                 for values in itertools.product((0, 1), repeat=len(free))}
        return [name for index, name in enumerate(free)
                if any(table[values] != table[values[:index] + (1 - values[index],) + values[index + 1:]]
                       for values in table)]

    def loads(self, group, registers):
        """What the registers on a write pin load from, and the enables of the clock gates on their clocks. Every
        source must change only at clock edges, except that a source of the write enable's register may be a
        register that clears asynchronously where its reset value makes the enable load 0."""
        loaded, cleared, enabled = set(), set(), set()
        problems = defaultdict(lambda: (set(), set()))
        for register in registers:
            name = register_name(register)
            next_state = register.cell.flop.get("next_state")
            if next_state is None:
                problems[("has no next state in its Liberty cell", "")][0].add(name)
                continue
            data = [register.nets[pin] for pin in self.loaded_pins(register)]
            found, _, other = self.sources(None, data, self.functional)
            for text, nets in other.items():
                problems[("loads from", text)][0].add(name)
                problems[("loads from", text)][1].update(net for net in nets if net)
            for source, pin in found.values():
                wrong, _ = self.register(source)
                if not wrong:
                    loaded.add(register_name(source))
                elif group == WRITE_ENABLE and self.clears(register, source, pin):
                    cleared.add(register_name(source))
                else:
                    problems[("loads from", ", ".join(wrong))][0].add(name)
                    problems[("loads from", ", ".join(wrong))][1].add(register_name(source))
            _, gates = self.register(register)
            for gate in gates:
                instance = self.circuit.instances[gate]
                nets = [net for pin, net in instance.nets.items()
                        if instance.cell.directions.get(pin) == "input" and pin != instance.cell.clock_pin]
                found, _, other = self.sources(None, nets, self.functional)
                verb = f"is clocked through {gate}, enabled from"
                for text, nets in other.items():
                    problems[(verb, text)][0].add(name)
                    problems[(verb, text)][1].update(net for net in nets if net)
                for source, _ in found.values():
                    wrong, _ = self.register(source)
                    if wrong:
                        problems[(verb, ", ".join(wrong))][0].add(name)
                        problems[(verb, ", ".join(wrong))][1].add(register_name(source))
                    else:
                        enabled.add(register_name(source))
        return loaded, cleared, enabled, problems


def report(checker, macro, group, registers, allowed, gates, problems, instances):
    sources = []
    if registers:
        sources.append(compress(registers))
    if allowed:
        sources.append("allowed " + compress(allowed))
    text = "; ".join(sources) if sources else "constant"
    if gates:
        text += "; clocked through " + ", ".join(checker.gate_note(name) for name in sorted(gates))
    if not problems:
        print(f"{macro} {group} pass: {text}")
        return True
    reasons = "; ".join(f"{compress(name for name in names if name)} {reason}".strip()
                        for reason, names in sorted(problems.items()))
    print(f"{macro} {group} FAIL: {reasons}" + (f" (also {text})" if sources else ""))
    return False


def report_loads(checker, macro, group, instances):
    loaded, cleared, enabled, problems = checker.loads(group, instances)
    parts = [f"loads from {compress(loaded)}" if loaded else "loads from no register"]
    if cleared:
        parts.append(f"cleared synchronously by {compress(cleared)}")
    if enabled:
        parts.append(f"clock gate enables from {compress(enabled)}")
    text = "; ".join(parts)
    if not problems:
        print(f"{macro} {group} stage pass: {text}")
        return True
    reasons = "; ".join(f"{compress(loaders)} {verb} {compress(sources) or 'a net'}, which {wrong}"
                        for (verb, wrong), (loaders, sources) in sorted(problems.items()))
    print(f"{macro} {group} stage FAIL: {reasons} (also {text})")
    return False


def parse_allowances(items):
    allowances = []
    for group, pattern, reason in items or []:
        if group not in (WRITE_ENABLE,) + QUALIFIED:
            raise CheckError(f"allowance for unknown pin group {group}")
        if not reason.strip():
            raise CheckError(f"allowance {group} {pattern} without a reason")
        regex = re.compile(re.escape(pattern).replace(r"\*", "[^.]*"))
        allowances.append((group, regex, reason))
    return allowances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty files of every cell and macro in the netlist")
    parser.add_argument("--top", default="cov_raster")
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("--count", type=int, default=2, help="mask macros the netlist must hold")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock inputs of the source registers")
    parser.add_argument("--functional", nargs="+", default=[], metavar="INPUT=VALUE",
                        help="inputs held in functional operation, for what the write registers load from")
    parser.add_argument("--allow", nargs=3, action="append", metavar=("GROUP", "PATTERN", "REASON"),
                        help="a source accepted on a pin group: register or input name, * for any text "
                             "without a dot")
    args = parser.parse_args()

    try:
        allowances = parse_allowances(args.allow)
        cells = read_liberty(args.liberty)
        design = read_netlist(args.netlist)
        if design["module"] != args.top:
            raise CheckError(f"module {design['module']}, not {args.top}")
        circuit = Circuit(design, cells)
        constants = baseline(circuit)
        functional = dict(constants)
        held = []
        for item in args.functional:
            name, _, value = item.partition("=")
            if value not in ("0", "1") or name not in circuit.inputs:
                raise CheckError(f"--functional {item} is not an input of the netlist held at 0 or 1")
            held.append((name, int(value)))
        propagate(circuit, functional, held)
    except (OSError, CheckError, NetlistError, Contradiction, ValueError) as error:
        print(f"MASK WRITE FAIL cannot read the inputs: {error}")
        sys.exit(1)

    macros = sorted((instance for instance in circuit.instances.values() if instance.cell.name == args.macro),
                    key=lambda instance: instance.name)
    print(f"{args.netlist}: {len(macros)} instances of {args.macro}")
    for group, pattern, reason in args.allow or []:
        print(f"allowed on {group}: {pattern} ({reason})")
    checker = Checker(circuit, constants, functional, set(args.clock), allowances)
    failed = []
    if len(macros) != args.count:
        failed.append(f"{len(macros)} mask macros, not {args.count}")

    for macro in macros:
        cell = macro.cell
        enable = macro.nets.get(WRITE_ENABLE)
        if enable is None:
            failed.append(f"{macro.name} has no {WRITE_ENABLE}")
            continue
        if constants.get(enable) == 0:
            print(f"{macro.name} {WRITE_ENABLE} FAIL: tied to 0, so the table is never written")
            failed.append(f"{macro.name} {WRITE_ENABLE}")
            continue
        traced = checker.trace(WRITE_ENABLE, [enable], constants)
        if not report(checker, macro.name, WRITE_ENABLE, *traced):
            failed.append(f"{macro.name} {WRITE_ENABLE}")
        if not report_loads(checker, macro.name, WRITE_ENABLE, traced[4]):
            failed.append(f"{macro.name} {WRITE_ENABLE} stage")
        writing = dict(constants)
        try:
            propagate(circuit, writing, [(enable, 1)])
        except Contradiction as error:
            print(f"{macro.name} {WRITE_ENABLE} FAIL: {WRITE_ENABLE} high makes net {error} both 0 and 1")
            failed.append(f"{macro.name} {WRITE_ENABLE} contradiction")
            continue
        for group in QUALIFIED:
            nets = [macro.nets[pin] for pin in cell.buses.get(group, [group]) if pin in macro.nets]
            if not nets:
                print(f"{macro.name} {group} FAIL: pin not connected")
                failed.append(f"{macro.name} {group}")
                continue
            traced = checker.trace(group, nets, writing)
            if not report(checker, macro.name, group, *traced):
                failed.append(f"{macro.name} {group}")
            if group in WRITE_GROUPS and not report_loads(checker, macro.name, group, traced[4]):
                failed.append(f"{macro.name} {group} stage")

    for index, (group, pattern, _) in enumerate(args.allow or []):
        if index not in checker.used:
            print(f"allowance {group} {pattern} FAIL: it matched no source, so the list is wider than needed")
            failed.append(f"allowance {group} {pattern}")
    groups = len(macros) * (1 + len(QUALIFIED))
    if failed:
        print(f"MASK WRITE FAIL {len(failed)} items: " + ", ".join(failed))
        sys.exit(1)
    print(f"MASK WRITE PASS {len(macros)} mask macros, {groups} pin groups")


if __name__ == "__main__":
    main()
