import argparse
import fcntl
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

# VERILOG NETLISTS
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []
        self.drivers = {}
        self.loads = defaultdict(list)


class Instance:
    def __init__(self, master, name, offset):
        self.master = master
        self.name = name
        self.offset = offset
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped, match.start())
        elif name is not None:
            yield ("name", name, match.start())
        elif constant is not None:
            yield ("const", constant, match.start())
        elif number is not None:
            yield ("number", number, match.start())
        else:
            yield ("symbol", symbol, match.start())


def expand_constant(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit.lower()}" for bit in bits]


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(COMMENT.sub(lambda match: " " * len(match.group(0)), text)))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "", -1)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise Failure(f"{self.path}: expected {value or 'more'} near offset {item[2]}, found '{item[1]}'")
        self.position += 1
        return item

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return expand_constant(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                self.take("]")
                return bus_bits(value, msb, lsb)
            if value in module.ranges:
                return bus_bits(value, *module.ranges[value])
            return [value]
        if value == ")":
            return []
        raise Failure(f"{self.path}: unexpected '{value}' in a connection")

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            name = self.take()[1]
            bits = [name] if msb is None else bus_bits(name, msb, lsb)
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            module.nets.update(bits)
            if kind in ("input", "output", "inout"):
                for bit in bits:
                    module.direction[bit] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take()[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                self.take()
                if self.peek()[1] == "#":
                    raise Failure(f"{self.path}: parameters on instance of {value} are not read")
                name_kind, name, name_offset = self.take()
                instance = Instance(value, name, name_offset)
                self.take("(")
                connections = []
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = self.expression(module)
                    self.take(")")
                    connections.append((pin, bits))
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                instance.pins = connections
                module.instances.append(instance)
            else:
                raise Failure(f"{self.path}: unexpected '{value}' at offset {offset}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            found[module.name] = module
        return found


# CELL MODELS
# Modules as Yosys writes them from Liberty: one port a line, assigns of
# single operators, and one always block for each register.
CELL_MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);\s*\n(.*?)^endmodule", re.S | re.M)
CELL_PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", re.M)
CELL_ASSIGN = re.compile(r"^\s*assign (\S+) = (.+);$", re.M)
CELL_REGISTER = re.compile(r"always @\(posedge (\w+)\)\s*\n\s*(\S+) <= (.+);")
ANSI_PORT = re.compile(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.kind = "other"
        self.inverts = None
        self.input = None
        self.output = None


def evaluate(text, values, definitions, depth=0):
    items = re.findall(r"1'h[01]|1'b[01]|[A-Za-z_][\w$]*|[~&|^()]", text)
    position = [0]

    def operand():
        item = items[position[0]]
        position[0] += 1
        if item == "~":
            return 1 - operand()
        if item == "(":
            value = either()
            position[0] += 1
            return value
        if item.startswith("1'"):
            return int(item[-1])
        if item in values:
            return values[item]
        if item in definitions and depth < 50:
            return evaluate(definitions[item], values, definitions, depth + 1)
        return 0

    def both():
        value = operand()
        while position[0] < len(items) and items[position[0]] == "&":
            position[0] += 1
            value &= operand()
        return value

    def exclusive():
        value = both()
        while position[0] < len(items) and items[position[0]] == "^":
            position[0] += 1
            value ^= both()
        return value

    def either():
        value = exclusive()
        while position[0] < len(items) and items[position[0]] == "|":
            position[0] += 1
            value |= exclusive()
        return value

    return either()


def read_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in CELL_MODULE.finditer(text):
            name, body = match.group(1), match.group(3)
            cell = Cell(name)
            ports = CELL_PORT.findall(body) or ANSI_PORT.findall(match.group(2))
            for direction, msb, lsb, port in ports:
                for bit in bus_bits(port, int(msb), int(lsb)) if msb else [port]:
                    cell.direction[bit] = direction
            classify(cell, body)
            cells[name] = cell
    return cells


def classify(cell, body):
    inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
    definitions = dict(CELL_ASSIGN.findall(body))
    registers = {register: expression for clock, register, expression in CELL_REGISTER.findall(body)}
    if set(inputs) == {"CLK", "ENA", "SE"} and outputs == ["GCLK"]:
        cell.kind = "clock gate"
        return
    if registers and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
        output = outputs[0]
        results = set()
        for data in (0, 1):
            for shifted in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update({"SE": 1, "SI": shifted, "D": data})
                state = {register: evaluate(expression, values, definitions) for register, expression in registers.items()}
                values.update(state)
                results.add((shifted, evaluate(definitions.get(output, output), values, definitions)))
        if results == {(0, 0), (1, 1)}:
            cell.kind, cell.inverts = "scan flop", 0
        elif results == {(0, 1), (1, 0)}:
            cell.kind, cell.inverts = "scan flop", 1
        cell.input, cell.output = "SI", output
        return
    if not registers and len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
        pin, output = inputs[0], outputs[0]
        low = evaluate(definitions.get(output, output), {pin: 0}, definitions)
        high = evaluate(definitions.get(output, output), {pin: 1}, definitions)
        if (low, high) == (0, 1):
            cell.kind, cell.inverts = "buffer", 0
        elif (low, high) == (1, 0):
            cell.kind, cell.inverts = "buffer", 1
        cell.input, cell.output = pin, output


# CLOCK GATE MODELS
# read_liberty leaves out the integrated clock gates, whose state table it
# cannot read, so each gate named in the Liberty gets this latch model.
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)')
LIBERTY_GATE = re.compile(r'\bclock_gating_integrated_cell\s*:\s*"?(\w+)"?')
GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def clock_gates(liberty_paths):
    gates = {}
    for path in liberty_paths:
        text = Path(path).read_text()
        if "clock_gating_integrated_cell" not in text:
            continue
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        for match in LIBERTY_GATE.finditer(text):
            owner = max((start, name) for start, name in starts if start < match.start())[1]
            gates[owner] = match.group(1)
    for name, style in gates.items():
        if style != "latch_posedge_precontrol":
            raise Failure(f"clock gate {name} is {style}, only latch_posedge_precontrol has a model")
    return sorted(gates)


def write_models(liberty_paths, out_path):
    partial = Path(str(out_path) + ".partial")
    partial.parent.mkdir(parents=True, exist_ok=True)
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(liberty_paths)}; write_verilog -noattr {partial}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")
    gates = clock_gates(liberty_paths)
    with open(partial, "a") as handle:
        for name in gates:
            handle.write(GATE_MODEL.format(name=name))
    cells = read_cells([partial])
    flops = sum(1 for cell in cells.values() if cell.kind == "scan flop")
    os.replace(partial, out_path)
    print(f"scan models: {len(cells)} cells from {len(liberty_paths)} Liberty files, {flops} scan flops, {len(gates)} clock gates")


# DESIGN
class Design:
    def __init__(self, netlists, model_paths, top):
        self.cells = read_cells(model_paths)
        self.modules = {}
        self.paths = {}
        for path in netlists:
            found = Parser(Path(path).read_text(), path).modules()
            for name in found:
                self.paths[name] = path
            self.modules.update(found)
        if top not in self.modules:
            raise Failure(f"no module {top} in {' '.join(map(str, netlists))}")
        for module in self.modules.values():
            self.connect(module)

    def pin_bits(self, master, pin, count):
        module = self.modules.get(master)
        if module is not None and pin in module.ranges:
            return bus_bits(pin, *module.ranges[pin])
        return [pin] if count == 1 else bus_bits(pin, count - 1, 0)

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        if master in self.cells:
            return self.cells[master].direction.get(pin)
        return None

    def connect(self, module):
        for bit, direction in module.direction.items():
            if direction == "input":
                module.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            module.drivers[left] = ("assign", right)
            module.loads[right].append(("assign", left))
        for index, instance in enumerate(module.instances):
            pins = {}
            for pin, bits in instance.pins:
                for pin_bit, net in zip(self.pin_bits(instance.master, pin, len(bits)), bits):
                    pins[pin_bit] = net
            instance.pins = pins
            for pin, net in pins.items():
                direction = self.direction(instance.master, pin)
                if direction == "output":
                    module.drivers[net] = ("instance", index, pin)
                elif direction == "input":
                    module.loads[net].append(("instance", index, pin))

    def kind(self, master):
        if master in self.modules:
            return "block"
        cell = self.cells.get(master)
        return cell.kind if cell else "unknown"

    # Follows a net back through buffers and inverters. Returns the driver
    # that ends the walk and the inversion on the way.
    def back_through_buffers(self, module, net):
        inverts = 0
        for step in range(10000):
            if net.startswith("1'b"):
                return ("constant", net), inverts
            driver = module.drivers.get(net)
            if driver is None:
                return ("undriven", net), inverts
            if driver[0] == "port":
                return driver, inverts
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = module.instances[driver[1]]
            cell = self.cells.get(instance.master)
            if cell is not None and cell.kind == "buffer":
                inverts ^= cell.inverts
                net = instance.pins.get(cell.input, "")
                if not net:
                    return ("undriven", f"{instance.name}/{cell.input}"), inverts
                continue
            return driver, inverts
        return ("loop", net), inverts

    # A chain of one module from an output port bit back to an input port.
    def trace(self, module_name, net, cache):
        key = (module_name, net)
        if key in cache:
            return cache[key]
        module = self.modules[module_name]
        flops = []
        visited = set()
        segments = []
        inverts = 0
        problem = None
        start = None
        pin = net
        while True:
            driver, buffer_inverts = self.back_through_buffers(module, net)
            inverts ^= buffer_inverts
            if driver[0] == "port":
                start = driver[1]
                break
            if driver[0] in ("constant", "undriven", "loop"):
                problem = f"reaches {driver[0]} {driver[1]} at {pin}"
                break
            instance = module.instances[driver[1]]
            kind = self.kind(instance.master)
            if kind == "scan flop":
                if instance.name in visited:
                    problem = f"loops back to {instance.name}"
                    break
                flops.append(instance.name)
                visited.add(instance.name)
                inverts ^= self.cells[instance.master].inverts
                pin = f"{instance.name}/SI"
                net = instance.pins.get("SI", "")
                if not net:
                    problem = f"reaches {pin} unconnected"
                    break
                continue
            if kind == "block":
                inner = self.trace(instance.master, driver[2], cache)
                flops += [f"{instance.name}.{flop}" for flop in reversed(inner["flops"])]
                segments.append((instance.name, driver[2], len(inner["flops"])))
                inverts ^= inner["inverts"]
                if inner["problem"]:
                    problem = f"inside {instance.name}: {inner['problem']}"
                    break
                pin = f"{instance.name}/{inner['start']}"
                net = instance.pins.get(inner["start"], "")
                if not net:
                    problem = f"reaches {pin} unconnected"
                    break
                continue
            problem = f"reaches {instance.master} {instance.name} at {pin}"
            break
        result = {"flops": flops[::-1], "inverts": inverts, "start": start, "problem": problem, "segments": segments[::-1]}
        cache[key] = result
        return result

    # Where an input port bit leads forward through buffers: to a block's
    # pin, to flops' SI pins, or to other loads.
    def forward(self, module, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in module.loads.get(net, []):
                if load[0] == "assign":
                    pending.append(load[1])
                    continue
                instance = module.instances[load[1]]
                cell = self.cells.get(instance.master)
                if cell is not None and cell.kind == "buffer":
                    pending.append(instance.pins.get(cell.output, ""))
                else:
                    found.append((instance, load[2]))
        return found

    # Scan flops and clock gates whose SE does not reach the enable port
    # through buffers alone.
    def enable_problems(self, module_name, enable, counts, seen):
        if module_name in seen:
            return []
        seen.add(module_name)
        module = self.modules[module_name]
        problems = []
        for instance in module.instances:
            kind = self.kind(instance.master)
            if kind in ("scan flop", "clock gate"):
                pin = "SE"
            elif kind == "block":
                pin = enable
                problems += [f"{instance.name}.{text}" for text in self.enable_problems(instance.master, enable, counts, seen)]
            else:
                continue
            counts[module_name][kind] += 1
            driver, inverts = self.back_through_buffers(module, instance.pins.get(pin, "1'bz"))
            if driver != ("port", enable) or inverts:
                problems.append(f"{instance.name}/{pin}")
        return problems

    def all_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        for instance in module.instances:
            kind = self.kind(instance.master)
            if kind == "scan flop":
                yield prefix + instance.name
            elif kind == "block":
                yield from self.all_flops(instance.master, f"{prefix}{instance.name}.")

    # A copy for the simulators: an instance that shares its name with a
    # net gets a suffix, since Verilator refuses the pair.
    def write_netlists(self, folder):
        paths = []
        word = re.compile(r"\S+")
        for path in dict.fromkeys(self.paths.values()):
            text = Path(path).read_text()
            edits = []
            for name, module_path in self.paths.items():
                if module_path != path:
                    continue
                module = self.modules[name]
                for instance in module.instances:
                    if instance.name in module.nets:
                        original = word.match(text, instance.offset).group(0)
                        renamed = "\\" + instance.name + "__cell" if original.startswith("\\") else instance.name + "__cell"
                        edits.append((instance.offset, len(original), renamed))
            pieces = []
            last = 0
            for offset, length, renamed in sorted(edits):
                pieces += [text[last:offset], renamed]
                last = offset + length
            text = "".join(pieces) + text[last:]
            copy = folder / f"{Path(path).stem}.{len(paths)}.v"
            copy.write_text(text)
            paths.append(copy)
        return paths

    def missing_models(self):
        empty = set()
        missing = set()
        for module in self.modules.values():
            for instance in module.instances:
                if instance.master in self.modules or instance.master in self.cells:
                    continue
                (empty if not instance.pins else missing).add(instance.master)
        return sorted(empty - missing), sorted(missing)


# CHAINS FILES
def read_chains(path):
    chains = defaultdict(dict)
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            raise Failure(f"{path}: header is not chain, position, instance")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failure(f"{path}:{number}: unreadable line '{line.strip()}'")
            chain, position = int(fields[0]), int(fields[1])
            if position in chains[chain]:
                raise Failure(f"{path}:{number}: chain {chain} has position {position} twice")
            chains[chain][position] = fields[2].replace("\\", "")
    return {chain: [rows[position] for position in sorted(rows)] for chain, rows in chains.items()}


# STIMULUS
SEGMENTS = ("zeros", "ones", "alternating", "random", "flush")


def stimulus(chains, segment, seed):
    generator = random.Random(seed)
    columns = []
    for chain in range(chains):
        bits = [0] * segment + [1] * segment + [cycle % 2 for cycle in range(segment)]
        bits += [generator.getrandbits(1) for cycle in range(2 * segment)]
        columns.append(bits)
    return columns


def delay_search(stream, response, limit):
    cycles = len(stream)
    known = sum(1 << cycle for cycle, value in enumerate(response) if value in "01")
    observed = sum(1 << cycle for cycle, value in enumerate(response) if value == "1")
    applied = sum(bit << cycle for cycle, bit in enumerate(stream))
    best = None
    for delay in range(0, limit + 1):
        window = ((1 << (cycles - delay)) - 1) << delay
        for inverts in (0, 1):
            expected = (applied << delay) ^ (window if inverts else 0)
            wrong = ((expected ^ observed) & known & window).bit_count() + (window & ~known).bit_count()
            if best is None or wrong < best[0]:
                best = (wrong, delay, inverts)
            if wrong == 0:
                return best
    return best


def compare(stream, response, length, inverts, segment):
    wrong = defaultdict(int)
    unknown = 0
    for cycle in range(length, len(stream)):
        value = response[cycle]
        if value not in "01":
            unknown += 1
        elif int(value) != stream[cycle - length] ^ inverts:
            wrong[SEGMENTS[min((cycle - length) // segment, len(SEGMENTS) - 1)]] += 1
    return wrong, unknown


# SIMULATION
def build(args, chains, sources, defines):
    digest = hashlib.md5()
    for source in [__file__] + sources:
        digest.update(Path(source).read_bytes())
    digest.update(" ".join([args.simulator, args.top, str(chains)] + defines).encode())
    build_dir = Path(args.build) / f"{args.top}-{args.simulator}-{digest.hexdigest()[:12]}"
    build_dir.mkdir(parents=True, exist_ok=True)
    binary = build_dir / ("Vscan_shift_tb" if args.simulator == "verilator" else "scan_shift_tb.vvp")
    with open(build_dir / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists():
            return binary, 0.0, True
        start = time.time()
        # Verilator's DFG optimization took 350 of 430 s on the top's
        # netlists, and the shift runs for a second at most, so it is off.
        if args.simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "-fno-dfg", "-j", str(args.threads), "--build-jobs", str(args.threads),
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                       "--x-assign", "unique", "--x-initial", "unique",
                       "--top-module", "scan_shift_tb", "-Mdir", str(build_dir / "obj"), "-CFLAGS", "-O1",
                       "-o", str(binary.resolve())] + [f"+define+{define}" for define in defines] + [str(source) for source in sources]
        else:
            command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary) + ".partial"] + \
                      [f"-D{define}" for define in defines] + [str(source) for source in sources]
        log = build_dir / "build.log"
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            lines = [line for line in log.read_text().splitlines() if "rror" in line][:5]
            raise Failure(f"{args.simulator} build failed, see {log}: " + " | ".join(lines))
        if args.simulator == "icarus":
            os.replace(str(binary) + ".partial", binary)
        shutil.rmtree(build_dir / "obj", ignore_errors=True)
        return binary, time.time() - start, False


def simulate(args, binary, work, seed, stimulus_path):
    response_path = work / f"response_{args.simulator}_{seed}.txt"
    if response_path.exists():
        response_path.unlink()
    plusargs = [f"+stimulus={stimulus_path}", f"+response={response_path}"]
    if args.simulator == "verilator":
        command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs
    else:
        command = ["vvp", "-n", str(binary)] + plusargs
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if result.returncode != 0 or "SCAN SHIFT DONE" not in result.stdout:
        raise Failure(f"simulation with seed {seed} ended early: {(result.stdout + result.stderr).strip()[-300:]}")
    return [line.strip().lower() for line in response_path.read_text().splitlines()]


# CHECK
def run(args):
    start = time.time()
    for path in args.netlist + args.models + args.sim_models + [args.chains, args.bench] + [pair.split("=", 1)[1] for pair in args.block_chains]:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    design = Design(args.netlist, args.models + args.sim_models, args.top)
    top = design.modules[args.top]
    chains = len([bit for bit in top.direction if re.fullmatch(r"scan_out\[\d+\]", bit)])
    if chains == 0 or chains != len([bit for bit in top.direction if re.fullmatch(r"scan_in\[\d+\]", bit)]):
        raise Failure(f"{args.top} has {chains} scan_out bits and no matching scan_in")
    empty, missing = design.missing_models()
    if missing:
        raise Failure(f"no model for {', '.join(missing[:8])}")

    # EXPECTED CHAINS
    own_chains = read_chains(args.chains)
    block_chains = {}
    for pair in args.block_chains:
        name, path = pair.split("=", 1)
        block_chains[name] = read_chains(path)
    expected = {}
    for chain in range(chains):
        names = list(own_chains.get(chain, []))
        for instance, pin in design.forward(top, f"scan_in[{chain}]"):
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if design.kind(instance.master) == "block" and match and instance.master in block_chains:
                names += [f"{instance.name}.{flop}" for flop in block_chains[instance.master].get(int(match.group(1)), [])]
        expected[chain] = names
    unused = sorted(set(own_chains) - set(range(chains)))
    if unused:
        raise Failure(f"{args.chains} lists chains {unused} beyond scan_out[{chains - 1}]")

    # NETLIST TRACE
    cache = {}
    traces = {chain: design.trace(args.top, f"scan_out[{chain}]", cache) for chain in range(chains)}
    counts = defaultdict(lambda: defaultdict(int))
    enable_problems = design.enable_problems(args.top, args.enable, counts, set())
    every_flop = list(design.all_flops(args.top))
    on_chains = set()
    for trace in traces.values():
        on_chains.update(trace["flops"])

    # STIMULUS AND SIMULATION
    longest = max([len(names) for names in expected.values()] + [len(trace["flops"]) for trace in traces.values()])
    segment = longest + args.margin
    columns = stimulus(chains, segment, args.seed)
    cycles = len(columns[0])
    stimulus_path = work / f"stimulus_{args.simulator}.txt"
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(columns[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    models = work / "physical_cells.v"
    models.write_text("".join(f"module {name};\nendmodule\n" for name in empty))
    sources = [args.bench, models] + args.models + args.sim_models + design.write_netlists(work)
    defines = [f"SCAN_CHAINS={chains}", f"SCAN_DUT_{args.top}"]
    binary, build_seconds, reused = build(args, chains, sources, defines)
    seeds = [args.seed, args.seed + 1] if args.simulator == "verilator" else [args.seed]
    simulation_start = time.time()
    responses = {seed: simulate(args, binary, work, seed, stimulus_path) for seed in seeds}
    simulation_seconds = time.time() - simulation_start
    for seed, lines in responses.items():
        if len(lines) != cycles or any(len(line) != chains for line in lines):
            raise Failure(f"response of seed {seed} has {len(lines)} lines for {cycles} cycles")

    # RESULTS
    failures = 0
    for chain in range(chains):
        trace = traces[chain]
        names = expected[chain]
        length = len(names)
        problems = []
        if length == 0:
            problems.append(f"no flops for chain {chain} in {args.chains}")
        if trace["problem"]:
            problems.append(f"scan_out[{chain}] {trace['problem']} after {len(trace['flops'])} flops")
        elif trace["start"] != f"scan_in[{chain}]":
            problems.append(f"scan_out[{chain}] traces back to {trace['start']}")
        elif len(trace["flops"]) != length:
            problems.append(f"netlist has {len(trace['flops'])} flops, chains.tsv {length}")
        elif trace["flops"] != names:
            position = next(index for index, (a, b) in enumerate(zip(trace["flops"], names)) if a != b)
            problems.append(f"netlist order differs from chains.tsv at position {position} ({trace['flops'][position]})")
        inverts = trace["inverts"] if not trace["problem"] else length % 2
        stream = columns[chain]
        for seed, lines in responses.items():
            response = [line[chains - 1 - chain] for line in lines]
            wrong, unknown = compare(stream, response, length, inverts, segment)
            if not wrong and not unknown and length:
                continue
            if unknown:
                problems.append(f"{unknown} unknown output bits after {length} cycles")
                break
            wrong_count, delay, measured_inverts = delay_search(stream, response, cycles - 3 * segment - segment // 2)
            if wrong_count == 0 and delay != length:
                problems.append(f"simulated length {delay}, chains.tsv {length}")
            elif wrong_count == 0:
                problems.append(f"output {'inverted' if measured_inverts else 'not inverted'}, netlist predicts the opposite")
            else:
                detail = ", ".join(f"{count} {name}" for name, count in wrong.items())
                problems.append(f"output does not follow scan_in[{chain}] at any delay (compared at {length} cycles: {detail or 'no'} bits wrong)")
            break
        through = "".join(f", through {name} chain {re.sub(r'[^0-9]', '', pin)}" for name, pin, count in trace["segments"])
        polarity = "inverted" if inverts else "not inverted"
        if problems:
            failures += 1
            print(f"FAIL chain {chain}: length {length}{through}: {'; '.join(dict.fromkeys(problems))}")
        else:
            print(f"PASS chain {chain}: length {length}, simulated {length}, {polarity}{through}")

    # ENABLE AND COVERAGE
    if enable_problems:
        failures += 1
        print(f"FAIL scan enable: {len(enable_problems)} SE pins not on {args.enable}, such as {', '.join(enable_problems[:4])}")
    else:
        parts = [f"{name} " + ", ".join(f"{count} {kind}s" for kind, count in kinds.items()) for name, kinds in counts.items()]
        print(f"PASS scan enable: {'; '.join(parts)}; all on {args.enable} through buffers")
    off_chain = [flop for flop in every_flop if flop not in on_chains]
    if off_chain:
        failures += 1
        print(f"FAIL coverage: {len(off_chain)} of {len(every_flop)} scan flops are on no chain, such as {off_chain[0]}")
    else:
        print(f"PASS coverage: {len(every_flop)} of {len(every_flop)} scan flops are on a chain")

    build_note = "reused" if reused else f"{build_seconds:.0f} s"
    print(f"scan shift {args.top}: {'FAIL' if failures else 'PASS'}, {chains} chains, {failures} failures; "
          f"{args.simulator}, {cycles} cycles, seeds {' '.join(map(str, seeds))}; "
          f"build {build_note}, simulation {simulation_seconds:.1f} s, total {time.time() - start:.0f} s")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--out", required=True)
    models.add_argument("liberty", nargs="+")
    check = commands.add_parser("run")
    check.add_argument("--top", required=True)
    check.add_argument("--netlist", action="append", required=True)
    check.add_argument("--chains", required=True)
    check.add_argument("--block-chains", action="append", default=[], help="MODULE=chains.tsv")
    check.add_argument("--models", action="append", required=True)
    check.add_argument("--sim-models", action="append", default=[])
    check.add_argument("--bench", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--build", required=True)
    check.add_argument("--enable", default="scan_en")
    check.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    check.add_argument("--threads", type=int, default=3)
    check.add_argument("--margin", type=int, default=16)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    try:
        if args.command == "models":
            write_models(args.liberty, args.out)
            return 0
        return run(args)
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
