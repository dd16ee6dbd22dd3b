#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains of a netlist and their shift testbench
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)\s"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<mark>[^\s])",
    re.S,
)

FLOP = re.compile(r"^SDF[HL]x")
LOCKUP = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
FIRST_STAGE = re.compile(r"^(.*sync[^./]*)\.stage1\b")

# Exit codes: 1 when the chains can't be traced, 3 when they can but break
# a rule of the specification
RULES_BROKEN = 3

TIED_LOW = "'0"


def fail(message):
    print(f"scan: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def rvt_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


# ============================================================================
# Netlist reading
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        yield kind, match.group(kind)


class Reader:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.at = 0

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.at]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def expression(self):
        # Returns a list of (name, index or range or None) terms, msb first
        if self.peek() == "{":
            self.take("{")
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take() == "}":
                    return terms
        kind, value = self.tokens[self.at]
        self.at += 1
        if kind == "constant":
            width, digits = value.split("'")
            width = int(width or 32)
            base = digits[0].lower()
            body = digits[1:].replace("_", "")
            if base == "b":
                bits = body
            elif body.isalnum() and not set(body.lower()) & set("xz"):
                bits = bin(int(body, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            else:
                bits = "x" * width
            return [("1'b" + bit, None) for bit in bits.zfill(width)[-width:]]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [(value, (high, low))]
            self.take("]")
            return [(value, high)]
        return [(value, None)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(Path(path).read_text())
        try:
            while reader.at < len(reader.tokens):
                if reader.take() != "module":
                    continue
                module = Module(reader.take())
                reader.skip_to(";")
                read_module_body(reader, module)
                modules[module.name] = module
        except (SyntaxError, IndexError, ValueError) as error:
            fail(f"{path}: the netlist can't be read at token {reader.at} ({error})")
    return modules


def read_module_body(reader, module):
    while True:
        word = reader.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire"):
            bounds = None
            if reader.peek() == "[":
                reader.take("[")
                high = int(reader.take())
                reader.take(":")
                low = int(reader.take())
                reader.take("]")
                bounds = (high, low)
            while True:
                name = reader.take()
                module.ranges[name] = bounds
                if word != "wire":
                    module.ports[name] = (word, bounds)
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = reader.expression()
            reader.take("=")
            right = reader.expression()
            reader.take(";")
            module.assigns.append((left, right))
        else:
            instance = Instance(word, reader.take())
            reader.take("(")
            while reader.peek() == ".":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                terms = [] if reader.peek() == ")" else reader.expression()
                reader.take(")")
                instance.pins[pin] = terms
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)


def bits_of(module, terms):
    # Expands a connection into single-bit net names, msb first
    bits = []
    for name, select in terms:
        if name.startswith("1'b"):
            bits.append(name)
        elif isinstance(select, int):
            bits.append(f"{name}[{select}]")
        else:
            bounds = select or module.ranges.get(name)
            if bounds is None:
                bits.append(name)
            else:
                high, low = bounds
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
    return bits


def port_bits(bounds, name):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_cell_directions(model_files):
    # Pin directions of every library cell, from the simulation models
    directions = {}
    body = re.compile(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;]*);")
    for path in model_files:
        for match in body.finditer(Path(path).read_text()):
            pins = {}
            for kind, _, names in declaration.findall(match.group(3)):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    """Single-bit connectivity of one module, inputs as sinks of their nets."""

    def __init__(self, module, modules, directions):
        self.sinks = {}
        self.outputs = {}
        self.flops = []
        for instance in module.instances:
            if instance.master in modules:
                child = modules[instance.master]
                for pin, terms in instance.pins.items():
                    kind, bounds = child.ports[pin]
                    for pin_bit, net in zip(port_bits(bounds, pin), bits_of(module, terms)):
                        self.connect(instance, pin_bit, net, kind)
                continue
            pins = directions.get(rvt_name(instance.master))
            if pins is None:
                fail(f"{module.name}: no model of cell {instance.master} ({instance.name})")
            for pin, terms in instance.pins.items():
                for net in bits_of(module, terms):
                    self.connect(instance, pin, net, pins.get(pin, "input"))
            if FLOP.match(instance.master):
                self.flops.append(instance)
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                self.sinks.setdefault(source, []).append(("assign", target))
        self.port_of = {}
        for name, (kind, bounds) in module.ports.items():
            if kind == "output":
                for bit in port_bits(bounds, name):
                    self.port_of[bit] = bit

    def connect(self, instance, pin, net, kind):
        if kind == "output":
            self.outputs[(id(instance), pin)] = net
        else:
            self.sinks.setdefault(net, []).append((instance, pin))

    def output(self, instance, pin):
        return self.outputs.get((id(instance), pin))


class Chain:
    def __init__(self, index):
        self.index = index
        self.steps = []
        self.length = 0
        self.inverted = 0
        self.lockups = 0
        self.exit = None


def next_scan_sinks(graph, modules, net, inverted):
    """Follows a net through buffers and inverters to the scan pins it reaches."""
    found = []
    queue = [(net, inverted)]
    seen = {net}
    while queue:
        net, inverted = queue.pop()
        if net in graph.port_of and graph.port_of[net].startswith("scan_out["):
            found.append(("port", graph.port_of[net], None, inverted))
        for instance, pin in graph.sinks.get(net, []):
            if instance == "assign":
                targets = [(pin, inverted)]
            elif instance.master in modules:
                if pin.startswith("scan_in["):
                    found.append(("partition", instance, pin, inverted))
                continue
            elif FLOP.match(instance.master):
                if pin == "SI":
                    found.append(("flop", instance, pin, inverted))
                continue
            elif LOCKUP.match(instance.master):
                if pin == "D":
                    found.append(("lockup", instance, pin, inverted))
                continue
            elif BUFFER.match(instance.master) and pin == "A":
                targets = [(graph.output(instance, "Y"), inverted)]
            elif INVERTER.match(instance.master) and pin == "A":
                targets = [(graph.output(instance, "Y"), inverted ^ 1)]
            else:
                continue
            for target, parity in targets:
                if target is not None and target not in seen:
                    seen.add(target)
                    queue.append((target, parity))
    return found


def trace_chains(module, modules, directions, summaries):
    graph = Graph(module, modules, directions)
    scan_in = module.ports.get("scan_in")
    if scan_in is None:
        fail(f"{module.name} has no scan_in port")
    chains = []
    on_chain = {}
    for bit in reversed(port_bits(scan_in[1], "scan_in")):
        index = int(bit[len("scan_in["):-1])
        chain = Chain(index)
        net = bit
        inverted = 0
        last = f"scan_in[{index}]"
        while chain.exit is None:
            sinks = next_scan_sinks(graph, modules, net, inverted)
            if not sinks:
                fail(f"{module.name} chain {index}: breaks after {last}, whose output reaches no scan pin")
            if len(sinks) > 1:
                names = ", ".join(describe(kind, item, pin) for kind, item, pin, _ in sinks[:4])
                fail(f"{module.name} chain {index}: forks after {last} into {names}")
            kind, item, pin, inverted = sinks[0]
            if kind == "port":
                chain.exit = item
                chain.inverted = inverted
                break
            key = (item.name, pin)
            if key in on_chain:
                fail(f"{module.name} chain {index}: {describe(kind, item, pin)} is already on chain {on_chain[key]}")
            on_chain[key] = index
            if kind == "flop":
                chain.steps.append(("flop", item.name))
                chain.length += 1
                inverted ^= 1
                net = graph.output(item, "QN")
            elif kind == "lockup":
                chain.steps.append(("lockup", item.name))
                chain.lockups += 1
                net = graph.output(item, "Q")
            else:
                inner_index = int(pin[len("scan_in["):-1])
                inner = summaries[item.master][inner_index]
                chain.steps.append(("partition", f"{item.name}.scan_in[{inner_index}]"))
                chain.length += inner.length
                chain.lockups += inner.lockups
                inverted ^= inner.inverted
                net = graph.output(item, f"scan_out[{inner_index}]")
            last = describe(kind, item, pin)
            if net is None:
                fail(f"{module.name} chain {index}: {last} has no output net")
        chains.append(chain)
    return graph, chains, on_chain


def describe(kind, item, pin):
    if kind == "port":
        return item
    if kind == "partition":
        return f"{item.name}.{pin}"
    return item.name


# ============================================================================
# Rules of the specification
# ============================================================================

def check_rules(graph, chains, on_chain):
    problems = []
    for chain in chains:
        if chain.exit != f"scan_out[{chain.index}]":
            problems.append(f"chain {chain.index} enters at scan_in[{chain.index}] and leaves at {chain.exit}")
        if chain.length == 0:
            problems.append(f"chain {chain.index} holds no scan cell")

    unchained = [flop.name for flop in graph.flops if (flop.name, "SI") not in on_chain]
    if unchained:
        problems.append(f"{len(unchained)} scan cells are on no chain, such as {unchained[0]}")

    # At the top every scan_in enters through a lockup latch at the pin
    if any(kind == "partition" for chain in chains for kind, _ in chain.steps):
        for chain in chains:
            if chain.steps and chain.steps[0][0] != "lockup":
                problems.append(f"chain {chain.index}: scan_in[{chain.index}] reaches {chain.steps[0][1]} "
                                "with no lockup latch at the pin")

    # A first stage is followed by its own second stage and never ends a chain
    for chain in chains:
        steps = chain.steps
        for position, (kind, name) in enumerate(steps):
            match = FIRST_STAGE.match(name) if kind == "flop" else None
            if match is None:
                continue
            following = steps[position + 1] if position + 1 < len(steps) else None
            if following is None:
                problems.append(f"chain {chain.index} ends on the first stage {name}")
            elif following[0] != "flop" or not following[1].startswith(match.group(1) + ".stage2"):
                problems.append(f"chain {chain.index}: first stage {name} is followed by {following[1]}")
    return problems


# ============================================================================
# Outputs
# ============================================================================

def write_report(path, level, chains, problems):
    lines = [
        f"scan chains of {level}",
        "",
        f"{'chain':>5}  {'length':>6}  {'lockups':>7}  {'inverted':>8}  {'first cell':<48}  last cell",
    ]
    for chain in chains:
        first = chain.steps[0][1] if chain.steps else "-"
        last = chain.steps[-1][1] if chain.steps else "-"
        lines.append(f"{chain.index:>5}  {chain.length:>6}  {chain.lockups:>7}  {chain.inverted:>8}  {first:<48}  {last}")
    lines.append("")
    lines.append(f"{len(chains)} chains, {sum(c.length for c in chains)} scan cells, "
                 f"{sum(c.lockups for c in chains)} lockup latches")
    for problem in problems:
        lines.append(f"rule broken: {problem}")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def write_simulation_netlists(sources, out):
    # The kit's models are RVT only, and every flavour of a cell has the same
    # function. Each copy is named by the first module it holds.
    copies = []
    for source in sources:
        text = Path(source).read_text()
        first = re.search(r"\bmodule\s+(\w+)", text)
        if first is None:
            fail(f"{source} holds no module")
        target = Path(out) / f"{first.group(1)}.sim.v"
        target.write_text(re.sub(r"(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text))
        copies.append(str(target.resolve()))
    (Path(out) / "netlists.f").write_text("\n".join(copies) + "\n")


def write_testbench(path, level, module, chains):
    count = len(chains)
    inputs = []
    outputs = []
    for name, (kind, bounds) in module.ports.items():
        width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        (outputs if kind == "output" else inputs).append((name, width))

    # Shift mode holds test_mode and scan_en high and the resets inactive. A
    # partition takes the shift clock at clk and ring_clk, as the top's clock
    # muxes give it, and every other input is held at 0.
    shift_clock = "scan_clk" if "scan_clk" in module.ports else "clk"
    driven = {
        "test_mode": "1'b1",
        "scan_en": "1'b1",
        "rst_n": "1'b1",
        "ring_rst_n": "1'b1",
        "scan_in": "scan_in",
        shift_clock: "shift_clock",
    }
    if shift_clock == "clk":
        driven["ring_clk"] = "shift_clock"

    text = [
        "`timescale 1ns/1ps",
        "",
        "module ssw_gate_scan_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c.length) for c in chains) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c.inverted) for c in chains) + "};",
        "",
        "  logic              shift_clock;",
        "  logic [CHAINS-1:0] scan_in;",
        "  wire  [CHAINS-1:0] scan_out;",
        "",
    ]
    for name, width in outputs:
        if name != "scan_out":
            text.append(f"  wire {width}{name};")
    text.append("")
    connections = []
    for name, _ in inputs:
        connections.append(f"    .{name} ({driven.get(name, TIED_LOW)})")
    for name, _ in outputs:
        connections.append(f"    .{name} ({name})")
    text.append(f"  {level} u_dut (")
    text.append(",\n".join(connections))
    text.append("  );")
    text.append("")
    text.append("  ssw_gate_scan_check #(")
    text.append("    .CHAINS   (CHAINS),")
    text.append("    .LENGTH   (LENGTH),")
    text.append("    .INVERTED (INVERTED)")
    text.append("  ) u_check (")
    text.append("    .shift_clock (shift_clock),")
    text.append("    .scan_in     (scan_in),")
    text.append("    .scan_out    (scan_out)")
    text.append("  );")
    text.append("")
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their shift testbench.")
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition the level holds")
    parser.add_argument("--models", action="append", default=[], help="cell models, for pin directions")
    parser.add_argument("--out", required=True, help="folder for the report, netlist copies and testbench")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    directions = read_cell_directions(options.models)

    # Partitions first, so the level's chains can pass through them
    summaries = {}
    broken_partitions = 0
    partition_modules = read_netlists(options.partition)
    for name, module in partition_modules.items():
        graph, chains, on_chain = trace_chains(module, {}, directions, summaries)
        problems = check_rules(graph, chains, on_chain)
        for line in write_report(out / f"{name}.chains.rpt", name, chains, problems):
            print(f"scan: {line}" if line else "scan:")
        broken_partitions += len(problems)
        summaries[name] = {chain.index: chain for chain in chains}

    modules = read_netlists([options.netlist])
    if options.level not in modules:
        fail(f"{options.netlist} holds no module {options.level}")
    module = modules[options.level]
    graph, chains, on_chain = trace_chains(module, partition_modules, directions, summaries)
    problems = check_rules(graph, chains, on_chain)
    for line in write_report(out / f"{options.level}.chains.rpt", options.level, chains, problems):
        print(f"scan: {line}" if line else "scan:")

    # Broken rules still leave chains that can be shifted, so the testbench
    # is written and the exit code tells the caller
    write_simulation_netlists([options.netlist] + options.partition, out)
    write_testbench(out / "ssw_gate_scan_tb.sv", options.level, module, chains)
    if problems or broken_partitions:
        print(f"scan: FAIL {len(problems) + broken_partitions} scan rules broken", file=sys.stderr)
        sys.exit(RULES_BROKEN)


if __name__ == "__main__":
    main()
