#!/usr/bin/env python3
import argparse
import os
import re
import sys

WORDS = 256

CONDITIONS = {
    "false": 0,
    "zero": 1,
    "negative": 2,
    "sl_zero": 3,
    "hl_low": 4,
    "nh_ipv4": 5,
    "nh_ipv6": 6,
    "arg_zero": 7,
    "seg_used": 8,
    "pushed": 9,
    "rt_bad": 10,
    "first_pass": 11,
    "end_fail": 12,
    "decap_fail": 13,
    "srh_bad": 14,
}
NEVER_TRUE = {0, 15}
FLAG_CONDITIONS = {1, 2}

FIELDS = {
    "sl": 1,
    "hl": 2,
    "last_entry": 3,
    "srh_nh": 4,
    "nh": 5,
    "payload_length": 6,
    "ext_length": 7,
    "routing_type": 8,
    "flags": 9,
    "tag": 10,
}

WIDE = {"nextseg": 1, "csid": 2, "push": 3}

ACTIONS = {
    "DROP": 0,
    "FIB6": 1,
    "ADJ": 2,
    "FIB4_INNER": 3,
    "FIB6_INNER": 4,
    "REPARSE": 5,
}
ARGUMENTS = {"table": 1, "adjacency": 2}

FLAG_BITS = {
    "overwrite": 14,
    "push": 13,
    "original_end": 12,
    "decap": 11,
    "segused": 10,
    "recirc": 9,
}


def entry_points():
    """Addresses where a header can start, as the lookup forms them."""
    entries = {8, 248}
    for behavior in range(16):
        entries.add(behavior * 16)
        if 1 <= behavior <= 3:
            entries.add(behavior * 16 + 8)
    return entries


class AsmError(Exception):
    def __init__(self, where, message):
        super().__init__(f"{where}: {message}")


class Instruction:
    def __init__(self, where, address):
        self.where = where
        self.address = address
        self.end = False
        self.ends_next = False
        self.invert = False
        self.cond = 0
        self.target_label = None
        self.target = 0
        self.wide = 0
        self.dst = 0
        self.src = 0
        self.imm = 0
        self.action = 0
        self.code = 0
        self.setfwd = False
        self.argsel = 0
        self.flags = set()
        self.seen = set()

    def once(self, kind):
        if kind in self.seen:
            raise AsmError(self.where, f"more than one {kind} operation in one instruction")
        self.seen.add(kind)

    def can_branch(self):
        return not (self.cond in NEVER_TRUE and not self.invert)

    def can_fall_through(self):
        return not (self.cond in NEVER_TRUE and self.invert)

    def successors(self):
        if self.end:
            return []
        following = []
        if self.can_branch():
            following.append(self.target)
        if self.can_fall_through():
            following.append(self.address + 1)
        return following

    def encode(self):
        word = 0
        word |= int(self.end) << 63
        word |= int(self.ends_next) << 62
        word |= int(self.invert) << 61
        word |= self.cond << 57
        word |= self.target << 49
        word |= self.wide << 46
        word |= self.dst << 42
        word |= self.src << 38
        word |= (self.imm & 0xFF) << 30
        word |= self.action << 26
        word |= self.code << 18
        word |= int(self.setfwd) << 17
        word |= self.argsel << 15
        for name in self.flags:
            word |= 1 << FLAG_BITS[name]
        return word


def parse_number(text, where):
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError(where, f"not a number: '{text}'") from None


def parse_narrow(inst, operation, where):
    """DST = SRC [+|- IMM], DST = IMM, or test SRC [+|- IMM]."""
    match = re.fullmatch(r"(?:(\w+)\s*=|test)\s*(\w+)\s*(?:([+-])\s*(\w+))?", operation)
    if not match:
        raise AsmError(where, f"cannot parse '{operation}'")
    dst_name, first, sign, amount = match.groups()
    inst.once("narrow")
    if dst_name is not None:
        if dst_name not in FIELDS:
            raise AsmError(where, f"unknown field '{dst_name}'")
        inst.dst = FIELDS[dst_name]
    if first in FIELDS:
        inst.src = FIELDS[first]
        imm = 0
        if sign is not None:
            imm = parse_number(amount, where)
            if sign == "-":
                imm = -imm
    else:
        if sign is not None:
            raise AsmError(where, f"unknown field '{first}'")
        imm = parse_number(first, where)
    if not -128 <= imm <= 127:
        raise AsmError(where, f"immediate {imm} does not fit in 8 signed bits")
    inst.imm = imm


def parse_operation(inst, operation, where):
    words = operation.replace(",", " ").split()
    head = words[0]
    if "=" in operation or head == "test":
        parse_narrow(inst, operation, where)
    elif head == "nop" and len(words) == 1:
        pass
    elif head in ("end", "ends_next") and len(words) == 1:
        inst.once(head)
        setattr(inst, head, True)
    elif head in FLAG_BITS and len(words) == 1:
        inst.once(head)
        inst.flags.add(head)
    elif head == "br" and len(words) == 3:
        inst.once("branch")
        name = words[1]
        if name.startswith("!"):
            inst.invert = True
            name = name[1:]
        if name not in CONDITIONS:
            raise AsmError(where, f"unknown condition '{name}'")
        inst.cond = CONDITIONS[name]
        inst.target_label = words[2]
    elif head == "jmp" and len(words) == 2:
        inst.once("branch")
        inst.invert = True
        inst.cond = CONDITIONS["false"]
        inst.target_label = words[1]
    elif head == "wide" and len(words) == 2:
        inst.once("wide")
        if words[1] not in WIDE:
            raise AsmError(where, f"unknown wide operation '{words[1]}'")
        inst.wide = WIDE[words[1]]
    elif head == "fwd" and 2 <= len(words) <= 4:
        inst.once("fwd")
        if words[1] not in ACTIONS:
            raise AsmError(where, f"unknown action '{words[1]}'")
        inst.setfwd = True
        inst.action = ACTIONS[words[1]]
        for extra in words[2:]:
            if extra in ARGUMENTS:
                inst.argsel = ARGUMENTS[extra]
            else:
                inst.code = parse_number(extra, where)
                if not 0 <= inst.code <= 255:
                    raise AsmError(where, f"code {inst.code} out of range")
    else:
        raise AsmError(where, f"cannot parse '{operation}'")


