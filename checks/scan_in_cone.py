import argparse
import itertools
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Failure, Parser, bus_bits

# LIBERTY
# Comments are blanked with their line breaks kept, so that an error names
# the right line. A backslash before a line break only continues the line,
# and a line break ends a simple attribute whose semicolon is missing.
LIBERTY_NOISE = re.compile(r"/\*.*?\*/|\\(?=[ \t]*\r?\n)", re.S)
STATEMENT = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*(\{|;?)|(\w+)\s*:\s*("[^"]*"|[^;{}"\n]*?)[ \t]*(?:;|(?=\n))|(\}))')
STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.states = []
        self.kind = None


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


def read_liberty(path, cells):
    text = LIBERTY_NOISE.sub(blank, Path(path).read_text())
    stack = []
    cell = pin = state = None
    position = 0
    while True:
        match = STATEMENT.match(text, position)
        if match is None:
            break
        position = match.end()
        group, arguments, opening, attribute, value, closing = match.groups()
        if group and opening == "{":
            stack.append(group)
            name = arguments.strip().strip('"')
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif cell and group == "pin" and len(stack) == 3:
                pin = name
            elif cell and group in STATE_GROUPS and len(stack) == 3:
                state = (group, name, {})
                cell.states.append(state)
        elif attribute and stack:
            value = value.strip('"').strip()
            if pin and stack[-1] == "pin" and attribute == "direction":
                cell.direction[pin] = value
            elif pin and stack[-1] == "pin" and attribute == "function":
                cell.function[pin] = value
            elif state and stack[-1] in STATE_GROUPS:
                state[2][attribute] = value
        elif closing:
            if not stack:
                break
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group == "pin":
                pin = None
            elif group in STATE_GROUPS:
                state = None
    position = re.compile(r"\s*").match(text, position).end()
    if position == len(text) and stack:
        raise Failure(f"{path}: ends inside a {stack[-1]} group")
    if position < len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: unparsed Liberty text '{text[position:position + 40]}'")


