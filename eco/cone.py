#!/usr/bin/env python3
"""Writes the cells that a functional ECO copies from the reference netlist.

The new registers are the flops of the reference netlist whose names the
frozen netlist lacks. Their data cones, and the cones of every output whose
driver reaches a new register, are traced back to existing registers and
input ports, and written as a Tcl list for eco/functional_eco.tcl.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
OUTPUT_BUSES = {"rd_out"}

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--frozen", required=True, help="netlist synthesized from the frozen RTL")
parser.add_argument("--output", required=True, help="Tcl file to write")
parser.add_argument("--max-cells", type=int, default=50)
arguments = parser.parse_args()

identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    aliases = {}
    ports = {"input": set(), "output": set()}
    for statement in body.split(";"):
        statement = re.sub(r"\(\*.*?\*\)", "", statement).strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                sys.exit(f"cone: cannot read '{statement[:80]}'")
            direction, high, low, name = match.groups()
            if high is None:
                ports[direction].add(name)
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[direction].add(f"{name}[{bit}]")
            continue
        if words[0] in ("wire", "inout"):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(" + identifier + r")\s*=\s*(" + identifier + r")$", statement)
            if not match:
                sys.exit(f"cone: cannot read '{statement[:80]}'")
            aliases[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"cone: cannot read '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + identifier + r")\s*\)", pins):
            if value.startswith("{"):
                # an SRAM's buses, most significant bit first
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
                connections.setdefault(pin, None)
            else:
                connections[pin] = value
        if len(re.findall(r"\.\w+\s*\(", pins)) != sum(1 for pin in connections if "[" not in pin):
            sys.exit(f"cone: cannot read the pins of {name}")
        cells[name.lstrip("\\")] = (master, connections)
    return cells, aliases, ports


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def plain(net):
    return net.lstrip("\\")


reference, aliases, ports = read_netlist(arguments.reference)
frozen, frozen_aliases, frozen_ports = read_netlist(arguments.frozen)


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ICG", "fakeram"))


AUTO_NAME = re.compile(r"^_\d+_$")
COMMUTATIVE = ("AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MAJ")
TRANSPARENT = ("BUF", "HB")


def function(master):
    return re.sub(r"(x\d.*|xp\d.*)?_ASAP7_75t_\w+$", "", master)


def structure(cells_of, aliases_of, ports_of):
    """a hash of each net's logic cone, in which registers with their own
    names and ports stand for themselves; buffers are transparent"""
    drivers_of = {}
    for name, (master, connections) in cells_of.items():
        for pin, net in connections.items():
            if net is not None and (pin in OUTPUT_PINS or pin.split("[")[0] in OUTPUT_BUSES):
                drivers_of[resolve(net, aliases_of)] = (name, pin)
    memo = {}

    def key(net):
        net = resolve(net, aliases_of)
        if net in memo:
            return memo[net]
        memo[net] = ("loop",)
        name_of_net = plain(net)
        if name_of_net in ports_of["input"] or net not in drivers_of:
            result = ("port", name_of_net)
        else:
            name, pin = drivers_of[net]
            master, connections = cells_of[name]
            if is_flop(master):
                # a register that synthesis named is matched by its data input
                result = ("auto", pin) if AUTO_NAME.match(name) else ("register", name, pin)
            else:
                kind = function(master)
                inputs = [key(connections[input_pin]) for input_pin in sorted(connections)
                          if input_pin not in OUTPUT_PINS and connections[input_pin] is not None]
                if kind.startswith(TRANSPARENT):
                    result = inputs[0]
                else:
                    if kind.startswith(COMMUTATIVE):
                        inputs = sorted(inputs, key=repr)
                    result = (kind, pin, tuple(inputs))
        result = hash(result) if not isinstance(result, int) else result
        memo[net] = result
        return result

    return drivers_of, key


sys.setrecursionlimit(200000)
frozen_cells = frozen
frozen_drivers, frozen_key = structure(frozen_cells, frozen_aliases, frozen_ports)
existing = {}
for net in frozen_drivers:
    existing.setdefault(frozen_key(net), []).append(plain(net))
reference_drivers, reference_key = structure(reference, aliases, ports)

frozen_flops = {name for name, (master, _) in frozen.items() if is_flop(master)}


def support(cells_of, aliases_of, ports_of, drivers_of, net):
    """registers and ports in a net's cone; ABC maps the same logic to other
    gates from one synthesis to the next, so registers that synthesis named
    are matched by it"""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = resolve(stack.pop(), aliases_of)
        if net in seen:
            continue
        seen.add(net)
        if plain(net) in ports_of["input"] or net not in drivers_of:
            found.add(plain(net))
            continue
        name, pin = drivers_of[net]
        master, connections = cells_of[name]
        if is_flop(master):
            found.add("auto" if AUTO_NAME.match(name) else name)
            continue
        stack.extend(input_net for input_pin, input_net in connections.items()
                     if input_pin not in OUTPUT_PINS and input_net is not None)
    return frozenset(found)


frozen_auto = {}
for name, (master, connections) in frozen.items():
    if is_flop(master) and AUTO_NAME.match(name):
        frozen_auto.setdefault(support(frozen, frozen_aliases, frozen_ports, frozen_drivers, connections["D"]), []).append(name)
renamed = {}
for name, (master, connections) in sorted(reference.items()):
    if is_flop(master) and AUTO_NAME.match(name):
        matches = frozen_auto.get(support(reference, aliases, ports, reference_drivers, connections["D"]), [])
        if len(matches) == 1:
            renamed[name] = matches[0]
new_flops = sorted(name for name, (master, connections) in reference.items()
                   if is_flop(master) and name not in frozen_flops and name not in renamed)
if not new_flops:
    sys.exit("cone: the reference netlist has no new register")
drivers = reference_drivers


def collect(net, cells, boundary):
    """adds the combinational cells behind net, up to registers, input ports
    and nets whose logic the frozen netlist already has"""
    net = resolve(net, aliases)
    if plain(net) in ports["input"]:
        boundary.add(("port", plain(net)))
        return
    if net not in drivers:
        sys.exit(f"cone: net {net} has no driver")
    name, pin = drivers[net]
    master, connections = reference[name]
    if is_flop(master):
        if name not in new_flops:
            boundary.add(("register", renamed.get(name, name), pin))
        return
    if reference_key(net) in existing:
        boundary.add(("net", plain(net), f"{len(existing[reference_key(net)])} frozen nets"))
        return
    if name in cells:
        return
    cells.add(name)
    for input_pin, input_net in connections.items():
        if input_pin not in OUTPUT_PINS:
            collect(input_net, cells, boundary)


def reaches_new(net, visited):
    net = resolve(net, aliases)
    if plain(net) in ports["input"] or net not in drivers:
        return False
    name, pin = drivers[net]
    master, connections = reference[name]
    if is_flop(master):
        return name in new_flops
    if name in visited:
        return False
    visited.add(name)
    return any(reaches_new(input_net, visited)
               for input_pin, input_net in connections.items() if input_pin not in OUTPUT_PINS)


cells = set()
boundary = set()
for flop in new_flops:
    master, connections = reference[flop]
    for pin, net in connections.items():
        if pin not in OUTPUT_PINS and pin != "CLK":
            collect(net, cells, boundary)

changed_outputs = []
for port in sorted(ports["output"]):
    if reaches_new(port, set()):
        changed_outputs.append(port)
        collect(port, cells, boundary)

# existing registers whose data now depends on a new register keep their
# cells, and their data inputs move to the copied cone
changed_flops = []
for name, (master, connections) in sorted(reference.items()):
    if not is_flop(master) or name in new_flops or master.startswith(("ICG", "fakeram")):
        continue
    if reaches_new(connections["D"], set()):
        changed_flops.append(name)
        collect(connections["D"], cells, boundary)

copied = sorted(cells) + new_flops
if len(copied) > arguments.max_cells:
    sys.exit(f"cone: {len(copied)} cells to copy, over {arguments.max_cells}")

# nets inside the patch are named after the reference netlist's, so that
# the Tcl side can tell them from existing nets
def net_reference(net):
    net = resolve(net, aliases)
    name = plain(net)
    if name in ports["input"] or name in ports["output"]:
        return f"port {{{name}}}"
    driver_name, driver_pin = drivers[net]
    if driver_name in copied:
        return f"new {{{plain(net)}}}"
    if not is_flop(reference[driver_name][0]):
        return "net {" + " ".join("{" + name + "}" for name in existing[reference_key(net)]) + "}"
    return f"register {{{renamed.get(driver_name, driver_name)}}} {driver_pin}"


with open(arguments.output, "w") as out:
    out.write(f"# generated by eco/cone.py from {arguments.reference}\n")
    out.write(f"set eco_new_flops {{{' '.join('{' + flop + '}' for flop in new_flops)}}}\n")
    out.write(f"set eco_outputs {{{' '.join('{' + port + '}' for port in changed_outputs)}}}\n")
    out.write("set eco_changed_flops {\n")
    for name in changed_flops:
        net = reference[name][1]["D"]
        out.write(f"  {{{{{renamed.get(name, name)}}} D {{{net_reference(net)}}}}}\n")
    out.write("}\n")
    out.write("set eco_cells {\n")
    for name in copied:
        master, connections = reference[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if pin == "CLK" and name in new_flops:
                pins.append(f"{{{pin} clock}}")
            else:
                pins.append(f"{{{pin} {net_reference(net)}}}")
        out.write(f"  {{{{{name}}} {master} {{{' '.join(pins)}}}}}\n")
    out.write("}\n")

print(f"cone: {len(new_flops)} new registers ({', '.join(new_flops)}), {len(cells)} cells in their cones, "
      f"outputs {', '.join(changed_outputs)}, registers with new data {', '.join(changed_flops)}")
for name, frozen_name in sorted(renamed.items()):
    print(f"cone: register {name} is {frozen_name} of the frozen netlist")
for item in sorted(boundary):
    print("cone: input", " ".join(item))
