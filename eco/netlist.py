import gzip
import os
import re


PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LOGIC_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
LOGIC_STAMPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
MEMORY_MASTERS = ["fakeregfile_64x64", "fakeram7_2048x39", "fakeram_256x64", "fakeram7_256x256"]
CONSTANTS = {"$0": 0, "$1": 1}


# The flow's cells are L and SL, and the hold swaps after the route may take a cell to R (flow/eco_swap.tcl).
def logic_liberty_files(vts=("LVT", "SLVT", "RVT")):
    return [f"{PLATFORM_LIB}/asap7sc7p5t_{group}_{vt}_SS_nldm_{LOGIC_STAMPS[group]}.lib.gz"
            for vt in vts for group in LOGIC_GROUPS]


def sequential_liberty_files(vts=("LVT", "SLVT", "RVT")):
    return [f"{PLATFORM_LIB}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib" for vt in vts]


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}      # pin or bus bit -> input, output
        self.function = {}       # output pin -> liberty expression
        self.next_state = None
        self.clock_gate = False
        self.widths = {}         # bus -> width

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    bus_types = {}
    pending_type = None
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "type":
                    pending_type = name
                    bus_types[name] = 0
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if kind == "type" and key == "bit_width":
                        bus_types[pending_type] = int(value)
                    elif cell is not None and kind in ("pin", "bus") and len(stack) >= 2:
                        if key == "direction" and value in ("input", "output"):
                            if kind == "pin" and stack[-2][0] == "bus":
                                continue
                            cell.direction[name] = value
                        elif key == "function":
                            cell.function[name] = value
                        elif key == "bus_type" and kind == "bus":
                            cell.widths[name] = bus_types.get(value, 0)
                    elif cell is not None and kind == "ff" and key == "next_state":
                        cell.next_state = value
                    elif cell is not None and kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
            opened = line.count("{") - (1 if group else 0)
            closed = line.count("}")
            for _ in range(opened):
                stack.append(("", ""))
            for _ in range(closed):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def load_library(extra=()):
    cells = {}
    for path in logic_liberty_files() + sequential_liberty_files() + list(extra):
        read_liberty(path, cells)
    for master in MEMORY_MASTERS:
        read_liberty(f"{PLATFORM_LIB}/{master}.lib", cells)
    for master in MEMORY_MASTERS:
        cell = cells[master]
        for bus, width in list(cell.widths.items()):
            way = cell.direction.pop(bus)
            for bit in range(width):
                cell.direction[f"{bus}[{bit}]"] = way
    return cells


# Liberty expressions become Python source over numpy words.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def expression_source(text, pin_name):
    tokens = EXPRESSION_TOKEN.findall(text)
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
            result = f"(~{primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text}")
        elif token in ("0", "1"):
            result = "ZERO" if token == "0" else "ONE"
        else:
            result = pin_name(token)
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read expression {text}")
    return result


def compile_cell(cell):
    """Returns f(inputs dict) -> outputs dict, on numpy uint64 words."""
    if hasattr(cell, "evaluate"):
        return cell.evaluate
    lines = ["def evaluate(v, ZERO, ONE):", "    out = {}"]
    for pin, text in cell.function.items():
        lines.append(f"    out[{pin!r}] = " + expression_source(text, lambda name: f"v[{name!r}]"))
    lines.append("    return out")
    scope = {}
    exec("\n".join(lines), scope)
    cell.evaluate = scope["evaluate"]
    return cell.evaluate


def cell_kind(cell):
    name = cell.name
    if name in MEMORY_MASTERS:
        return "macro"
    if cell.clock_gate or name.startswith("ICG"):
        return "gate"
    if name.startswith("TIEHI"):
        return "tie1"
    if name.startswith("TIELO"):
        return "tie0"
    if name.startswith(("DFFHQN", "SDFH")):
        return "flop"
    if cell.next_state is not None:
        return "unknown_sequential"
    if cell.outputs and all(pin in cell.function for pin in cell.outputs):
        return "logic"
    if not cell.outputs:
        return "physical"
    return "unknown"


# VERILOG
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def constant_bits(text):
    size, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    number = int(digits, base)
    width = int(size) if size else max(1, number.bit_length())
    return ["$1" if (number >> bit) & 1 else "$0" for bit in reversed(range(width))]


class Instance:
    __slots__ = ("name", "master", "pins", "order")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}           # pin or bus bit -> net name or None
        self.order = []          # (pin, width) as written

    def connect(self, pin, net):
        self.pins[pin] = net


