#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import Design
from netlist import load_library, logic_liberty_files, read_verilog

ABC = "yosys-abc"
KINDS = [("reg", "registers"), ("out", "outputs"), ("mem", "memory inputs"), ("clk", "memory clock enables")]


def unpacked_liberty(folder):
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in logic_liberty_files():
        target = os.path.join(folder, os.path.basename(path)[:-3])
        if not os.path.exists(target):
            with gzip.open(path, "rb") as source, open(target + ".part", "wb") as sink:
                shutil.copyfileobj(source, sink)
            os.rename(target + ".part", target)
        files.append(target)
    return files


def write_aigs(folder, cuts, yosys="yosys"):
    """Maps each cut (module name -> Verilog file) to an AIG through Yosys's own reading of the Liberty
    functions, so that the cell functions of the proof are not those of our simulator."""
    liberty = unpacked_liberty(os.path.join(folder, "lib"))
    jobs = []
    for module, path in cuts.items():
        script = [f"read_liberty -ignore_miss_func {library}" for library in liberty]
        script += [f"read_verilog {path}", f"hierarchy -check -top {module}", "flatten -noscopeinfo", "opt_clean",
                   "aigmap", f"write_aiger -symbols -map {os.path.join(folder, module + '.map')} "
                   f"{os.path.join(folder, module + '.aig')}"]
        script_file = os.path.join(folder, module + ".ys")
        with open(script_file, "w") as handle:
            handle.write("\n".join(script) + "\n")
        jobs.append((module, script_file))
    running = []
    failed = []
    # four Yosys runs at a time at most
    while jobs or running:
        while jobs and len(running) < 4:
            module, script_file = jobs.pop(0)
            log = open(os.path.join(folder, module + ".log"), "w")
            running.append((module, subprocess.Popen([yosys, "-q", "-s", script_file], stdout=log,
                                                     stderr=subprocess.STDOUT), log))
        module, process, log = running.pop(0)
        if process.wait() != 0:
            failed.append(module)
        log.close()
    if failed:
        raise RuntimeError(f"yosys failed on {', '.join(failed)}, see {folder}/{failed[0]}.log")
    return {module: os.path.join(folder, module + ".aig") for module in cuts}


def output_names(aig):
    """Output name -> index, from the map file that Yosys writes beside the AIG."""
    names = {}
    with open(aig[:-4] + ".map") as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "output":
                names[words[3]] = int(words[1])
    return names


def differing_outputs(folder, gold, gate, tag, limit=400, log=print, patterns=None):
    """Every output at which two AIGs differ. ABC's cec gives one failing output a run, which is then tied
    to 0 in both AIGs before the next run. An undecided run raises an error. The input pattern of each
    counterexample is appended to patterns when it is given."""
    index = output_names(gold)
    if output_names(gate) != index:
        raise RuntimeError(f"{gold} and {gate} do not have the same outputs")
    failing = []
    for _round in range(limit):
        zeroed = "".join(f"zeropo -N {index[name]}; " for name in failing)
        command = (f"read {gold}; {zeroed}write {folder}/{tag}_gold_z.aig; "
                   f"read {gate}; {zeroed}write {folder}/{tag}_gate_z.aig; "
                   f"cec -T 1200 -C 1000000 {folder}/{tag}_gold_z.aig {folder}/{tag}_gate_z.aig")
        log_file = os.path.join(folder, f"cec_{tag}.log")
        with open(log_file, "w") as handle:
            subprocess.run([ABC, "-c", command], stdout=handle, stderr=subprocess.STDOUT)
        text = open(log_file).read()
        if "Networks are equivalent" in text:
            return failing
        found = re.findall(r"Verification failed for at least \d+ outputs:\s+(\S+)", text)
        if "NOT EQUIVALENT" not in text or not found or found[0] in failing:
            raise RuntimeError(f"cec gave no verdict, see {log_file}")
        failing.append(found[0])
        pattern = re.search(r"^Input pattern:\s*(.*)$", text, re.M)
        if pattern and patterns is not None:
            patterns.append(dict((word.rsplit("=", 1)[0], int(word.rsplit("=", 1)[1]))
                                 for word in pattern.group(1).split() if "=" in word))
        log(f"  differs: {found[0]}")
    raise RuntimeError(f"more than {limit} outputs differ")


def cec(folder, gold, gate, tag, abc=ABC, seconds=1200, conflicts=1000000):
    """ABC's cec on two AIGs with inputs and outputs matched by name. Returns (verdict, failed, figures)."""
    log_file = os.path.join(folder, f"cec_{tag}.log")
    command = f"read {gold}; ps; read {gate}; ps; cec -T {seconds} -C {conflicts} {gold} {gate}"
    with open(log_file, "w") as log:
        subprocess.run([abc, "-c", command], stdout=log, stderr=subprocess.STDOUT)
    text = re.sub(r"\x1b\[[0-9;]*m", "", open(log_file).read())
    figures = re.findall(r"^(\S+)\s*:\s*i/o\s*=\s*(\d+)/\s*(\d+)", text, re.M)
    if "Networks are equivalent" in text:
        verdict = "equivalent"
    elif "NOT EQUIVALENT" in text:
        verdict = "different"
    else:
        verdict = "undecided"
    failed = re.findall(r"Verification failed for at least \d+ outputs:\s+(\S+)", text)
    lines = [line for line in text.splitlines() if line.startswith("Networks are")]
    return verdict, failed[:1], figures, lines


