#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from changelist import apply_changes, read_changes
from netlist import load_library, read_verilog, write_verilog


def main():
    parser = argparse.ArgumentParser(description="Applies a change list to a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("output")
    arguments = parser.parse_args()
    library = load_library()
    adds, connects, removes = read_changes(arguments.changes)
    for master, name, _pins in adds:
        if master not in library:
            sys.exit(f"patch: {name} is a {master}, which has no timing view")
    netlist = read_verilog(arguments.netlist)
    apply_changes(netlist, adds, connects, removes)
    write_verilog(netlist, arguments.output)
    print(f"patch: {len(adds)} cells added, {len(connects)} pins reconnected, {len(removes)} cells removed, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
