#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from changelist import write_changes
from model import Design, random_sources
from netlist import load_library, read_verilog
from prove import cut_pair, differing_outputs, write_aigs

SCAN_FLOP = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
             "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L"}
WORDS = 64


def read_locations(path):
    """Instance -> (x, y) in DEF units, from the COMPONENTS section."""
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


class Planner:
    def __init__(self, base, revision, final, folder, locations, log):
        self.base = base
        self.revision = revision
        self.final = final
        self.folder = folder
        self.locations = locations
        self.log = log
        self.adds = []
        self.connects = []
        self.removes = []
        self.memo = {}
        self.cell_count = 0
        self.net_count = 0
        self.new_flops = {}
        self.verified = set()
        self.patterns = []
        self.rejected = set()
        self.used_matches = set()

    # CHANGED ENDPOINTS
    def changed_endpoints(self):
        base_points = self.base.compare_points()
        revision_points = self.revision.compare_points()
        gone = sorted(set(base_points) - set(revision_points))
        if gone:
            raise RuntimeError(f"the revision lacks {len(gone)} compare points of the base, first {gone[0]}")
        added = sorted(set(revision_points) - set(base_points))
        common = sorted(set(base_points) & set(revision_points))
        for point in common:
            if base_points[point][4] != revision_points[point][4]:
                raise RuntimeError(f"{point} changes clock or edge")
        folder = os.path.join(self.folder, "endpoints")
        os.makedirs(folder, exist_ok=True)
        cuts = cut_pair(self.revision, self.base, folder, common, "diff")
        aigs = write_aigs(folder, cuts)
        self.log(f"endpoints: {len(common)} compare points in both syntheses, {len(added)} only in the revision")
        changed = differing_outputs(folder, aigs["gold_diff"], aigs["gate_diff"], "diff", log=self.log)
        return sorted(changed), added

    # FUNCTION SIGNATURES
    def signatures(self):
        names = set(self.revision.sources()) | set(self.final.sources())
        values = random_sources(names, WORDS, 2026)
        # Counterexamples of rejected matches are added as patterns, so that the same false match is
        # not offered again. Each takes one bit of an extra word, on random values elsewhere.
        blocks = (len(self.patterns) + 63) // 64
        if blocks:
            extra = random_sources(names, blocks, 7 + len(self.patterns))
            for index, pattern in enumerate(self.patterns):
                word, bit = divmod(index, 64)
                mask = np.uint64(1 << bit)
                for name, value in pattern.items():
                    if name in extra:
                        extra[name][word] = (extra[name][word] | mask) if value else (extra[name][word] & ~mask)
            values = {name: np.concatenate([values[name], extra[name]]) for name in names}
        words = WORDS + blocks
        revision_values = self.revision.simulate(values, words)
        final_values = self.final.simulate(values, words)
        self.revision_values = revision_values
        index = defaultdict(list)
        clock = set(self.final.clock_nets)
        for net, value in final_values.items():
            if net in clock or net not in self.final.driver or self.scan_only(net):
                continue
            source = self.final.driver[net]
            if source[0] != "<port>" and self.final.kind[source[0]] == "gate":
                continue
            if source[0] == "<port>" and source[1] in ("clk",):
                continue
            index[value.tobytes()].append(net)
        self.index = index

    def scan_only(self, net, depth=0):
        """A net that reaches nothing but scan inputs, such as a hold buffer of a scan path."""
        loads = self.final.loads.get(net, [])
        if not loads or depth > 20:
            return False
        for name, pin in loads:
            if pin == "SI":
                continue
            instance = self.final.netlist.instances[name]
            if self.final.kind[name] == "logic" and len(self.final.library[instance.master].inputs) == 1:
                output = instance.pins.get("Y")
                if output and self.scan_only(output, depth + 1):
                    continue
            return False
        return True

    def rank(self, net):
        source = self.final.driver[net]
        if source[0] == "<port>":
            return (2, net)
        original = self.base.netlist.instances.get(source[0])
        if original is not None and original.pins.get(source[1]) == net:
            return (0, net)
        return (1, net)

    def candidates(self, revision_net):
        value = self.revision_values.get(revision_net)
        if value is None:
            return []
        found = [(net, False) for net in self.index.get(value.tobytes(), [])]
        found += [(net, True) for net in self.index.get((~value).tobytes(), [])]
        found = [match for match in found if (revision_net,) + match not in self.rejected]
        found.sort(key=lambda match: (match[1],) + self.rank(match[0]))
        return found

    # NEW CELLS
    def new_name(self):
        self.cell_count += 1
        return f"eco_cell_{self.cell_count}"

    def new_net(self):
        self.net_count += 1
        return f"eco_net_{self.net_count}"

    def need(self, net):
        """A net of the patched netlist with the function of a revision net."""
        if net in self.memo:
            return self.memo[net]
        if net in ("$0", "$1"):
            output = self.new_net()
            master = "TIEHIx1_ASAP7_75t_L" if net == "$1" else "TIELOx1_ASAP7_75t_L"
            self.adds.append((master, self.new_name(), [("H" if net == "$1" else "L", output)]))
            self.memo[net] = output
            return output
        source = self.revision.driver.get(net)
        if source and source[0] != "<port>" and self.revision.kind[source[0]] == "flop" \
                and source[0] not in self.final.netlist.instances:
            if source[0] not in self.new_flops:
                self.new_flops[source[0]] = self.new_net()
            output = self.new_flops[source[0]]
            self.memo[net] = output
            return output
        # An equal base net ends the cone, and a complemented one costs an inverter.
        matches = self.candidates(net)
        if matches:
            match_net, inverted = matches[0]
            self.used_matches.add((net, match_net, inverted))
            if not inverted:
                self.memo[net] = match_net
                return match_net
            output = self.new_net()
            self.adds.append(("INVx1_ASAP7_75t_L", self.new_name(), [("A", match_net), ("Y", output)]))
            self.memo[net] = output
            return output
        if source is None or source[0] == "<port>" or self.revision.kind[source[0]] != "logic":
            raise RuntimeError(f"revision net {net} has no equal in the base and no logic to copy")
        instance = self.revision.netlist.instances[source[0]]
        cell = self.revision.library[instance.master]
        for pin in cell.outputs:
            if instance.pins.get(pin):
                self.memo[instance.pins[pin]] = self.new_net()
        pins = []
        for pin in cell.inputs:
            pins.append((pin, self.need(instance.pins[pin])))
        for pin in cell.outputs:
            if instance.pins.get(pin):
                pins.append((pin, self.memo[instance.pins[pin]]))
        self.adds.append((instance.master, self.new_name(), pins))
        return self.memo[net]

    # RECONNECTION
    def chain_head(self, name, pin):
        """The pin to reconnect for a load: the input of the buffers that serve it alone, or the pin itself."""
        current = (name, pin)
        while True:
            net = self.final.netlist.instances[current[0]].pins[current[1]]
            if len(self.final.loads.get(net, [])) != 1:
                return current
            source = self.final.driver.get(net)
            if not source or source[0] == "<port>":
                return current
            driver = self.final.netlist.instances[source[0]]
            master = driver.master
            if self.final.kind[source[0]] != "logic" or not master.startswith(("BUF", "HB")):
                return current
            current = (source[0], "A")

    def sweep(self, released):
        """Removes the base cells that drive nothing once the reconnections are made."""
        loads = {net: list(items) for net, items in self.final.loads.items()}
        for name, pin, net, old in self.connects:
            loads[old] = [item for item in loads.get(old, []) if item != (name, pin)]
            loads.setdefault(net, []).append((name, pin))
        for master, name, pins in self.adds:
            cell = self.final.library[master]
            for pin, net in pins:
                if cell.direction.get(pin) == "input":
                    loads.setdefault(net, []).append((name, pin))
        port_nets = set(self.final.netlist.output_bits())
        removed = set()
        stack = list(released)
        while stack:
            net = stack.pop()
            if loads.get(net) or net in port_nets:
                continue
            source = self.final.driver.get(net)
            if not source or source[0] == "<port>" or source[0] in removed:
                continue
            name = source[0]
            if self.final.kind[name] not in ("logic", "tie0", "tie1"):
                continue
            instance = self.final.netlist.instances[name]
            outputs = [n for p, n in instance.pins.items()
                       if n is not None and self.final.direction(instance, p) == "output"]
            if any(loads.get(n) or n in port_nets for n in outputs):
                continue
            removed.add(name)
            for pin, other in instance.pins.items():
                if other is not None and self.final.direction(instance, pin) != "output":
                    loads[other] = [item for item in loads.get(other, []) if item != (name, pin)]
                    stack.append(other)
        self.removes = sorted(removed)

    def scan_chains(self):
        return self.final.scan_chains()[0]

    def distance(self, name, point):
        x, y = self.locations.get(name, (0, 0))
        return abs(x - point[0]) + abs(y - point[1])

    # PLAN
    def plan(self, changed, added, clock_register, anchor):
        for point in changed + added:
            if not point.startswith("reg:"):
                raise RuntimeError(f"{point}: only register endpoints are handled")
        base_registers = [point[4:] for point in changed]
        new_registers = [point[4:] for point in added]

        # changed registers
        self.cone_cells = {}
        for name in base_registers:
            revision_net = self.revision.pin(name, "D")
            before = len(self.adds)
            target = self.need(revision_net)
            self.cone_cells[name] = len(self.adds) - before
            head = self.chain_head(name, "D")
            old = self.final.netlist.instances[head[0]].pins[head[1]]
            if old != target:
                self.connects.append((head[0], head[1], target, old))

        # new registers
        # Each goes on an existing leaf of its own clock in the revision. One on the ungated clk takes the leaf of
        # clock_register; one behind a unit's clock gate takes the leaf of a base register behind the same gate, of
        # its own unit and nearest the anchor, so that its next state keeps the gate's enable. (On the ungated leaf,
        # the FIFO's entry count, which the RTL clocks behind the intake gate, failed the proof of make eco-proof.)
        clock_net = self.final.pin(clock_register, "CLK")
        root, inversions, gates = self.final.trace_clock(clock_net)
        if gates or root != "clk" or inversions:
            raise RuntimeError(f"{clock_register} is not on an ungated clk leaf")
        scan_enable = self.final.pin(clock_register, "SE")
        anchor_point = self.locations.get(anchor, (0, 0))
        revision_flops = [other for other, kind in self.revision.kind.items()
                          if kind == "flop" and other in self.final.netlist.instances]
        leaf_of = {}
        for name in new_registers:
            revision_clock = self.revision.pin(name, "CLK")
            if revision_clock == self.revision.pin(clock_register, "CLK"):
                leaf_of[name] = clock_net
                continue
            unit = name.split(".")[0]
            peers = [other for other in revision_flops if self.revision.pin(other, "CLK") == revision_clock]
            if not peers:
                raise RuntimeError(f"{name}: no base register shares its clock {revision_clock}")
            peer = min(peers, key=lambda other: (other.split(".")[0] != unit, self.distance(other, anchor_point), other))
            leaf_of[name] = self.final.pin(peer, "CLK")
            self.log(f"clock: {name} on {leaf_of[name]}, the leaf of {peer}, which shares its clock {revision_clock}")
        data = {}
        for name in new_registers:
            instance = self.revision.netlist.instances[name]
            if instance.master not in SCAN_FLOP:
                raise RuntimeError(f"{name} is a {instance.master}, which has no scan twin here")
            before = len(self.adds)
            data[name] = self.need(instance.pins["D"])
            self.cone_cells[name] = len(self.adds) - before
            if name not in self.new_flops:
                self.new_flops[name] = self.new_net()

        # scan chains: each new flop joins one of the shortest chains, between the flops that suit it best
        # Shift paths between gates see their tree skew, so the flop goes between flops of its own leaf,
        # or else of its own ungated clock, wherever the chains allow it, and near the anchor.
        chains = self.scan_chains()
        self.log("scan: chains of " + ", ".join(f"{port} {len(chain)}" for port, chain in chains.items()))

        def cost(chain, position):
            leaves = [self.final.pin(chain[position + step], "CLK") for step in (0, 1)]
            gated = [self.final.trace_clock(leaf)[2] != () for leaf in leaves]
            return (sum(leaf != clock_net for leaf in leaves), sum(gated),
                    self.distance(chain[position], anchor_point))

        best = {port: min(range(len(chain) - 1), key=lambda position: cost(chain, position))
                for port, chain in chains.items()}
        ranked = sorted(chains, key=lambda port: (len(chains[port]), cost(chains[port], best[port])[:2], port))
        # More new flops than chains: the chains take them in turn, and a chain's second new flop goes between its
        # first one and the flop after it. (Paired one to one with the chains, the three flops beyond eight were
        # left out of the change list and their loads undriven.)
        last_new = {}
        for index, name in enumerate(new_registers):
            port = ranked[index % len(ranked)]
            chain = chains[port]
            following = chain[best[port] + 1]
            head = self.chain_head(following, "SI")
            if port in last_new:
                previous = last_new[port]
                scan_in = self.new_flops[previous]
                position = [i for i, item in enumerate(self.connects) if item[:2] == head]
                if len(position) != 1:
                    raise RuntimeError(f"scan: the reconnection of {head[0]}.{head[1]} is not in the plan once")
                _name, _pin, _net, old = self.connects[position[0]]
                self.connects[position[0]] = (head[0], head[1], self.new_flops[name], old)
            else:
                previous = chain[best[port]]
                scan_in = self.final.pin(previous, "QN")
                old = self.final.netlist.instances[head[0]].pins[head[1]]
                self.connects.append((head[0], head[1], self.new_flops[name], old))
            last_new[port] = name
            self.adds.append((SCAN_FLOP[self.revision.netlist.instances[name].master], name,
                              [("CLK", leaf_of[name]), ("D", data[name]), ("QN", self.new_flops[name]),
                               ("SE", scan_enable), ("SI", scan_in)]))
            self.log(f"scan: {name} joins {port} ({len(chain)} flops) between {previous} and {following}")
        added_flops = {add[1] for add in self.adds}
        missing = [name for name in new_registers if name not in added_flops]
        if missing:
            raise RuntimeError(f"scan: new registers left out of the plan: {', '.join(missing)}")
        self.sweep([old for _name, _pin, _net, old in self.connects])

    def verify_matches(self):
        """Proves every net equality that the plan uses. Returns the number that failed."""
        pending = sorted(self.used_matches - self.verified)
        if not pending:
            return 0
        folder = os.path.join(self.folder, "matches")
        os.makedirs(folder, exist_ok=True)
        revision_nets = {f"net:{k}": net for k, (net, _match, _inverted) in enumerate(pending)}
        final_nets = {f"net:{k}": ("~" if inverted else "") + match for k, (_net, match, inverted) in enumerate(pending)}
        inputs = sorted(set(self.revision.sources()) | set(self.final.sources()))
        points = sorted(revision_nets)
        cuts = {"gold_nets": os.path.join(folder, "gold_nets.v"), "gate_nets": os.path.join(folder, "gate_nets.v")}
        self.revision.write_cut(cuts["gold_nets"], "gold_nets", "a:", inputs, points, revision_nets)
        self.final.write_cut(cuts["gate_nets"], "gate_nets", "b:", inputs, points, final_nets)
        aigs = write_aigs(folder, cuts)
        failing = differing_outputs(folder, aigs["gold_nets"], aigs["gate_nets"], "nets", log=lambda text: None,
                                    patterns=self.patterns)
        for k, match in enumerate(pending):
            if f"net:{k}" in failing:
                self.rejected.add(match)
            else:
                self.verified.add(match)
        self.log(f"matches: {len(pending) - len(failing)} of {len(pending)} net equalities proved")
        return len(failing)

    def reset(self):
        self.adds, self.connects, self.removes = [], [], []
        self.memo = {}
        self.cell_count = self.net_count = 0
        self.new_flops = {}
        self.used_matches = set()


