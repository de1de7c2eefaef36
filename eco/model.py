from collections import defaultdict

import numpy as np

from netlist import CONSTANTS, cell_kind, compile_cell, escape

SCAN_PORTS = ("scan_in", "scan_out")


def is_scan_port(bit):
    return bit.split("[")[0] in SCAN_PORTS


class Design:
    """A netlist cut at its registers and memories, with the compare points of an equivalence proof."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.kind = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.undriven = set()
        for bit in netlist.input_bits():
            self.driver[bit] = ("<port>", bit)
        for name, instance in netlist.instances.items():
            if instance.master == "$buf":
                kind = "logic"
            else:
                cell = library.get(instance.master)
                if cell is None:
                    # fill and tap cells have no timing view and no signal pins
                    if any(net is not None for net in instance.pins.values()):
                        raise ValueError(f"{name}: no view of {instance.master}")
                    self.kind[name] = "physical"
                    continue
                kind = cell_kind(cell)
            if kind in ("unknown", "unknown_sequential"):
                raise ValueError(f"{name}: {instance.master} is neither logic, flop, gate nor memory")
            self.kind[name] = kind
            if kind == "physical":
                continue
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if self.direction(instance, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in self.loads:
            if net not in self.driver and net not in CONSTANTS:
                self.undriven.add(net)
        self.flops = sorted(n for n, k in self.kind.items() if k == "flop")
        self.gates = sorted(n for n, k in self.kind.items() if k == "gate")
        self.macros = sorted(n for n, k in self.kind.items() if k == "macro")
        self.clock_nets = {}
        self._order = None

    def direction(self, instance, pin):
        if instance.master == "$buf":
            return "output" if pin == "Y" else "input"
        return self.library[instance.master].direction.get(pin, "input")

    def pin(self, instance_name, pin):
        return self.netlist.instances[instance_name].pins.get(pin)

    # CLOCKS
    def trace_clock(self, net):
        """Root port, inversions and the gates (ENA, SE nets) between a clock pin and its root."""
        path = []
        current = net
        while current not in self.clock_nets:
            source = self.driver.get(current)
            if source is None:
                self.clock_nets[current] = (None, 0, ())
                break
            name, pin = source
            if name == "<port>":
                self.clock_nets[current] = (pin, 0, ())
                break
            instance = self.netlist.instances[name]
            kind = self.kind[name]
            if kind == "gate":
                path.append((current, 0, (instance.pins.get("ENA"), instance.pins.get("SE"))))
                current = instance.pins["CLK"]
                continue
            if instance.master == "$buf":
                path.append((current, 0, None))
                current = instance.pins["A"]
                continue
            if kind == "logic":
                cell = self.library[instance.master]
                inputs = cell.inputs
                function = cell.function[pin].replace(" ", "").replace("(", "").replace(")", "")
                if len(inputs) == 1 and function in (inputs[0], "!" + inputs[0]):
                    path.append((current, function.count("!"), None))
                    current = instance.pins[inputs[0]]
                    continue
            raise ValueError(f"clock net {net} passes through {name} ({instance.master})")
        root, inversions, gates = self.clock_nets[current]
        for step, inverts, gate in reversed(path):
            inversions = (inversions + inverts) % 2
            if gate is not None:
                gates = (gate,) + gates
            self.clock_nets[step] = (root, inversions, gates)
        return self.clock_nets[net]

    def clock_pins(self, name):
        instance = self.netlist.instances[name]
        if self.kind[name] == "flop":
            return ["CLK"]
        if self.kind[name] == "macro":
            return [pin for pin in ("clk", "rclk", "wclk") if pin in instance.pins]
        return []

    # COMPARE POINTS
    def compare_points(self):
        """name -> (kind, data net, clock gates, state) for every point of the proof."""
        points = {}
        # A register's point is its D pin behind its clock gates, so the SE pin of a scan flop is taken as 0
        # and its scan path is not compared.
        for name in self.flops:
            instance = self.netlist.instances[name]
            root, inversions, gates = self.trace_clock(instance.pins["CLK"])
            points[f"reg:{name}"] = ("register", instance.pins.get("D"), gates, name, (root, inversions))
        for bit in self.netlist.output_bits():
            if is_scan_port(bit):
                continue
            points[f"out:{bit}"] = ("output", bit, (), None, None)
        for name in self.macros:
            instance = self.netlist.instances[name]
            clocks = self.clock_pins(name)
            cell = self.library[instance.master]
            for pin in cell.inputs:
                if pin in clocks:
                    root, inversions, gates = self.trace_clock(instance.pins[pin])
                    points[f"clk:{name}/{pin}"] = ("clock", None, gates, None, (root, inversions))
                else:
                    points[f"mem:{name}/{pin}"] = ("memory", instance.pins.get(pin), (), None, None)
        return points

    # SCAN CHAINS
    def scan_source(self, net):
        """The flop or scan_in port whose scan output reaches a net through buffers."""
        while True:
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "<port>":
                return source[1]
            if self.kind[source[0]] == "flop":
                return source[0]
            instance = self.netlist.instances[source[0]]
            if not instance.master.startswith(("BUF", "HB")):
                return None
            net = instance.pins["A"]

    def scan_chains(self):
        """scan_in port -> flops in shift order, and scan_out port -> the flop that drives it."""
        following = {}
        for name in self.flops:
            net = self.pin(name, "SI")
            previous = self.scan_source(net) if net else None
            if previous is not None:
                following[previous] = name
        chains = {}
        for port in self.netlist.input_bits():
            if port.startswith("scan_in["):
                chain = []
                current = following.get(port)
                while current is not None and len(chain) <= len(self.flops):
                    chain.append(current)
                    current = following.get(current)
                chains[port] = chain
        ends = {port: self.scan_source(port) for port in self.netlist.output_bits() if port.startswith("scan_out[")}
        return chains, ends

    # EVALUATION ORDER
    def logic_order(self):
        if self._order is not None:
            return self._order
        waiting = {}
        ready = []
        consumers = defaultdict(list)
        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            instance = self.netlist.instances[name]
            count = 0
            for pin, net in instance.pins.items():
                if net is None or self.direction(instance, pin) == "output":
                    continue
                source = self.driver.get(net)
                if source and source[0] != "<port>" and self.kind.get(source[0]) == "logic":
                    consumers[source[0]].append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for consumer in consumers[name]:
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
        if len(order) != len(waiting):
            raise ValueError(f"{len(waiting) - len(order)} logic cells lie on combinational loops")
        self._order = order
        return order

    # SOURCES
    def sources(self):
        """Every value that the cut takes as an input: ports, register states and memory outputs."""
        result = {}
        for bit in self.netlist.input_bits():
            result[f"in:{bit}"] = [bit]
        for name in self.flops:
            net = self.pin(name, "QN")
            result[f"st:{name}"] = [net] if net else []
        for name in self.macros:
            instance = self.netlist.instances[name]
            for pin in self.library[instance.master].outputs:
                net = instance.pins.get(pin)
                result[f"mo:{name}/{pin}"] = [net] if net else []
        return result

    def simulate(self, source_values, words):
        """Values of every net and compare point for given source words (name -> uint64 array)."""
        zero = np.zeros(words, dtype=np.uint64)
        one = ~zero
        values = {"$0": zero, "$1": one}
        for source, nets in self.sources().items():
            value = source_values.get(source)
            if value is None:
                value = zero
            for net in nets:
                values[net] = ~value if source.startswith("st:") else value
        for name, kind in self.kind.items():
            if kind in ("tie0", "tie1"):
                for pin, net in self.netlist.instances[name].pins.items():
                    if net is not None:
                        values[net] = one if kind == "tie1" else zero
        for net in self.undriven:
            values.setdefault(net, zero)
        for name in self.logic_order():
            instance = self.netlist.instances[name]
            if instance.master == "$buf":
                values[instance.pins["Y"]] = values.get(instance.pins["A"], zero)
                continue
            cell = self.library[instance.master]
            evaluate = compile_cell(cell)
            inputs = {pin: values.get(instance.pins.get(pin), zero) for pin in cell.inputs}
            for pin, value in evaluate(inputs, zero, one).items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = value
        return values

    def point_values(self, values, source_values, words):
        zero = np.zeros(words, dtype=np.uint64)
        result = {}
        for point, (kind, net, gates, state, _clock) in self.compare_points().items():
            enable = ~zero
            for ena, se in gates:
                enable = enable & (values.get(ena, zero) | values.get(se, zero))
            if kind == "register":
                data = values.get(net, zero)
                held = source_values.get(f"st:{state}", zero)
                result[point] = (enable & data) | (~enable & held)
            elif kind == "clock":
                result[point] = enable
            else:
                result[point] = values.get(net, zero)
        return result

    # CUT FOR THE PROVER
    def fanin_logic(self, nets):
        seen_nets = set()
        cells = set()
        stack = [n for n in nets if n]
        while stack:
            net = stack.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            source = self.driver.get(net)
            if not source or source[0] == "<port>":
                continue
            name = source[0]
            if self.kind[name] != "logic" or name in cells:
                continue
            cells.add(name)
            instance = self.netlist.instances[name]
            for pin, other in instance.pins.items():
                if other is not None and self.direction(instance, pin) != "output":
                    stack.append(other)
        return cells, seen_nets

    def write_cut(self, path, module, prefix, inputs, points, nets=None):
        """Writes the cut as a combinational module whose outputs are the given compare points.

        Register states, memory outputs and ports keep their names and are the module's inputs. Every other
        net is renamed with prefix, so that two cuts share nothing but those inputs."""
        all_points = dict(self.compare_points())
        for point, net in (nets or {}).items():
            all_points[point] = ("net", net, (), None, None)
        sources = self.sources()
        wanted = []
        for point in points:
            kind, net, gates, state, _clock = all_points[point]
            wanted.append(net[1:] if kind == "net" and net.startswith("~") else net)
            for ena, se in gates:
                wanted.extend([ena, se])
        cells, nets = self.fanin_logic(wanted)

        def inner(net):
            if net is None:
                return "1'b0"
            if net in CONSTANTS:
                return f"1'b{CONSTANTS[net]}"
            return escape(prefix + net)

        lines = []
        declared = set()
        for net in sorted(nets):
            if net not in CONSTANTS:
                lines.append(f"  wire {inner(net)};")
                declared.add(net)
        source_of = {}
        for source, source_nets in sources.items():
            for net in source_nets:
                source_of[net] = source
        for net in sorted(nets):
            if net in CONSTANTS:
                continue
            if net in source_of:
                source = source_of[net]
                if source.startswith("st:"):
                    lines.append(f"  assign {inner(net)} = ~{escape(source)};")
                else:
                    lines.append(f"  assign {inner(net)} = {escape(source)};")
                continue
            driver = self.driver.get(net)
            if driver is None:
                lines.append(f"  assign {inner(net)} = 1'b0;")
                continue
            name = driver[0]
            kind = self.kind[name]
            if kind in ("tie0", "tie1"):
                lines.append(f"  assign {inner(net)} = 1'b{1 if kind == 'tie1' else 0};")
            elif kind == "gate":
                raise ValueError(f"clock net {net} reaches a compare point as data")
            elif kind == "flop":
                raise ValueError(f"net {net} is driven by {name}/{driver[1]}, which is not a cut source")
        for name in sorted(cells):
            instance = self.netlist.instances[name]
            if instance.master == "$buf":
                lines.append(f"  assign {inner(instance.pins['Y'])} = {inner(instance.pins['A'])};")
                continue
            cell = self.library[instance.master]
            connections = []
            for pin in cell.inputs + cell.outputs:
                net = instance.pins.get(pin)
                if net is None and pin in cell.outputs:
                    continue
                connections.append(f".{pin}({inner(net)})")
            lines.append(f"  {instance.master} {escape(prefix + name)} (" + ", ".join(connections) + ");")
        for point in points:
            kind, net, gates, state, _clock = all_points[point]
            terms = [f"({inner(ena)} | {inner(se)})" for ena, se in gates]
            enable = " & ".join(terms) if terms else "1'b1"
            if kind == "net" and net.startswith("~"):
                lines.append(f"  assign {escape(point)} = ~{inner(net[1:])};")
            elif kind == "register":
                lines.append(f"  assign {escape(point)} = ({enable}) ? {inner(net)} : {escape('st:' + state)};")
            elif kind == "clock":
                lines.append(f"  assign {escape(point)} = {enable};")
            else:
                lines.append(f"  assign {escape(point)} = {inner(net)};")
        with open(path, "w") as handle:
            ports = [escape(i) for i in inputs] + [escape(p) for p in points]
            handle.write(f"module {module} (\n  " + ",\n  ".join(ports) + ");\n")
            for name in inputs:
                handle.write(f"  input {escape(name)};\n")
            for point in points:
                handle.write(f"  output {escape(point)};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")


def random_sources(names, words, seed):
    """Random words for each source, with a bias that changes from word to word so that wide decodes fire."""
    generator = np.random.default_rng(seed)
    result = {}
    for name in sorted(names):
        raw = generator.integers(0, 2**63, size=(3, words), dtype=np.uint64) * np.uint64(2)
        raw = raw ^ generator.integers(0, 2, size=(3, words), dtype=np.uint64)
        bias = np.arange(words) % 4
        value = np.where(bias == 0, raw[0], np.where(bias == 1, raw[0] | raw[1] | raw[2],
                         np.where(bias == 2, raw[0] & raw[1] & raw[2], raw[0] ^ raw[1])))
        result[name] = value.astype(np.uint64)
    return result