# BOOLEAN FUNCTIONS
# Liberty precedence, from the highest: ! and ', ^, * & and juxtaposition,
# + and |.
BOOLEAN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\].]*|[01]|[!'^*&+|()])")


def compile_function(text):
    items = []
    position = 0
    while text[position:].strip():
        match = BOOLEAN_TOKEN.match(text, position)
        if match is None:
            raise Failure(f"unparsed Liberty function '{text}'")
        items.append(match.group(1))
        position = match.end()
    names = sorted({item for item in items if re.match(r"[A-Za-z_]", item)})
    index = [0]

    def peek():
        return items[index[0]] if index[0] < len(items) else None

    def take():
        index[0] += 1
        return items[index[0] - 1]

    def unary():
        item = take() if peek() is not None else None
        if item == "!":
            result = f"(1-{unary()})"
        elif item == "(":
            result = either()
            if take() != ")":
                raise Failure(f"unbalanced Liberty function '{text}'")
        elif item in ("0", "1"):
            result = item
        elif item is not None and item in names:
            result = f"v[{names.index(item)}]"
        else:
            raise Failure(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            result = f"(1-{result})"
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result}^{unary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{both()})"
        return result

    expression = either()
    if peek() is not None:
        raise Failure(f"unparsed Liberty function '{text}'")
    evaluate = eval(f"lambda v: {expression}")
    return names, lambda values: evaluate([values[name] for name in names])


def cell_kind(cell):
    inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
    if cell.states:
        return "sequential"
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.function:
        names, function = compile_function(cell.function[outputs[0]])
        if set(names) <= set(inputs):
            response = (function({inputs[0]: 0}), function({inputs[0]: 1}))
            if response == (0, 1):
                return "buffer"
            if response == (1, 0):
                return "inverter"
    return "logic"


# Polarity of the stored state when SE selects SI and not SE selects D.
def scan_polarity(cell):
    flops = [state for state in cell.states if state[0] == "ff"]
    if len(cell.states) != 1 or not flops or "next_state" not in flops[0][2]:
        raise Failure(f"{cell.name} has no single ff group with a next_state")
    names, function = compile_function(flops[0][2]["next_state"])
    if not set(names) <= {"D", "SE", "SI"}:
        raise Failure(f"{cell.name} next_state '{flops[0][2]['next_state']}' reads more than D, SE and SI")
    polarities = set()
    for data, enable, shifted in itertools.product((0, 1), repeat=3):
        selected = shifted if enable else data
        polarities.add(function({"D": data, "SE": enable, "SI": shifted}) ^ selected)
    if len(polarities) != 1:
        raise Failure(f"{cell.name} next_state '{flops[0][2]['next_state']}' is not SE ? SI : D")
    return polarities.pop()


# NETLIST
class Netlist:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.connections = defaultdict(list)
        self.assigned = defaultdict(list)
        self.pins = {}
        for left, right in module.assigns:
            self.assigned[right].append(left)
        for instance in module.instances:
            pins = {}
            for pin, bits in instance.pins:
                if instance.master in blocks and pin in blocks[instance.master].ranges:
                    names = bus_bits(pin, *blocks[instance.master].ranges[pin])
                    if len(names) != len(bits):
                        raise Failure(f"{instance.name}/{pin} has {len(bits)} bits connected, {instance.master} {len(names)}")
                else:
                    names = [pin] if len(bits) == 1 else bus_bits(pin, len(bits) - 1, 0)
                pins.update(zip(names, bits))
            self.pins[instance.name] = pins
            for pin, net in pins.items():
                self.connections[net].append((instance, pin, self.direction(instance.master, pin)))

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master].direction.get(pin)
        if master in self.blocks:
            return self.blocks[master].direction.get(pin)
        return None

    def kind(self, master):
        if master in self.blocks:
            return "block"
        return self.cells[master].kind if master in self.cells else "macro"

    def ports(self, name):
        return [bit for bit, direction in self.module.direction.items()
                if direction == "input" and re.fullmatch(rf"{name}(\[\d+\])?", bit)]

    # Loads of a net, followed forward through buffers and inverters
    def fanout(self, net, through):
        loads = []
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.direction.get(net) == "output":
                loads.append((None, net))
            pending += self.assigned[net]
            for instance, pin, direction in self.connections[net]:
                if direction == "output":
                    continue
                kind = self.kind(instance.master)
                if kind in ("buffer", "inverter") and direction == "input":
                    through[instance.master] += 1
                    output = next(name for name, way in self.cells[instance.master].direction.items() if way == "output")
                    pending.append(self.pins[instance.name].get(output, ""))
                else:
                    loads.append((instance, pin))
        return loads

    # The driver of a net, followed back through buffers and inverters
    def source(self, net):
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return f"constant {net}", inversions
            if net in seen:
                return f"a loop at {net}", inversions
            seen.add(net)
            drivers = [(instance, pin) for instance, pin, direction in self.connections[net] if direction != "input"]
            drivers += [(None, left) for left, right in self.module.assigns if left == net]
            if self.module.direction.get(net) == "input":
                drivers.append((None, net))
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {net}", inversions
            instance, pin = drivers[0]
            if instance is None and pin == net:
                return f"port {net}", inversions
            if instance is None:
                net = next(right for left, right in self.module.assigns if left == net)
                continue
            kind = self.kind(instance.master)
            if kind not in ("buffer", "inverter") or self.direction(instance.master, pin) != "output":
                return f"{instance.master} {instance.name}/{pin}", inversions
            inversions += kind == "inverter"
            input_pin = next(name for name, way in self.cells[instance.master].direction.items() if way == "input")
            net = self.pins[instance.name].get(input_pin, "")
            if not net:
                return f"unconnected {instance.name}/{input_pin}", inversions


# CLAIMS
def cone(netlist, tile, label, flops, results):
    ports = netlist.ports("scan_in")
    if not ports:
        raise Failure(f"{netlist.module.name} has no scan_in ports")
    through = Counter()
    tile_pins = []
    problems = []
    for port in ports:
        for instance, pin in netlist.fanout(port, through):
            if instance is None:
                problems.append(f"{port} reaches output port {pin}")
            elif netlist.kind(instance.master) == "sequential" and pin == "SI" and "SE" in netlist.cells[instance.master].direction:
                flops[(netlist, instance.name)] = instance
            elif tile and instance.master == tile and re.fullmatch(r"scan_in\[\d+\]", pin):
                tile_pins.append(f"{instance.name}/{pin}")
            else:
                problems.append(f"{port} reaches {instance.master} {instance.name}/{pin}")
    own = sum(1 for key in flops if key[0] is netlist)
    loads = f"{own} scan flop SI pins" + (f" and {len(tile_pins)} {tile} scan_in pins" if tile else "")
    cells = f"{sum(through.values())} buffer and inverter cells of {len(through)} kinds"
    if problems:
        print(f"FAIL {label} scan_in: {len(problems)} wrong loads from {len(ports)} ports: {'; '.join(problems[:6])}")
    else:
        print(f"PASS {label} scan_in: {len(ports)} ports reach only {loads}, through {cells}")
    results.append(not problems)
    return len(ports)