def main():
    parser = argparse.ArgumentParser(description="Change list of the revision's cones against the base's final netlist.")
    parser.add_argument("--base", required=True, help="the base synthesis netlist")
    parser.add_argument("--revision", required=True, help="the revision's synthesis netlist")
    parser.add_argument("--final", required=True, help="the base's final netlist")
    parser.add_argument("--def", dest="def_file", help="the base's final DEF, for the scan insertion points")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--clock-register", default="u_intake.free_credits[0]$_SDFFE_PP0P_")
    parser.add_argument("--anchor", default="u_intake.hdr_ready$_SDFF_PP0_")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    library = load_library()
    base = Design(read_verilog(arguments.base), library)
    revision = Design(read_verilog(arguments.revision), library)
    final = Design(read_verilog(arguments.final), library)
    locations = read_locations(arguments.def_file) if arguments.def_file else {}
    planner = Planner(base, revision, final, arguments.out, locations, log)

    # The endpoint proof takes minutes, so its result is kept beside the inputs' digest.
    digest = hashlib.sha256()
    for path in (arguments.base, arguments.revision):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    kept = os.path.join(arguments.out, "endpoints.txt")
    if os.path.exists(kept) and open(kept).readline().strip() == digest.hexdigest():
        words = open(kept).read().split("\n")[1:]
        changed = [w[8:] for w in words if w.startswith("changed ")]
        added = [w[4:] for w in words if w.startswith("new ")]
    else:
        changed, added = planner.changed_endpoints()
        with open(kept, "w") as handle:
            handle.write(digest.hexdigest() + "\n" + "".join(f"changed {p}\n" for p in changed)
                         + "".join(f"new {p}\n" for p in added))
    log(f"endpoints: {len(changed)} changed, {len(added)} new")
    for point in changed:
        log(f"  changed {point}")
    for point in added:
        log(f"  new {point}")

    for _round in range(20):
        planner.signatures()
        planner.reset()
        planner.plan(changed, added, arguments.clock_register, arguments.anchor)
        log(f"plan: {len(planner.adds)} cells to add, {len(planner.connects)} pins to reconnect, "
            f"{len(planner.removes)} cells to remove")
        if planner.verify_matches() == 0:
            break
    else:
        raise RuntimeError("net matches did not settle in 20 rounds")

    masters = defaultdict(int)
    for master, _name, _pins in planner.adds:
        masters[master] += 1
    notes = [f"{len(planner.adds)} cells to add, {len(planner.connects)} pins to reconnect, "
             f"{len(planner.removes)} cells to remove",
             "changed endpoints: " + " ".join(changed),
             "new endpoints: " + " ".join(added)]
    write_changes(arguments.changes, planner.adds, planner.connects, planner.removes, notes)
    log(notes[0])
    for name, count in planner.cone_cells.items():
        log(f"  {count:3d} new logic cells first needed by {name}")
    log("added masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    log(f"time {time.time() - start:.0f} s")
    with open(os.path.join(arguments.out, "changes.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
