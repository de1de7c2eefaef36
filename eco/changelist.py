import re

# A change list has one action a line, applied in this order:
#   add MASTER INSTANCE PIN NET [PIN NET ...]
#   connect INSTANCE PIN NET OLD_NET
#   remove INSTANCE
# Names never hold white space, so a line splits on it (in Python and in Tcl alike).


def read_changes(path):
    adds, connects, removes = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "add" and len(words) >= 3 and len(words) % 2 == 1:
                adds.append((words[1], words[2], list(zip(words[3::2], words[4::2]))))
            elif words[0] == "connect" and len(words) == 5:
                connects.append((words[1], words[2], words[3], words[4]))
            elif words[0] == "remove" and len(words) == 2:
                removes.append(words[1])
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return adds, connects, removes


def write_changes(path, adds, connects, removes, notes=()):
    with open(path, "w") as handle:
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("\n# CELLS TO ADD\n")
        for master, name, pins in adds:
            handle.write(f"add {master} {name} " + " ".join(f"{pin} {net}" for pin, net in pins) + "\n")
        handle.write("\n# PINS TO RECONNECT\n")
        for name, pin, net, old in connects:
            handle.write(f"connect {name} {pin} {net} {old}\n")
        handle.write("\n# CELLS TO REMOVE\n")
        for name in removes:
            handle.write(f"remove {name}\n")


def apply_changes(netlist, adds, connects, removes):
    """Applies a change list to a netlist in place. A reconnection must find its old net on the pin."""
    for master, name, pins in adds:
        instance = netlist.add_instance(name, master)
        for pin, net in pins:
            instance.connect(pin, net)
            instance.order.append((pin, 1))
            if re.match(r"^(.*)\[(\d+)\]$", net) is None or net.split("[")[0] not in netlist.buses:
                netlist.scalars.add(net)
    for name, pin, net, old in connects:
        instance = netlist.instances.get(name)
        if instance is None:
            raise ValueError(f"connect: no instance {name}")
        if instance.pins.get(pin) != old:
            raise ValueError(f"connect: {name}/{pin} is on {instance.pins.get(pin)}, not on {old}")
        instance.connect(pin, net)
        if re.match(r"^(.*)\[(\d+)\]$", net) is None or net.split("[")[0] not in netlist.buses:
            netlist.scalars.add(net)
    for name in removes:
        if name not in netlist.instances:
            raise ValueError(f"remove: no instance {name}")
        del netlist.instances[name]
    used = set()
    for instance in netlist.instances.values():
        used.update(net for net in instance.pins.values() if net is not None)
    netlist.scalars = {net for net in netlist.scalars if net in used or net in netlist.ports}
    return netlist