class Netlist:
    def __init__(self):
        self.name = ""
        self.port_order = []
        self.ports = {}          # port -> (direction, msb, lsb) or (direction, None, None)
        self.buses = {}          # wire or port bus -> (msb, lsb)
        self.scalars = set()     # declared scalar wires
        self.instances = {}

    # bits of a declared port, msb first
    def port_bits(self, port):
        way, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def input_bits(self):
        return [bit for port in self.port_order if self.ports[port][0] == "input" for bit in self.port_bits(port)]

    def output_bits(self):
        return [bit for port in self.port_order if self.ports[port][0] == "output" for bit in self.port_bits(port)]

    def add_instance(self, name, master):
        if name in self.instances:
            raise ValueError(f"instance {name} exists")
        instance = Instance(name, master)
        self.instances[name] = instance
        return instance


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("op", other))
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected}, found {token[1]} at token {position}")
        return token

    def peek(offset=0):
        return tokens[position + offset]

    def bus_bits(name):
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression():
        token = take()
        if token[1] == "{" and token[0] == "op":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()[1]
                if separator == "}":
                    return bits
        if token[0] == "const":
            return constant_bits(token[1])
        if token[0] == "num":
            return constant_bits("32'd" + token[1])
        name = token[1]
        if peek()[1] == "[" and name not in netlist.scalars:
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return bus_bits(name)

    while position < len(tokens):
        kind, word = take()
        if word == "module":
            netlist.name = take()[1]
            take("(")
            while peek()[1] != ")":
                token = take()
                if token[1] != ",":
                    netlist.port_order.append(token[1])
            take(")")
            take(";")
        elif word in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if peek()[1] == "[":
                take("[")
                msb = int(take()[1])
                take(":")
                lsb = int(take()[1])
                take("]")
            while True:
                name = take()[1]
                if word != "wire":
                    netlist.ports[name] = (word, msb, lsb)
                if msb is not None:
                    netlist.buses[name] = (msb, lsb)
                elif word == "wire":
                    netlist.scalars.add(name)
                if take()[1] == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of unequal widths")
            for target, source in zip(left, right):
                instance = netlist.add_instance(f"$assign${target}", "$buf")
                instance.connect("A", source)
                instance.connect("Y", target)
                instance.order = [("A", 1), ("Y", 1)]
        elif word == "endmodule":
            break
        elif kind == "id":
            master = word
            name = take()[1]
            instance = netlist.add_instance(name, master)
            take("(")
            while peek()[1] != ")":
                if peek()[1] == ",":
                    take(",")
                    continue
                take(".")
                pin = take()[1]
                take("(")
                bits = [] if peek()[1] == ")" else expression()
                take(")")
                if len(bits) <= 1:
                    instance.connect(pin, bits[0] if bits else None)
                    instance.order.append((pin, 1))
                else:
                    for index, net in enumerate(bits):
                        instance.connect(f"{pin}[{len(bits) - 1 - index}]", net)
                    instance.order.append((pin, len(bits)))
            take(")")
            take(";")
        else:
            raise ValueError(f"{path}: unexpected {word} at token {position}")
    return netlist


def escape(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def net_text(netlist, net):
    if net in CONSTANTS:
        return f"1'b{CONSTANTS[net]}"
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in netlist.buses and net not in netlist.scalars:
        return f"{escape(match.group(1))}[{match.group(2)}]"
    return escape(net)


def write_verilog(netlist, path):
    bus_bits = set()
    for bus, (msb, lsb) in netlist.buses.items():
        step = -1 if msb >= lsb else 1
        bus_bits.update(f"{bus}[{bit}]" for bit in range(msb, lsb + step, step))
    used = set()
    for instance in netlist.instances.values():
        used.update(net for net in instance.pins.values() if net is not None)
    with open(path, "w") as handle:
        handle.write(f"module {escape(netlist.name)} (" + ",\n    ".join(escape(p) for p in netlist.port_order) + ");\n")
        for port in netlist.port_order:
            way, msb, lsb = netlist.ports[port]
            size = f" [{msb}:{lsb}]" if msb is not None else ""
            handle.write(f" {way}{size} {escape(port)};\n")
        handle.write("\n")
        for bus, (msb, lsb) in netlist.buses.items():
            if bus not in netlist.ports:
                handle.write(f" wire [{msb}:{lsb}] {escape(bus)};\n")
        for net in sorted(netlist.scalars | (used - bus_bits - set(netlist.ports) - set(CONSTANTS))):
            if net not in netlist.ports:
                handle.write(f" wire {escape(net)};\n")
        handle.write("\n")
        for instance in netlist.instances.values():
            if instance.master == "$buf":
                handle.write(f" assign {net_text(netlist, instance.pins['Y'])} = {net_text(netlist, instance.pins['A'])};\n")
                continue
            connections = []
            for pin, width in instance.order:
                if width == 1:
                    net = instance.pins.get(pin)
                    connections.append(f".{pin}({'' if net is None else net_text(netlist, net)})")
                else:
                    bits = [instance.pins.get(f"{pin}[{bit}]") for bit in reversed(range(width))]
                    connections.append(f".{pin}({{" + ",\n    ".join(net_text(netlist, b) for b in bits) + "})")
            handle.write(f" {instance.master} {escape(instance.name)} (" + ",\n    ".join(connections) + ");\n")
        handle.write("endmodule\n")