def cut_pair(gold, gate, folder, points, tag):
    inputs = sorted(set(gold.sources()) | set(gate.sources()))
    files = {f"gold_{tag}": os.path.join(folder, f"gold_{tag}.v"), f"gate_{tag}": os.path.join(folder, f"gate_{tag}.v")}
    gold.write_cut(files[f"gold_{tag}"], f"gold_{tag}", "a:", inputs, points)
    gate.write_cut(files[f"gate_{tag}"], f"gate_{tag}", "b:", inputs, points)
    return files


def check_clocks(gold, gate, points):
    """Every register and memory clock must come from the same port with the same edge in both."""
    wrong = []
    gold_points = gold.compare_points()
    gate_points = gate.compare_points()
    for point in points:
        if gold_points[point][4] != gate_points[point][4]:
            wrong.append((point, gold_points[point][4], gate_points[point][4]))
    return wrong


def prove(gold, gate, folder, log=print):
    """Proves gate equal to gold at every compare point, one ABC run for each kind of point."""
    os.makedirs(folder, exist_ok=True)
    gold_points = gold.compare_points()
    gate_points = gate.compare_points()
    only_gold = sorted(set(gold_points) - set(gate_points))
    only_gate = sorted(set(gate_points) - set(gold_points))
    common = sorted(set(gold_points) & set(gate_points))
    passed = not only_gold and not only_gate
    for point in only_gold[:20]:
        log(f"unmatched: {point} only in the reference")
    for point in only_gate[:20]:
        log(f"unmatched: {point} only in the implementation")
    wrong_clocks = check_clocks(gold, gate, common)
    for point, expected, found in wrong_clocks[:20]:
        log(f"clock differs: {point} {expected} against {found}")
    passed = passed and not wrong_clocks
    clocked = sum(1 for p in common if gold_points[p][4] is not None)
    log(f"clocks: {clocked} register and memory clock pins on the same port and edge, {len(wrong_clocks)} differ")

    if any(gate.pin(name, "SI") for name in gate.flops):
        chains, ends = gate.scan_chains()
        chained = [flop for chain in chains.values() for flop in chain]
        outside = len(gate.flops) - len(set(chained))
        lengths = sorted(len(chain) for chain in chains.values())
        wrong_ends = []
        for port, last in ends.items():
            chain = chains.get(port.replace("scan_out", "scan_in"))
            if not chain or chain[-1] != last:
                wrong_ends.append(port)
        log(f"scan: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, {outside} flops outside them, "
            f"{len(wrong_ends)} scan outputs off their chain's last flop (traced, not proved)")
        passed = passed and outside == 0 and not wrong_ends and len(chained) == len(set(chained)) \
            and lengths[-1] - lengths[0] <= 1

    cuts = {}
    by_kind = {}
    for prefix, _title in KINDS:
        selected = [p for p in common if p.startswith(prefix + ":")]
        if selected:
            by_kind[prefix] = selected
            cuts.update(cut_pair(gold, gate, folder, selected, prefix))
    start = time.time()
    aigs = write_aigs(folder, cuts)
    results = {}
    for prefix, title in KINDS:
        if prefix not in by_kind:
            continue
        verdict, failed, figures, lines = cec(folder, aigs[f"gold_{prefix}"], aigs[f"gate_{prefix}"], prefix)
        outputs = [int(count) for _name, _inputs, count in figures]
        results[prefix] = (verdict, failed, outputs)
        shown = "/".join(str(count) for count in outputs)
        log(f"{title}: {len(by_kind[prefix])} compare points, ABC read {shown} outputs, "
            + (lines[-1] if lines else "no verdict"))
        if failed:
            log(f"{title}: first failing point {failed[0]}")
        if verdict != "equivalent" or len(outputs) != 2 or any(count != len(by_kind[prefix]) for count in outputs):
            passed = False
    log(f"proof time {time.time() - start:.0f} s")
    return passed, results


def main():
    parser = argparse.ArgumentParser(description="Equivalence of two gate netlists, registers matched by name.")
    parser.add_argument("reference")
    parser.add_argument("implementation")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    library = load_library()
    gold = Design(read_verilog(arguments.reference), library)
    gate = Design(read_verilog(arguments.implementation), library)
    os.makedirs(arguments.out, exist_ok=True)
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    log(f"reference: {arguments.reference}")
    log(f"implementation: {arguments.implementation}")
    log("held: the SE pin of every scan flop at 0; scan_en stays free at every clock gate; scan_out is not compared")
    passed, _results = prove(gold, gate, arguments.out, log)
    log("PROOF PASS" if passed else "PROOF FAIL")
    with open(os.path.join(arguments.out, "proof.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
