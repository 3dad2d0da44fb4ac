#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist and writes the shift testbench that flushes them."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class TraceError(Exception):
    pass


def read_liberty(paths):
    """Cell name to {pin: (direction, function)} for every cell of the Liberty files."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in "\n".join(Path(p).read_text() for p in paths).splitlines():
        line = line.split("//")[0]
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if match:
            cell, cell_depth = match.group(1), depth
            cells[cell] = {}
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if match and cell:
            pin, pin_depth = match.group(1), depth
            cells[cell][pin] = ["", ""]
        match = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if match and cell and pin:
            cells[cell][pin][0 if match.group(1) == "direction" else 1] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    if not cells:
        raise TraceError(f"no cells in {' '.join(paths)}")
    return {name: {p: tuple(v) for p, v in pins.items()} for name, pins in cells.items()}


def net_name(tokens):
    """One net from the tokens of a connection, or None for a constant or an open pin."""
    if not tokens or re.match(r"\d+'", tokens[0]):
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    if len(tokens) != 1:
        raise TraceError(f"cannot read connection {' '.join(tokens)}")
    return name


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise TraceError(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    tokens = TOKEN.findall(text[start.end():end])

    ports = {}
    instances = {}
    aliases = []
    statements = []
    current = []
    depth = 0
    for token in tokens:
        if token == ";" and depth == 0:
            statements.append(current)
            current = []
            continue
        depth += token in "({"
        depth -= token in ")}"
        current.append(token)

    for statement in statements[1:]:
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = 1
            names = [t for t in statement[1:] if t not in ",;"]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                low = min(int(names[1]), int(names[3]))
                names = names[5:]
            else:
                low = None
            for name in names:
                ports[name.lstrip("\\")] = (head, width, low)
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            equal = statement.index("=")
            aliases.append((net_name(statement[1:equal]), net_name(statement[equal + 1:])))
        else:
            cell, name = head, statement[1].lstrip("\\")
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise TraceError(f"instance {name}: cannot read its connections")
                pin = body[index + 1]
                level, close = 1, index + 3
                while level:
                    level += body[close] == "("
                    level -= body[close] == ")"
                    close += 1
                inner = body[index + 3:close - 1]
                if inner and inner[0] == "{":
                    bits = [net_name(group.split()) for group in " ".join(inner[1:-1]).split(" , ")]
                    pins[pin] = bits
                else:
                    pins[pin] = net_name(inner)
                index = close
            instances[name] = (cell, pins)
    return ports, instances, aliases


class Netlist:
    def __init__(self, ports, instances, aliases, liberty):
        self.ports = ports
        self.instances = instances
        self.liberty = liberty
        self.root = {}
        for left, right in aliases:
            if left and right and self.find(left) != self.find(right):
                left, right = self.find(left), self.find(right)
                if self.is_port(right):
                    left, right = right, left
                self.root[right] = left
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if isinstance(net, list) or net is None:
                    continue
                net = self.find(net)
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.ports

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def direction(self, cell, pin):
        pins = self.liberty.get(cell)
        if pins is None:
            raise TraceError(f"cell {cell} is in no Liberty file")
        if pin not in pins:
            raise TraceError(f"cell {cell} has no pin {pin} in the Liberty")
        return pins[pin][0]

    def through(self, cell):
        """(input, output, inverting) for a buffer or inverter, else None."""
        pins = self.liberty.get(cell, {})
        inputs = [p for p, (d, _) in pins.items() if d == "input"]
        outputs = [(p, f) for p, (d, f) in pins.items() if d == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0][1].replace(" ", "")
        if function == inputs[0]:
            return inputs[0], outputs[0][0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0], outputs[0][0], True
        return None

    def is_scan_flop(self, name):
        cell, pins = self.instances[name]
        return "SCD" in pins and "SCE" in pins

    def flop_outputs(self, name):
        """(net, inverting) for each output of a flop that is connected."""
        cell, pins = self.instances[name]
        result = []
        for pin, (direction, function) in self.liberty.get(cell, {}).items():
            if direction == "output" and pins.get(pin):
                result.append((self.find(pins[pin]), function.replace(" ", "").startswith("IQN")))
        return result

    def port_bit(self, name, bit):
        return self.find(f"{name}[{bit}]")

    def forward(self, net, inverted):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        flops, outputs = [], []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.port_of(net):
                outputs.append((self.port_of(net), inverted))
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name][0]
                if pin == "SCD" and self.is_scan_flop(name):
                    flops.append((name, inverted))
                    continue
                link = self.through(cell)
                if link and pin == link[0]:
                    out = self.instances[name][1].get(link[1])
                    if out:
                        stack.append((self.find(out), inverted ^ link[2]))
        return flops, outputs

    def port_of(self, net):
        return net if re.match(r"scan_out\[\d+\]$", net) else None

    def backward(self, net):
        """The port that drives a net through buffers and inverters, and the inversion."""
        inverted = False
        for _ in range(64):
            if net not in self.driver:
                return net, inverted
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            link = self.through(cell)
            if not link or not pins.get(link[0]):
                return f"{name}/{pin}", inverted
            net = self.find(pins[link[0]])
            inverted ^= link[2]
        raise TraceError(f"no driver found within 64 stages behind {net}")


def trace_chains(netlist, chains, enable):
    result = []
    enable_net = netlist.find(enable)
    on_chain = {}
    for chain in range(chains):
        members = []
        net, inverted = netlist.port_bit("scan_in", chain), False
        while True:
            flops, outputs = netlist.forward(net, inverted)
            where = f"chain {chain}, " + (f"flop {len(members)} ({members[-1][0]})" if members else f"scan_in[{chain}]")
            if len(flops) > 1:
                raise TraceError(f"{where} forks into {len(flops)} scan inputs ({flops[0][0]}, {flops[1][0]})")
            if flops and outputs:
                raise TraceError(f"{where} reaches both {flops[0][0]} and {outputs[0][0]}")
            if outputs:
                port, inverted = outputs[0]
                if len(outputs) > 1 or port != netlist.port_bit("scan_out", chain):
                    raise TraceError(f"{where} ends at {', '.join(o[0] for o in outputs)}, not scan_out[{chain}]")
                if not members:
                    raise TraceError(f"chain {chain} holds no flop")
                break
            if not flops:
                raise TraceError(f"{where} reaches no scan input and no scan_out")

            name, inverted = flops[0]
            if name in on_chain:
                raise TraceError(f"{where} reaches {name}, which is already on chain {on_chain[name]}")
            on_chain[name] = chain
            members.append((name, inverted))
            where = f"chain {chain}, flop {len(members)} ({name})"
            enable_pin = netlist.instances[name][1].get("SCE")
            if not enable_pin:
                raise TraceError(f"{where} has its SCE tied or open")
            source, enable_inverted = netlist.backward(netlist.find(enable_pin))
            if source != enable_net or enable_inverted:
                raise TraceError(f"{where} takes SCE from {source}{' inverted' if enable_inverted else ''}, not {enable}")

            onward = [o for o in netlist.flop_outputs(name) if any(netlist.forward(*o))]
            if not onward:
                raise TraceError(f"{where} reaches no scan input and no scan_out")
            if len(onward) > 1:
                raise TraceError(f"{where} continues the chain from {len(onward)} outputs")
            net, flop_inverted = onward[0]
            inverted ^= flop_inverted
        result.append({"members": members, "inverted": inverted})
    stray = [name for name in netlist.instances if netlist.is_scan_flop(name) and name not in on_chain]
    return result, stray


def macro_pins(netlist):
    """Enables to hold low and strobes to watch, per SRAM macro, as (instance, pin) pairs."""
    held, watched = [], []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if "A_MEN" not in pins:
            continue
        for port in "AB":
            if f"{port}_MEN" not in pins:
                continue
            held += [(name, f"{port}_MEN"), (name, f"{port}_BIST_MEN")]
            watched += [(name, f"{port}_WEN"), (name, f"{port}_BIST_WEN"), (name, f"{port}_BIST_EN")]
    return held, watched


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def write_testbench(path, top, ports, lengths, inverted, held, watched, period):
    longest = max(lengths)
    chains = len(lengths)
    kinds = sorted({pin for _, pin in watched})
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};",
        f"  localparam bit [CHAINS-1:0] INVERTED = {chains}'b{''.join('1' if i else '0' for i in reversed(inverted))};",
        f"  localparam int ALTERNATING = {longest};",
        f"  localparam int RANDOM = {longest};",
        f"  localparam int CYCLES = ALTERNATING + RANDOM + {longest};",
        f"  localparam real PERIOD = {period};",
        f"  localparam int HELD = {len(held)};",
        f"  localparam int WATCHED = {len(watched)};",
        "",
    ]

    connections = []
    for name, (direction, width, low) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        vector = f" [{low + width - 1}:{low}]" if low is not None else ""
        lines.append(f"  {kind}{vector} {escaped(name)};")
        connections.append(f"    .{escaped(name)}({escaped(name)})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  wire [HELD-1:0] held = {",
        ",\n".join(f"    dut.{escaped(n)}.{p}" for n, p in reversed(held)),
        "  };",
        "  wire [WATCHED-1:0] watched = {",
        ",\n".join(f"    dut.{escaped(n)}.{p}" for n, p in reversed(watched)),
        "  };",
        "  string held_name [HELD] = '{",
        ",\n".join(f'    "{n}/{p}"' for n, p in held),
        "  };",
        "  string watched_name [WATCHED] = '{",
        ",\n".join(f'    "{n}/{p}"' for n, p in watched),
        "  };",
        f"  localparam int KINDS = {len(kinds)};",
        "  string kind_name [KINDS] = '{" + ", ".join(f'"{k}"' for k in kinds) + "};",
        "  int kind_of [WATCHED] = '{" + ", ".join(str(kinds.index(p)) for _, p in watched) + "};",
        "",
    ]
    inputs = [name for name, (direction, _, _) in ports.items() if direction == "input"]
    settings = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "clk": "1'b0"}
    lines += ["  initial begin"]
    lines += [f"    {escaped(name)} = {settings.get(name, chr(39) + '0')};" for name in inputs]
    lines += ["  end", ""]

    lines.append("  // functional inputs change at random in every cycle, and none of them may reach a macro enable")
    lines.append("  task automatic drive_inputs();")
    for name in inputs:
        if name in settings or name == "scan_in":
            continue
        words = (ports[name][1] + 31) // 32
        lines.append(f"    {escaped(name)} = {{{', '.join(['$urandom'] * words)}}};")
    lines += ["  endtask", ""]
    lines.append(TESTBENCH_BODY)
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


TESTBENCH_BODY = """\
  bit stream [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int held_high [HELD];
  int watched_high [WATCHED];
  int watched_unknown [WATCHED];
  int failures;

  // alternating bits, then a 31-bit LFSR seeded per chain
  function automatic void fill_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [30:0] lfsr;
      lfsr = 31'h1234567 ^ (31'(chain + 1) * 31'h09e3779b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < ALTERNATING) begin
          stream[chain][cycle] = cycle[0];
        end else begin
          stream[chain][cycle] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
  endfunction

  task automatic check_macros(input int cycle, input string when);
    for (int i = 0; i < HELD; i++) begin
      if (held[i] !== 1'b0) begin
        if (held_high[i] == 0)
          $display("SCAN FAIL macro enable %s is %b in cycle %0d (%s)", held_name[i], held[i], cycle, when);
        held_high[i]++;
        failures++;
      end
    end
    for (int i = 0; i < WATCHED; i++) begin
      watched_high[i] += watched[i] === 1'b1;
      watched_unknown[i] += watched[i] !== 1'b1 && watched[i] !== 1'b0;
    end
  endtask

  // bit c enters on the clock edge of cycle c and leaves a chain of n flops in cycle c + n - 1
  initial begin
    int first;
    bit expected;
    fill_streams();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 8);
      drive_inputs();
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(PERIOD / 4);
      check_macros(cycle, "before the edge");
      #(PERIOD / 8);
      clk = 1'b1;
      #(PERIOD * 3 / 8);
      check_macros(cycle, "after the edge");
      for (int chain = 0; chain < CHAINS; chain++) begin
        first = cycle - LENGTH[chain] + 1;
        if (first >= 0) begin
          expected = stream[chain][first] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected bit %0d of the stream, %b",
                       chain, cycle, scan_out[chain], first, expected);
            mismatches[chain]++;
            failures++;
          end
        end
      end
      #(PERIOD / 8);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, LENGTH[chain],
               compared[chain], mismatches[chain]);
    for (int i = 0; i < HELD; i++)
      if (held_high[i] != 0)
        $display("SCAN FAIL enable %s not low in %0d samples", held_name[i], held_high[i]);
    $display("macro enables: %0d pins, %0d samples each", HELD, 2 * CYCLES);
    for (int kind = 0; kind < KINDS; kind++) begin
      int pins, high, unknown, most;
      pins = 0; high = 0; unknown = 0; most = 0;
      for (int i = 0; i < WATCHED; i++) begin
        if (kind_of[i] != kind)
          continue;
        pins++;
        high += watched_high[i] != 0;
        unknown += watched_unknown[i] != 0;
        most = watched_high[i] > most ? watched_high[i] : most;
      end
      $display("strobe %s: high on %0d of %0d pins (at most %0d samples), unknown on %0d", kind_name[kind],
               high, pins, most, unknown);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL %0d faults", failures);
    $fatal(1);
  end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty of the cells and macros, for pin directions and functions")
    parser.add_argument("--out", required=True, help="folder for the testbench and the chain report")
    parser.add_argument("--top", default="cov_raster")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--macros", type=int, required=True, help="number of SRAM macros the netlist must hold")
    parser.add_argument("--period", type=float, default=40.0, help="scan clock period in ns")
    parser.add_argument("--enable", default="scan_en")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        liberty = read_liberty(args.liberty)
        ports, instances, aliases = read_netlist(args.netlist, args.top)
        for port in ("scan_in", "scan_out", args.enable, "scan_mode", "clk", "rst_n"):
            if port not in ports:
                raise TraceError(f"port {port} missing from {args.top}")
        netlist = Netlist(ports, instances, aliases, liberty)
        chains, stray = trace_chains(netlist, args.chains, args.enable)
        held, watched = macro_pins(netlist)
    except (OSError, TraceError) as error:
        print(f"SCAN FAIL trace: {error}")
        return 1

    macros = len({name for name, _ in held})
    report = [f"netlist {args.netlist}", f"{len(instances)} instances, {macros} SRAM macros"]
    for index, chain in enumerate(chains):
        members = chain["members"]
        report.append(f"chain {index}: {len(members)} flops, first {members[0][0]}, last {members[-1][0]}"
                      f"{', inverting' if chain['inverted'] else ''}")
    report.append(f"{sum(len(c['members']) for c in chains)} flops on chains, {len(stray)} scan flops on none")
    report += [f"  off every chain: {name}" for name in stray[:20]]
    (out / "chains.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(chains) + 3]))

    faults = 0
    if stray:
        print(f"SCAN FAIL trace: {len(stray)} scan flops are on no chain, such as {stray[0]}")
        faults += 1
    if macros != args.macros:
        print(f"SCAN FAIL trace: {macros} SRAM macros found, {args.macros} expected")
        faults += 1
    if faults:
        return 1

    write_testbench(out / "scan_shift_tb.sv", args.top, ports, [len(c["members"]) for c in chains],
                    [c["inverted"] for c in chains], held, watched, args.period)
    print(f"testbench {out / 'scan_shift_tb.sv'}: {len(held)} enables held low, {len(watched)} strobes watched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
