import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
LIBRARY_SETS = (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", ""))
PATTERN_BITS = 128
# shift cycles ahead of the pattern, in which the clock-gate latches settle
WARM_UP = 2


class CheckError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = "\\" + value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.source}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def constant(self):
        value = self.take()
        if not value.isdigit():
            raise CheckError(f"{self.source}: '{value}' is not a plain number")
        return int(value)

    def vector_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.constant()
        self.take(":")
        lsb = self.constant()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    break
            return bits
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            try:
                number = int(digits[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()])
            except (KeyError, ValueError):
                raise CheckError(f"{self.source}: constant {value} is not supported")
            size = int(width) if width else 32
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(size))]
        if self.peek() == "[":
            self.take("[")
            msb = self.constant()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.constant()
            self.take("]")
            return port_bits(value, (msb, lsb))
        return port_bits(value, module.widths.get(value))


def port_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def bit_number(bit):
    return int(bit[bit.index("[") + 1:-1])


def parse_netlist(path):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        parser.skip_to(";")
        while parser.peek() != "endmodule":
            keyword = parser.take()
            if keyword in DIRECTIONS or keyword == "wire":
                width = parser.vector_range()
                while True:
                    name = parser.take()
                    if width is not None:
                        module.widths[name] = width
                    if keyword in DIRECTIONS:
                        module.ports[name] = (keyword, width)
                        module.order.append(name)
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assignment of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                cell = keyword
                name = parser.take()
                connections = {}
                parser.take("(")
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    connections[pin] = parser.expression(module) if parser.peek() != ")" else []
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name, connections))
        parser.take("endmodule")
        modules[module.name] = module
    return modules


def parse_directions(path):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    directions = {}
    cell = None
    index = 0
    while index < len(tokens):
        value = tokens[index][1]
        if value == "module":
            cell = tokens[index + 1][1]
            directions[cell] = {}
        elif value in DIRECTIONS and cell is not None:
            index += 1
            while tokens[index][1] in ("reg", "wire", "signed"):
                index += 1
            if tokens[index][1] == "[":
                while tokens[index][1] != "]":
                    index += 1
                index += 1
            while True:
                directions[cell][tokens[index][1]] = value
                index += 1
                if tokens[index][1] != "," or tokens[index + 1][1] in DIRECTIONS:
                    break
                index += 1
            continue
        elif value == "endmodule":
            cell = None
        index += 1
    return directions


def cell_kind(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    return "other"


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.loads = {}
        self.outputs = {}

    def index(self, module):
        if module.name in self.loads:
            return
        loads = {}
        for number, (cell, name, connections) in enumerate(module.instances):
            if cell in self.modules:
                pins = {pin: direction for pin, (direction, width) in self.modules[cell].ports.items()}
            else:
                pins = self.directions.get(cell, {})
            for pin, bits in connections.items():
                if pin not in pins:
                    raise CheckError(f"{module.name}: {name} ({cell}) has no pin {pin}")
                if cell in self.modules:
                    expected = port_bits(pin, self.modules[cell].ports[pin][1])
                    if len(bits) != len(expected):
                        raise CheckError(f"{module.name}: {name} connects {len(bits)} bits of {pin}, "
                                         f"{cell} has {len(expected)}")
                    pairs = zip(expected, bits)
                else:
                    pairs = [(pin, bit) for bit in bits]
                if pins[pin] == "input":
                    for pin_bit, bit in pairs:
                        loads.setdefault(bit, []).append((number, pin_bit))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left))
        self.loads[module.name] = loads
        self.outputs[module.name] = {bit for name, (direction, width) in module.ports.items()
                                     if direction == "output" for bit in port_bits(name, width)}

    def shift_loads(self, module, net):
        loads = self.loads[module.name]
        outputs = self.outputs[module.name]
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            net, parity = pending.pop()
            if net in outputs and net.startswith("scan_out"):
                found.append(("port", net, parity))
            for number, pin in loads.get(net, []):
                if number == "assign":
                    if pin not in seen:
                        seen.add(pin)
                        pending.append((pin, parity))
                    continue
                cell, name, connections = module.instances[number]
                kind = cell_kind(cell)
                if cell in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (number, pin), parity))
                elif kind == "flop" and pin == "SI":
                    found.append(("flop", number, parity))
                elif kind in ("buffer", "inverter"):
                    output = [bit for out_pin, bits in connections.items() for bit in bits
                              if self.directions[cell].get(out_pin) == "output"]
                    for bit in output:
                        if bit not in seen:
                            seen.add(bit)
                            pending.append((bit, parity ^ (kind == "inverter")))
        return found

    def trace(self, module, start, prefix=""):
        self.index(module)
        net = start
        length = 0
        parity = 0
        flops = []
        visited = set()
        last = f"{prefix}{start}"
        while True:
            loads = self.shift_loads(module, net)
            if len(loads) > 1:
                raise CheckError(f"chain from {prefix}{start} forks after {last}")
            if not loads:
                raise CheckError(f"chain from {prefix}{start} ends at {last} without reaching a scan output")
            kind, target, step = loads[0]
            parity ^= step
            if kind == "port":
                return length, parity, target, flops
            if kind == "flop":
                cell, name, connections = module.instances[target]
                if prefix + name in visited:
                    raise CheckError(f"chain from {prefix}{start} reaches {prefix}{name} twice")
                visited.add(prefix + name)
                flops.append(prefix + name)
                length += 1
                parity ^= 1
                output = connections.get("QN", [])
                if len(output) != 1:
                    raise CheckError(f"scan flop {prefix}{name} has no QN net")
                net = output[0]
                last = prefix + name
                continue
            number, pin = target
            cell, name, connections = module.instances[number]
            inner = self.modules[cell]
            inner_length, inner_parity, inner_output, inner_flops = self.trace(inner, pin, f"{prefix}{name}/")
            length += inner_length
            parity ^= inner_parity
            flops.extend(inner_flops)
            expected = port_bits("scan_out", inner.ports["scan_out"][1])
            position = expected.index(inner_output)
            bits = connections.get("scan_out", [])
            if len(bits) != len(expected):
                raise CheckError(f"{prefix}{name} leaves {inner_output} unconnected")
            net = bits[position]
            last = f"{prefix}{name}/{inner_output}"

    def leaf_cells(self, module, prefix=""):
        cells = []
        for cell, name, connections in module.instances:
            if cell in self.modules:
                cells.extend(self.leaf_cells(self.modules[cell], f"{prefix}{name}/"))
            else:
                cells.append((cell, prefix + name))
        return cells


