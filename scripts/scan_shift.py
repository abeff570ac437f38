#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift a pattern through every scan chain
# ============================================================================

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

from cell_models import write_cell_models

CHECK = "scan_shift"

# Spare flops are left off the chains on purpose
SPARE_FLOP = re.compile(r"spare_[a-z0-9]+_flop_\d+$")


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail("unbalanced braces in a Liberty file")


# Attributes of a group without those of its nested groups
def own_attributes(body):
    depth = 0
    kept = []
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth <= 1:
            kept.append(character)
    return "".join(kept)


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.start())
            cell = {"inputs": [], "outputs": {}, "state": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pin_body = own_attributes(group_body(body, pin.start()))
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if flop:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
                cell["state"] = (flop.group(1), flop.group(2), next_state.group(1) if next_state else None)
            cells[name] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = not primary()
        elif token == "(":
            result = disjunction()
            if take() != ")":
                fail(f"cannot read Liberty function {expression}")
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            fail(f"unknown name {token} in Liberty function {expression}")
        while peek() == "'":
            take()
            result = not result
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            result = primary() and result
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = conjunction() != result
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = exclusive() or result
        return result

    result = disjunction()
    if position != len(tokens):
        fail(f"cannot read Liberty function {expression}")
    return result


# ('repeater', input, output, inverts), ('scan', output, inverts) or None
def classify(cell):
    if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1 and cell["state"] is None:
        (output, function), = cell["outputs"].items()
        if function is None:
            return None
        source = cell["inputs"][0]
        low = evaluate(function, {source: False})
        high = evaluate(function, {source: True})
        if low != high:
            return ("repeater", source, output, low)
        return None
    if cell["state"] and {"SE", "SI"} <= set(cell["inputs"]):
        state, inverse, next_state = cell["state"]
        pins = {name: False for name in cell["inputs"]}
        pins["SE"] = True
        shifted = {}
        for bit in (False, True):
            pins["SI"] = bit
            stored = evaluate(next_state, pins)
            shifted[bit] = {state: stored, inverse: not stored}
        for output, function in cell["outputs"].items():
            if function is None:
                continue
            low = evaluate(function, shifted[False])
            high = evaluate(function, shifted[True])
            if low != high:
                return ("scan", output, low)
    return None


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text, separator=","):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top_level(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
        if constant:
            digits = constant.group(2).replace("_", "")
            return [f"const:{digit}" for digit in digits.rjust(int(constant.group(1)), "0")]
        selected = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+)(?::(\d+))?\]", expression)
        if selected:
            name = clean(selected.group(1))
            high = int(selected.group(2))
            low = int(selected.group(3)) if selected.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        name = clean(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(read_text(path))
        for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
            module = Module(clean(match.group(1)))
            body = match.group(2)
            statements = [part.strip() for part in body[body.find(";") + 1:].split(";")]
            for statement in statements:
                declared = re.match(r"(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                if declared:
                    for name in split_top_level(declared.group(4)):
                        name = clean(name)
                        if declared.group(2) is not None:
                            module.widths[name] = (int(declared.group(2)), int(declared.group(3)))
                        if declared.group(1) != "wire":
                            module.directions[name] = declared.group(1)
                    continue
                assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                if assigned:
                    for target, source in zip(module.bits(assigned.group(1)), module.bits(assigned.group(2))):
                        module.aliases[target] = source
                    continue
                instance = re.match(rf"({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
                if instance:
                    connections = {}
                    for connection in split_top_level(instance.group(3)):
                        pin = re.match(rf"\s*\.\s*({IDENTIFIER})\s*\((.*)\)\s*$", connection, re.S)
                        if not pin:
                            fail(f"cannot read a connection of {clean(instance.group(2))} in {module.name}")
                        connections[clean(pin.group(1))] = pin.group(2)
                    module.instances.append((clean(instance.group(1)), clean(instance.group(2)), connections))
                elif statement and not statement.startswith(("reg ", "supply", "tri", "parameter", "localparam")):
                    fail(f"cannot read statement '{statement[:60]}' in {module.name}")
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.kinds = {name: classify(cell) for name, cell in cells.items()}
        self.loads = {}
        self.pins = {}
        self.traced = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        loads = {}
        pins = {}
        for cell, name, connections in module.instances:
            for pin, expression in connections.items():
                bits = module.bits(expression)
                if cell in self.modules:
                    child = self.modules[cell]
                    for child_bit, net in zip(child.bits(pin), bits):
                        if child.directions.get(pin) == "input":
                            loads.setdefault(net, []).append((name, cell, child_bit))
                        pins[(name, child_bit)] = net
                elif len(bits) == 1:
                    loads.setdefault(bits[0], []).append((name, cell, pin))
                    pins[(name, pin)] = bits[0]
        for target, source in module.aliases.items():
            loads.setdefault(source, []).append(("assign", None, target))
        self.loads[module.name] = loads
        self.pins[module.name] = pins

    # Scan cells and spare scan cells in a module and below it
    def scan_cells(self, module_name):
        count = 0
        spares = 0
        for cell, name, _ in self.modules[module_name].instances:
            if cell in self.modules:
                inner_count, inner_spares = self.scan_cells(cell)
                count += inner_count
                spares += inner_spares
            elif self.kinds.get(cell) and self.kinds[cell][0] == "scan":
                if SPARE_FLOP.match(name):
                    spares += 1
                else:
                    count += 1
        return count, spares

    # Length, inversion and end port of the chain that starts at a port bit
    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        loads = self.loads[module_name]
        outputs = self.pins[module_name]
        net = start
        length = 0
        inverted = False
        visited = set()
        while True:
            ends = []
            stack = [(net, inverted)]
            while stack:
                current, parity = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                port = current.split("[")[0]
                if port == "scan_out" and module.directions.get(port) == "output":
                    ends.append(("port", current, parity))
                for name, cell, pin in loads.get(current, []):
                    if name == "assign":
                        stack.append((pin, parity))
                        continue
                    if cell in self.modules:
                        if pin.startswith("scan_in"):
                            ends.append(("block", (name, cell, pin), parity))
                        continue
                    kind = self.kinds.get(cell)
                    if kind and kind[0] == "repeater" and pin == kind[1]:
                        if (name, kind[2]) in outputs:
                            stack.append((outputs[(name, kind[2])], parity != kind[3]))
                    elif kind and kind[0] == "scan" and pin == "SI":
                        ends.append(("flop", (name, cell), parity))
            if len(ends) != 1:
                found = ", ".join(str(end[1]) for end in ends) or "nothing"
                fail(f"chain from {start} in {module_name} reaches {found} after {length} flops")
            kind, target, inverted = ends[0]
            if kind == "port":
                result = (length, inverted, target)
                self.traced[key] = result
                return result
            if kind == "flop":
                name, cell = target
                output_pin = self.kinds[cell][1]
                inverted = inverted != self.kinds[cell][2]
                length += 1
                net = outputs.get((name, output_pin))
                if net is None:
                    fail(f"scan flop {name} in {module_name} drives nothing")
                continue
            name, cell, pin = target
            inner_length, inner_inverted, end_port = self.trace(cell, pin)
            length += inner_length
            inverted = inverted != inner_inverted
            net = outputs.get((name, end_port))
            if net is None:
                fail(f"{end_port} of {name} in {module_name} is not connected")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_harness(path, top, module, chains, clocks, held, extra_cycles):
    cycles = max(length for _, length, _ in chains) + extra_cycles
    generator = random.Random(1)
    lines = ["`timescale 1ns/1ps", "module scan_shift_harness;"]
    for port, direction in module.directions.items():
        high, low = module.widths.get(port, (0, 0))
        width = f"[{high}:{low}] " if port in module.widths else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines.append(f"  {top} dut ({', '.join(f'.{port}({port})' for port in module.directions)});")
    lines.append(f"  logic [{cycles - 1}:0] pattern [{len(chains)}];")
    lines.append("  integer cycle;")
    lines.append("  integer errors;")
    lines.append(f"  integer chain_errors [{len(chains)}];")
    lines.append("  initial begin")
    for port, direction in module.directions.items():
        if direction == "input" and port not in clocks:
            value = held.get(port, 0)
            lines.append(f"    {port} = '{value};")
    for port in clocks:
        lines.append(f"    {port} = 1'b0;")
    for index, (bit, length, inverted) in enumerate(chains):
        word = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{index}] = {cycles}'b{word};")
    lines.append("    errors = 0;")
    lines.append(f"    for (cycle = 0; cycle < {len(chains)}; cycle = cycle + 1) chain_errors[cycle] = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, (bit, length, inverted) in enumerate(chains):
        lines.append(f"      if (cycle >= {length} && scan_out{bit} !== (pattern[{index}][cycle - {length}] ^ 1'b{int(inverted)})) begin")
        lines.append(f"        if (errors < 20) $display(\"chain scan_in{bit}: cycle %0d out %b\", cycle, scan_out{bit});")
        lines.append("        errors = errors + 1;")
        lines.append(f"        chain_errors[{index}] = chain_errors[{index}] + 1;")
        lines.append("      end")
        lines.append(f"      scan_in{bit} = pattern[{index}][cycle];")
    lines.append("      #5;")
    for port in clocks:
        lines.append(f"      {port} = 1'b1;")
    lines.append("      #5;")
    for port in clocks:
        lines.append(f"      {port} = 1'b0;")
    lines.append("    end")
    for index, (bit, length, inverted) in enumerate(chains):
        lines.append(f"    if (chain_errors[{index}] != 0) $display(\"chain scan_in{bit}: %0d wrong bits\", chain_errors[{index}]);")
    lines.append("    $display(\"SHIFT ERRORS %0d\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, seconds):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s (log {log})")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} ended with {result.returncode} (log {log})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE during shift")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator-command", default="",
                        help="a four-state simulator that compiles and runs FILES --top TOP at once, in place of Verilator")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    top = modules[arguments.top]
    for port in ["scan_in", "scan_out", *arguments.clock]:
        if port not in top.directions:
            fail(f"{arguments.top} has no port {port}")

    # Tap and fill cells have no pins and no Liberty view, so they get empty modules.
    used = set()
    physical = set()
    for module in modules.values():
        for cell, _, connections in module.instances:
            if cell not in modules:
                (used if connections else physical).add(cell)
    physical -= used
    model_names = set()
    for path in arguments.model:
        model_names.update(re.findall(r"\bmodule\s+(\w+)", read_text(path)))
    cells = read_cells(arguments.liberty, used - model_names)
    tracer = Tracer(modules, cells)

    # Chains from the netlist
    chains = []
    high, low = top.widths.get("scan_in", (0, 0))
    for bit in range(min(high, low), max(high, low) + 1):
        start = f"scan_in[{bit}]" if "scan_in" in top.widths else "scan_in"
        end = start.replace("scan_in", "scan_out")
        if not tracer.loads[top.name].get(start):
            print(f"chain {bit:3d}: unused")
            continue
        length, inverted, finish = tracer.trace(top.name, start)
        if finish != end:
            fail(f"chain {start} ends at {finish}")
        if length == 0:
            fail(f"chain {start} holds no flop")
        print(f"chain {bit:3d}: {length:5d} flops, {'inverting' if inverted else 'non-inverting'}")
        suffix = start[len("scan_in"):]
        chains.append((suffix, length, inverted))
    if not chains:
        fail(f"{arguments.top} has no scan chain")
    chained = sum(length for _, length, _ in chains)
    scan_flops, spare_flops = tracer.scan_cells(arguments.top)
    print(f"FIGURE scan_chains_{arguments.top} {len(chains)}")
    print(f"FIGURE scan_flops_{arguments.top} {chained}")
    print(f"FIGURE scan_flops_spare_{arguments.top} {spare_flops}")
    print(f"FIGURE scan_flops_unchained_{arguments.top} {scan_flops - chained}")
    if scan_flops != chained:
        fail(f"{scan_flops - chained} scan flops of {arguments.top} are on no chain")

    # Build and run
    held = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if port not in top.directions:
            fail(f"{arguments.top} has no port {port}")
        held[port] = int(value)
    harness = os.path.join(arguments.work, "scan_shift_harness.sv")
    models = os.path.join(arguments.work, "cell_models.v")
    write_harness(harness, arguments.top, top, chains, arguments.clock, held, 64)
    problem = write_cell_models(models, arguments.liberty, arguments.work, arguments.timeout)
    if problem:
        fail(problem)
    with open(models, "a") as handle:
        for cell in sorted(physical):
            handle.write(f"module {cell};\nendmodule\n")
    files = [harness, models, *arguments.model, *arguments.netlist]
    log = os.path.join(arguments.work, "run.log")
    if arguments.simulator_command:
        run([*arguments.simulator_command.split(), *files, "--top", "scan_shift_harness"], log, arguments.timeout)
    else:
        build = os.path.join(arguments.work, "obj")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_harness", "-j", arguments.threads, "--Mdir", build,
             "-o", "scan_shift", *files], os.path.join(arguments.work, "build.log"), arguments.timeout)
        run([os.path.join(build, "scan_shift")], log, arguments.timeout)

    with open(log) as handle:
        text = handle.read()
    print(text, end="")
    errors = re.search(r"SHIFT ERRORS (\d+)", text)
    if not errors:
        fail(f"no result line in {log}")
    print(f"FIGURE scan_shift_errors_{arguments.top} {errors.group(1)}")
    if int(errors.group(1)) != 0:
        fail(f"{errors.group(1)} bits came out wrong")
    print(f"PASS {CHECK}: {len(chains)} chains of {arguments.top} shift intact")


if __name__ == "__main__":
    main()