def run(args):
    start = time.time()
    for path in [args.top_netlist, args.tile_netlist] + args.liberty:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    if not cells:
        raise Failure("no cells in the Liberty files")
    for cell in cells.values():
        cell.kind = cell_kind(cell)
    kinds = Counter(cell.kind for cell in cells.values())

    modules = {}
    for name, path in ((args.top, args.top_netlist), (args.tile, args.tile_netlist)):
        modules[name] = Parser(Path(path).read_text(), path).modules().get(name)
        if modules[name] is None:
            raise Failure(f"no module {name} in {path}")
    blocks = {args.tile: modules[args.tile]}
    top = Netlist(modules[args.top], cells, blocks)
    tile = Netlist(modules[args.tile], cells, blocks)
    print(f"scan_in cone: {len(cells)} Liberty cells, {kinds['buffer']} buffers, {kinds['inverter']} inverters, "
          f"{kinds['sequential']} sequential; read in {time.time() - start:.0f} s")

    results = []
    flops = {}
    top_ports = cone(top, args.tile, "top", flops, results)
    tile_ports = cone(tile, None, "tile", flops, results)

    # FLOP FUNCTIONS
    masters = Counter(instance.master for instance in flops.values())
    problems = []
    polarities = Counter()
    for master in sorted(masters):
        try:
            polarities[scan_polarity(cells[master])] += masters[master]
        except Failure as error:
            problems.append(str(error))
    if problems:
        print(f"FAIL scan flop function: {'; '.join(problems[:6])}")
    elif not flops:
        print("FAIL scan flop function: no scan flops reached")
    else:
        print(f"PASS scan flop function: {len(flops)} flops ({', '.join(sorted(masters))}) take SI when SE is 1 "
              f"and D when SE is 0, state true in {polarities[0]} and inverted in {polarities[1]}")
    results.append(not problems and bool(flops))

    # SCAN ENABLES
    problems = []
    checked = Counter()
    inversions = Counter()
    pins = [(netlist, instance, "SE") for (netlist, _), instance in flops.items()]
    pins += [(top, instance, "scan_en") for instance in top.module.instances if instance.master == args.tile]
    for netlist, instance, pin in pins:
        driver, count = netlist.source(netlist.pins[instance.name].get(pin, "1'bz"))
        checked[(netlist.module.name, pin)] += 1
        inversions[count] += 1
        if driver != "port scan_en" or count % 2:
            problems.append(f"{netlist.module.name} {instance.name}/{pin} driven by {driver}, inversions {count}")
    tile_instances = checked[(args.top, "scan_en")]
    counts = f"{checked[(args.top, 'SE')]} top flops, {checked[(args.tile, 'SE')]} tile flops, {tile_instances} {args.tile} instances"
    if problems:
        print(f"FAIL scan enable: {len(problems)} of {sum(checked.values())} pins: {'; '.join(problems[:6])}")
    else:
        depth = ", ".join(f"{count} in {pins}" for count, pins in sorted(inversions.items()))
        print(f"PASS scan enable: {counts} on their own level's scan_en through buffers "
              f"and an even number of inverters (inversions {depth})")
    results.append(not problems)

    seconds = time.time() - start
    totals = f"{top_ports} top and {tile_ports} tile scan_in ports, {len(flops)} scan flops, {tile_instances} {args.tile} instances"
    if all(results):
        print(f"PASS scan_in cone: in the functional mode (scan_en held 0) no scan_in bit reaches the state "
              f"of any register; {totals}; {seconds:.0f} s")
        return 0
    print(f"FAIL scan_in cone: {results.count(False)} of {len(results)} claims failed, so the setup false path "
          f"from scan_in is not proven; {totals}; {seconds:.0f} s")
    return 1


def main():
    parser = argparse.ArgumentParser(prog="scan_in_cone.py")
    parser.add_argument("--top-netlist", default="build/pkx_top/6_final.v")
    parser.add_argument("--tile-netlist", default="build/pkx_tile/6_final.v")
    parser.add_argument("--top", default="pkx_top")
    parser.add_argument("--tile", default="pkx_tile")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    try:
        return run(args)
    except (Failure, OSError, RecursionError, SyntaxError) as error:
        print(f"FAIL scan_in cone: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