def run(command, log, limit):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {limit} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}")


def cell_models(flow_home, work):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date, suffix in LIBRARY_SETS:
            libraries.append(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib{suffix}"))
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing:
        raise CheckError(f"missing Liberty file {missing[0]}")
    output = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {output}"], os.path.join(work, "cells.log"), 600)
    return output


def physical_cells(modules, directions, work):
    # tap and end cells have no pins and no Liberty view, so they get empty modules
    empty = set()
    for module in modules.values():
        for cell, name, connections in module.instances:
            if cell in directions or cell in modules:
                continue
            if connections:
                raise CheckError(f"no model for cell {cell} ({module.name}/{name})")
            empty.add(cell)
    output = os.path.join(work, "physical_cells.v")
    with open(output, "w") as stream:
        for cell in sorted(empty):
            stream.write(f"module {cell};\nendmodule\n")
    return output


BENCH = """`timescale 1ns/1ps

module scan_shift_tb;

{declarations}
    reg [{cycles}:0] stream [0:{last}];
    integer length [0:{last}];
    integer polarity [0:{last}];
    integer output_bit [0:{last}];
    integer errors [0:{last}];
    integer cycle;
    integer chain;

    {module} dut (
{connections}
    );

{clocks}
    initial begin
{settings}
        repeat ({warm_up}) @(negedge {clock});
        for (chain = 0; chain <= {last}; chain = chain + 1)
            scan_in[chain] = stream[chain][0];
        for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
            @(negedge {clock});
            for (chain = 0; chain <= {last}; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + {pattern})
                    if (scan_out[output_bit[chain]] !== (stream[chain][cycle - length[chain]] ^ polarity[chain][0]))
                        errors[chain] = errors[chain] + 1;
                scan_in[chain] = stream[chain][cycle];
            end
        end
        for (chain = 0; chain <= {last}; chain = chain + 1)
            $display("chain %0d errors %0d", chain, errors[chain]);
        $display("bench done");
        $finish;
    end

endmodule
"""


def bench(top, clocks, chains, width, cycles, streams, path):
    declarations = []
    settings = []
    for name in top.order:
        direction, port_width = top.ports[name]
        declared = f"[{port_width[0]}:{port_width[1]}] " if port_width else ""
        declarations.append(f"    {'reg' if direction == 'input' else 'wire'} {declared}{name};")
        if direction == "input" and name not in clocks:
            settings.append(f"        {name} = {int(name in ('scan_mode', 'scan_enable'))};")
    for index in range(width):
        length, parity, output = chains.get(index, (0, 0, 0))
        settings += [f"        stream[{index}] = {cycles + 1}'h{streams[index]:x};",
                     f"        length[{index}] = {length};",
                     f"        polarity[{index}] = {parity};",
                     f"        output_bit[{index}] = {output};",
                     f"        errors[{index}] = 0;"]
    clock_blocks = "".join(f"    initial begin\n        {clock} = 0;\n        forever #5 {clock} = ~{clock};\n    end\n\n"
                           for clock in clocks)
    connections = ",\n".join(f"        .{name}({name})" for name in top.order)
    with open(path, "w") as stream:
        stream.write(BENCH.format(declarations="\n".join(declarations), cycles=cycles, last=width - 1,
                                  module=top.name, connections=connections, clocks=clock_blocks,
                                  settings="\n".join(settings), warm_up=WARM_UP, clock=clocks[0],
                                  pattern=PATTERN_BITS))


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("netlist")
    arguments.add_argument("--partition", action="append", default=[])
    arguments.add_argument("--model", action="append", default=[])
    arguments.add_argument("--clock", action="append", default=[])
    arguments.add_argument("--work", required=True)
    arguments.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    options = arguments.parse_args()
    started = time.time()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on the path")
    for path in [options.netlist] + options.partition + options.model:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    if not options.clock:
        raise CheckError("no shift clock given")
    os.makedirs(options.work, exist_ok=True)

    # models and netlists
    models = cell_models(options.flow_home, options.work)
    directions = {}
    for path in [models] + options.model:
        directions.update(parse_directions(path))
    modules = {}
    for path in options.partition + [options.netlist]:
        parsed = parse_netlist(path)
        if path == options.netlist:
            if len(parsed) != 1:
                raise CheckError(f"{path} holds {len(parsed)} modules, expected one")
            top = next(iter(parsed.values()))
        modules.update(parsed)
    physical = physical_cells(modules, directions, options.work)
    for name in ("scan_in", "scan_out", "scan_mode", "scan_enable") + tuple(options.clock):
        if name not in top.ports:
            raise CheckError(f"{top.name} has no port {name}")
    scan_inputs = sorted(port_bits("scan_in", top.ports["scan_in"][1]), key=bit_number)
    scan_outputs = sorted(port_bits("scan_out", top.ports["scan_out"][1]), key=bit_number)
    if top.ports["scan_in"][1] is None or bit_number(scan_inputs[0]) != 0 or bit_number(scan_outputs[0]) != 0:
        raise CheckError(f"{top.name}: scan ports must be vectors numbered from 0")
    width = len(scan_inputs)
    if len(scan_outputs) != width:
        raise CheckError(f"{width} scan inputs against {len(scan_outputs)} scan outputs")
    print(f"{top.name}: {options.netlist}" + "".join(f", {path}" for path in options.partition))

    # chains
    design = Design(modules, directions)
    for module in modules.values():
        design.index(module)
    chains = {}
    misses = []
    reached = set()
    for index, scan_input in enumerate(scan_inputs):
        try:
            length, parity, output, flops = design.trace(top, scan_input)
        except CheckError as error:
            misses.append(str(error))
            continue
        twice = reached.intersection(flops)
        if twice:
            misses.append(f"chain from {scan_input} reaches {sorted(twice)[0]} twice")
            continue
        reached.update(flops)
        if output != scan_outputs[index]:
            misses.append(f"chain from {scan_input} ends at {output}, expected {scan_outputs[index]}")
            continue
        chains[index] = (length, parity, scan_outputs.index(output))
    cells = design.leaf_cells(top)
    all_flops = [name for cell, name in cells if cell_kind(cell) == "flop"]
    if len(reached) != len(all_flops):
        misses.append(f"{len(all_flops) - len(reached)} of {len(all_flops)} scan flops are on no traced chain")
    plain = [name for cell, name in cells if re.match(r"(DFF|DHL|DLL)", cell)]
    if plain:
        misses.append(f"{len(plain)} flops or latches have no scan input, the first {plain[0]}")
    print(f"traced {len(chains)} of {width} chains, {len(reached)} of {len(all_flops)} scan flops, "
          f"in {time.time() - started:.0f} s")

    # shift simulation
    cycles = max([length for length, parity, output in chains.values()] + [0]) + PATTERN_BITS
    generator = random.Random(width * 7919 + cycles)
    streams = [generator.getrandbits(cycles + 1) for index in range(width)]
    bench_path = os.path.join(options.work, "scan_shift_tb.v")
    bench(top, options.clock, chains, width, cycles, streams, bench_path)
    image = os.path.join(options.work, "scan_shift.vvp")
    sources = [bench_path, options.netlist] + options.partition + [models, physical] + options.model
    compiling = time.time()
    run(["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", image] + sources,
        os.path.join(options.work, "iverilog.log"), 3600)
    compiled = time.time()
    log = os.path.join(options.work, "simulation.log")
    run(["vvp", "-n", image], log, 7200)
    errors = {}
    finished = False
    with open(log) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) errors (\d+)$", line.strip())
            if match:
                errors[int(match.group(1))] = int(match.group(2))
            finished |= line.strip() == "bench done"
    if not finished or len(errors) != width:
        raise CheckError(f"simulation ended early, see {log}")
    print(f"compiled in {compiled - compiling:.0f} s, {cycles} shift cycles simulated in {time.time() - compiled:.0f} s")

    # results
    for index, scan_input in enumerate(scan_inputs):
        if index not in chains:
            print(f"FAIL {scan_input}: not traced")
            continue
        length, parity, output = chains[index]
        verdict = "PASS" if errors[index] == 0 else "FAIL"
        print(f"{verdict} {scan_input} to {scan_outputs[output]}: {length} flop{'s' if length != 1 else ''}, "
              f"{'inverting' if parity else 'non-inverting'}, {errors[index]} of {PATTERN_BITS} bits wrong")
        if errors[index]:
            misses.append(f"{scan_input}: {errors[index]} of {PATTERN_BITS} bits wrong")
    for miss in misses:
        print(f"FAIL {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("FAIL")
        sys.exit(1)
