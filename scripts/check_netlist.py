#!/usr/bin/env python3
"""Reads back the two hand-off netlists, without and with supply pins.

Both must parse, hold exactly the same instances of the same masters and the same signal connections, and
only the second may connect VDD and VSS, on every instance. The counts go to a report that the database
and timer checks compare against.
"""

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD", "VSS"}
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*)|"
                   r"(/\*.*?\*/)|(\S))", re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise NetlistError(f"unreadable text at offset {position}")
            return
        position = match.end()
        escaped, name, constant, number, line_comment, block_comment, symbol = match.groups()
        if line_comment or block_comment:
            continue
        if escaped:
            yield "name", escaped[1:]
        elif name:
            yield "name", name
        elif constant:
            yield "constant", constant
        elif number:
            yield "number", number
        else:
            yield "symbol", symbol


def connections(statement, path, name):
    """The named connections of an instance statement, as (pin, tokens inside its parentheses)."""
    result = []
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ("symbol", ","):
            index += 1
            continue
        if statement[index] != ("symbol", ".") or statement[index + 2] != ("symbol", "("):
            raise NetlistError(f"{path}: instance {name}: unreadable connection")
        pin = statement[index + 1][1]
        depth, end = 0, index + 2
        while True:
            if statement[end] == ("symbol", "("):
                depth += 1
            elif statement[end] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    break
            end += 1
        result.append((pin, statement[index + 3:end]))
        index = end + 1
    return result


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if any(token[0] != "name" or token[1] != "endmodule" for token in statement):
        raise NetlistError("text after the last statement")


def declared(statement):
    """Bit names of a port or wire declaration."""
    words = [value for _, value in statement]
    width = None
    if len(words) >= 6 and words[1] == "[":
        width = (int(words[2]), int(words[4]))
        names = words[6:]
    else:
        names = words[1:]
    names = [name for name in names if name != ","]
    if width is None:
        return names
    low, high = min(width), max(width)
    return [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]


def bits(expression):
    """Net bits of a connection expression: names, bit selects and concatenations."""
    result = []
    index = 0
    while index < len(expression):
        kind, value = expression[index]
        if kind == "name":
            if index + 3 < len(expression) and expression[index + 1] == ("symbol", "[") \
                    and expression[index + 3] == ("symbol", "]"):
                result.append(f"{value}[{expression[index + 2][1]}]")
                index += 4
                continue
            result.append(value)
        elif kind == "constant":
            result.append(value)
        elif value not in "{},":
            raise NetlistError(f"unexpected '{value}' in a connection")
        index += 1
    return result


def read_netlist(path):
    text = Path(path).read_text()
    design = {"module": None, "ports": {}, "wires": set(), "instances": {}, "assigns": 0}
    for statement in statements(text):
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword == "endmodule":
            statement = statement[1:]
            if not statement:
                continue
            keyword = statement[0][1]
        if keyword == "module":
            if design["module"] is not None:
                raise NetlistError(f"{path}: more than one module")
            design["module"] = statement[1][1]
        elif keyword in ("input", "output", "inout"):
            for name in declared(statement):
                design["ports"][name] = keyword
        elif keyword == "wire":
            design["wires"].update(declared(statement))
        elif keyword == "assign":
            design["assigns"] += 1
        elif statement[0][0] == "name" and len(statement) >= 3 and statement[1][0] == "name" \
                and statement[2] == ("symbol", "("):
            master, name = statement[0][1], statement[1][1]
            if name in design["instances"]:
                raise NetlistError(f"{path}: instance {name} twice")
            pins = {pin: bits(tokens) for pin, tokens in connections(statement, path, name)}
            design["instances"][name] = {"master": master, "pins": pins}
        else:
            raise NetlistError(f"{path}: unknown statement '{' '.join(v for _, v in statement[:4])}'")
    if design["module"] is None or not design["instances"]:
        raise NetlistError(f"{path}: no module or no instances")
    return design


def signal_nets(design):
    """Every net that a DEF or SPEF of the layout names: ports and wires, without supplies."""
    return (set(design["ports"]) | design["wires"]) - SUPPLIES


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--power-netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        plain = read_netlist(args.netlist)
        power = read_netlist(args.power_netlist)
    except (OSError, NetlistError) as error:
        sys.exit(f"FAIL netlist: {error}")

    failures = []
    for label, design in (("netlist", plain), ("power netlist", power)):
        if design["module"] != args.top:
            failures.append(f"{label} module is {design['module']}, not {args.top}")

    only_plain = sorted(set(plain["instances"]) - set(power["instances"]))
    only_power = sorted(set(power["instances"]) - set(plain["instances"]))
    if only_plain or only_power:
        failures.append(f"{len(only_plain)} instances only in the netlist (first {only_plain[:3]}), "
                        f"{len(only_power)} only in the power netlist (first {only_power[:3]})")

    unpowered, powered, differ = [], [], []
    for name, instance in plain["instances"].items():
        other = power["instances"].get(name)
        if other is None:
            continue
        if other["master"] != instance["master"]:
            differ.append(f"{name} is {instance['master']} and {other['master']}")
        supplies = {bit for bits_ in other["pins"].values() for bit in bits_} & SUPPLIES
        if supplies != SUPPLIES:
            unpowered.append(name)
        if {bit for bits_ in instance["pins"].values() for bit in bits_} & SUPPLIES:
            powered.append(name)
        signals = {pin: nets for pin, nets in other["pins"].items() if not (nets and set(nets) <= SUPPLIES)}
        if signals != instance["pins"]:
            differ.append(f"{name} has other signal connections")
    if differ:
        failures.append(f"{len(differ)} instances differ, first: {differ[0]}")
    if unpowered:
        failures.append(f"{len(unpowered)} instances of the power netlist lack VDD or VSS, first {unpowered[0]}")
    if powered:
        failures.append(f"{len(powered)} instances of the netlist connect a supply, first {powered[0]}")
    if not SUPPLIES <= set(power["ports"]):
        failures.append("the power netlist has no VDD and VSS ports")
    if SUPPLIES & set(plain["ports"]):
        failures.append("the netlist has supply ports")
    if set(plain["ports"]) != set(power["ports"]) - SUPPLIES:
        failures.append("the signal ports differ")

    for failure in failures:
        print(f"FAIL netlist: {failure}")
    if failures:
        sys.exit(1)

    nets = signal_nets(plain)
    macros = sum(1 for instance in plain["instances"].values() if instance["master"].startswith("RM_"))
    Path(args.report).write_text(f"instances {len(plain['instances'])}\nnets {len(nets)}\n"
                                 f"ports {len(plain['ports'])}\nmacros {macros}\n")
    print(f"PASS netlist: {len(plain['instances'])} instances ({macros} macros) in both netlists, "
          f"{len(nets)} nets, {len(plain['ports'])} ports, VDD and VSS on every instance of the power netlist only")


if __name__ == "__main__":
    main()