def parse(path):
    program = {}
    labels = {}
    address = 0
    with open(path, encoding="ascii") as source:
        lines = source.read().splitlines()
    for number, raw in enumerate(lines, start=1):
        where = f"{path}:{number}"
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        if text.startswith(".org"):
            parts = text.split()
            if len(parts) != 2:
                raise AsmError(where, "expected '.org ADDRESS'")
            address = parse_number(parts[1], where)
            continue
        while True:
            match = re.match(r"([A-Za-z_]\w*):\s*", text)
            if not match:
                break
            label = match.group(1)
            if label in labels:
                raise AsmError(where, f"label '{label}' defined twice")
            labels[label] = address
            text = text[match.end():]
        if not text:
            continue
        if not 0 <= address < WORDS:
            raise AsmError(where, f"address {address} outside the store")
        if address in program:
            raise AsmError(where, f"address {address} already holds {program[address].where}")
        inst = Instruction(where, address)
        for operation in text.split(";"):
            operation = operation.strip()
            if not operation:
                raise AsmError(where, "empty operation")
            parse_operation(inst, operation, where)
        program[address] = inst
        address += 1
    for inst in program.values():
        if inst.target_label is not None:
            if inst.target_label not in labels:
                raise AsmError(inst.where, f"undefined label '{inst.target_label}'")
            inst.target = labels[inst.target_label]
            if not 0 <= inst.target < WORDS:
                raise AsmError(inst.where, f"target {inst.target} outside the store")
    return program


def check(program, path):
    """Sequencing rules that the lane hardware relies on."""
    reached = set()
    pending = []
    entries = sorted(entry_points())
    for entry in entries:
        if entry not in program:
            continue
        first = program[entry]
        if first.can_branch():
            raise AsmError(first.where, "the first instruction of a header must not branch")
        if first.end:
            raise AsmError(first.where, "a header needs at least two instructions")
        second = program.get(entry + 1)
        if second is not None and second.cond in FLAG_CONDITIONS:
            raise AsmError(second.where,
                           "the second instruction of a header sees the previous header's flags")
        pending.append(entry)

    predecessors = {}
    while pending:
        address = pending.pop()
        if address in reached:
            continue
        reached.add(address)
        inst = program[address]
        if inst.end and inst.ends_next:
            raise AsmError(inst.where, "an instruction cannot have both end and ends_next")
        if inst.end and inst.can_branch():
            raise AsmError(inst.where, "an end instruction must not branch")
        for following in inst.successors():
            if following >= WORDS:
                raise AsmError(inst.where, "execution runs past the last word")
            if following not in program:
                raise AsmError(inst.where, f"execution reaches empty word {following}")
            predecessors.setdefault(following, set()).add(address)
            nxt = program[following]
            if inst.ends_next and not nxt.end:
                raise AsmError(inst.where,
                               f"the instruction after ends_next (word {following}) must have end")
            if nxt.end and not inst.ends_next:
                raise AsmError(inst.where,
                               f"reaches end instruction at word {following} without ends_next")
            pending.append(following)

    # every reachable path must finish its header
    finishing = {address for address in reached if program[address].end}
    changed = True
    while changed:
        changed = False
        for address in reached - finishing:
            if any(following in finishing for following in program[address].successors()):
                finishing.add(address)
                changed = True
    for address in sorted(reached - finishing):
        raise AsmError(program[address].where, "no path from here reaches an end instruction")
    for entry in entries:
        if entry not in program:
            raise AsmError(path, f"no program at entry address {entry}")
    return reached


def image_lines(program, source, script):
    lines = [f"// Generated by {script} from {source}. Do not edit."]
    for address in range(WORDS):
        inst = program.get(address)
        word = inst.encode() if inst is not None else 0
        lines.append(f"{word:016x}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Assemble the lane microcode.")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", help="image to write")
    parser.add_argument("--check", metavar="IMAGE",
                        help="fail unless IMAGE equals the assembled source")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source_name = os.path.relpath(os.path.abspath(args.source), root)
    script_name = os.path.relpath(os.path.abspath(__file__), root)

    try:
        program = parse(args.source)
        reached = check(program, args.source)
    except (AsmError, OSError, UnicodeDecodeError) as error:
        print(f"npe_asm: error: {error}", file=sys.stderr)
        return 1

    lines = image_lines(program, source_name, script_name)
    text = "\n".join(lines) + "\n"
    unused = sorted(set(program) - reached)
    if unused:
        print(f"npe_asm: note: words never reached: {unused}", file=sys.stderr)

    if args.output:
        with open(args.output, "w", encoding="ascii") as image:
            image.write(text)
    if args.check:
        try:
            with open(args.check, encoding="ascii") as image:
                current = image.read()
        except OSError as error:
            print(f"npe_asm: error: {error}", file=sys.stderr)
            return 1
        if current != text:
            print(f"npe_asm: error: {args.check} differs from {args.source}", file=sys.stderr)
            return 1
    if not args.output and not args.check:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
