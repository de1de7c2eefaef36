import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

PLATFORM_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
CELL_VTS = ["L", "SL", "R"]
# The DEF is in nm and the kit's grid is 0.25 nm, so the reader's note on the units is expected.
ALLOWED_WARNINGS = [r"DEF UNITS does not match reader DBU \(DEF UNITS is 1000 "]


# LIBRARY FILES
def memory_masters():
    # The memory list is taken from flow/kit.tcl, so that the stream reads exactly the LEFs that the flow read.
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit.tcl")) as kit:
        found = re.search(r"^set memory_masters \{([^}]*)\}", kit.read(), re.MULTILINE)
    if not found:
        sys.exit("gds: no memory_masters in flow/kit.tcl")
    return found.group(1).split()


def lef_files(memories):
    lefs = [os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM_DIR, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in CELL_VTS]
    lefs += [os.path.join(PLATFORM_DIR, "lef", f"{master}.lef") for master in memories]
    return lefs


def gds_files():
    return [os.path.join(PLATFORM_DIR, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in CELL_VTS]


# TECHNOLOGY COPY
# KLayout looks for the .lyt's LEF files from the DEF's folder. When it can't find them, it streams without the
# tech LEF's vias and warns only, so the run-time copy names each LEF by its absolute path.
def write_technology(path, lefs):
    with open(os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt")) as template:
        text = template.read()
    entries = "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", entries, text, count=1)
    if count != 1:
        sys.exit("gds: asap7.lyt has no lef-files entry")
    with open(path, "w") as copy:
        copy.write(text)


# The reader reports a via or a macro that it could not find only as a warning, on the process's own output
# streams, and goes on without its geometry. Both streams are captured around the read and each warning is
# judged here.
def read_with_warnings(layout, path, options):
    with tempfile.TemporaryFile(mode="w+") as capture:
        sys.stdout.flush()
        sys.stderr.flush()
        saved = [os.dup(1), os.dup(2)]
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        capture.seek(0)
        text = capture.read()
    print(text, end="")
    return [line for line in text.splitlines() if line.startswith("Warning")]


def def_header(path):
    design, components, special_nets = None, None, 0
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["COMPONENTS"]:
                components = int(words[1])
            elif words[:1] == ["SPECIALNETS"]:
                special_nets = int(words[1])
            elif words[:1] == ["NETS"]:
                break
    if design is None or components is None:
        sys.exit(f"gds: {path} has no DESIGN or COMPONENTS line")
    return design, components, special_nets


def main():
    flow_dir = os.environ.get("FLOW_DIR", "build/flow")
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the ASAP7 cell layouts.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(flow_dir, "6_final.def"))
    parser.add_argument("--gds", default=os.path.join(flow_dir, "6_final.gds"))
    arguments = parser.parse_args()

    if os.path.exists(arguments.gds):
        os.remove(arguments.gds)

    memories = memory_masters()
    lefs = lef_files(memories)
    gdss = gds_files()
    absent = [path for path in [arguments.def_file] + lefs + gdss if not os.path.isfile(path)]
    if absent:
        sys.exit("gds: missing input " + " ".join(absent))

    design, components, special_nets = def_header(arguments.def_file)
    technology_file = os.path.join(os.path.dirname(os.path.abspath(arguments.gds)), "klayout.lyt")
    write_technology(technology_file, lefs)

    # READ DEF
    technology = db.Technology()
    technology.load(technology_file)
    layout = db.Layout()
    warnings = read_with_warnings(layout, arguments.def_file, technology.load_layout_options)
    top_index = layout.cell(design).cell_index()

    # CELL LAYOUTS
    # The DEF reader fills each master with its LEF view. Every master but the vias is cleared, so that the
    # GDS cells replace the abstracts, and a master that the GDS files lack stays empty.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gdss:
        print(f"gds: reading {path}")
        layout.read(path)

    # TOP ONLY
    stream = db.Layout()
    stream.dbu = layout.dbu
    top = stream.create_cell(design)
    top.copy_tree(layout.cell(design))

    errors = 0
    unexpected = [line for line in warnings if not any(re.search(pattern, line) for pattern in ALLOWED_WARNINGS)]
    for warning in unexpected[:20]:
        print(f"gds: ERROR DEF reader: {warning}")
    if unexpected:
        print(f"gds: ERROR {len(unexpected)} warnings from the DEF reader")
        errors += 1

    for cell in stream.each_cell():
        if cell.name in memories and cell.is_empty():
            print(f"gds: {cell.name} has no layout and is written empty, as allowed for the memories")
        elif cell.is_empty():
            print(f"gds: ERROR {cell.name} has no layout in {' '.join(os.path.basename(path) for path in gdss)}")
            errors += 1
        elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1

    # COUNTS
    cells, vias = 0, 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            vias += instance.size()
        else:
            cells += instance.size()
    print(f"gds: {cells} cells and {vias} vias written, DEF has {components} components")
    if cells != components:
        print(f"gds: ERROR {components - cells} components of the DEF are not in the stream")
        errors += 1
    if special_nets and not vias:
        print("gds: ERROR the supply nets have no vias, so the via definitions were not read")
        errors += 1

    if errors:
        sys.exit(f"gds: {errors} errors, {arguments.gds} not written")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    stream.write(arguments.gds, options)
    print(f"gds: wrote {arguments.gds}")


if __name__ == "__main__":
    main()
