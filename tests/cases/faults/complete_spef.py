#!/usr/bin/env python3
import argparse
import pathlib

# OpenROAD's estimate_parasitics -spef_file gives each net its whole estimated
# capacitance in the *D_NET line, but leaves out the capacitance of the nodes
# that only a resistor reaches (the pin access stubs), about 8% of the wire
# capacitance on this block. Read back as it is, the estimate then times
# faster than it did in its own session. The missing part is shared equally
# among those nodes here, so that the file stands for the estimate again.
parser = argparse.ArgumentParser()
parser.add_argument("spef", help="file rewritten in place")
arguments = parser.parse_args()

path = pathlib.Path(arguments.spef)
output = []
net = None
completed = 0
nets = 0


def finish(block, name, total, capacitances, nodes):
    global completed
    missing = total - sum(capacitances.values())
    bare = sorted(node for node in nodes if node.startswith(name + ":") and node not in capacitances)
    if missing <= 1e-6 or not bare:
        return block
    completed += 1
    index = len(capacitances)
    added = [f"{index + offset + 1} {node} {missing / len(bare):.6g}\n" for offset, node in enumerate(bare)]
    position = next((number for number, line in enumerate(block) if line.startswith("*RES")), len(block) - 1)
    return block[:position] + added + block[position:]


block = []
section = None
for line in path.read_text().splitlines(keepends=True):
    if line.startswith("*D_NET"):
        fields = line.split()
        net, total, capacitances, nodes, block, section = fields[1], float(fields[2]), {}, set(), [line], None
        nets += 1
        continue
    if net is None:
        output.append(line)
        continue
    block.append(line)
    if line.startswith("*END"):
        output.extend(finish(block, net, total, capacitances, nodes))
        net = None
    elif line.startswith("*"):
        section = line.split()[0]
    else:
        fields = line.split()
        if section == "*CAP" and len(fields) == 3:
            capacitances[fields[1]] = float(fields[2])
        elif section == "*RES" and len(fields) == 4:
            nodes.update(fields[1:3])
if nets == 0 or net is not None:
    raise SystemExit(f"complete_spef: no complete *D_NET in {path}")
path.write_text("".join(output))
print(f"complete_spef: {completed} of {nets} nets given their missing node capacitance")
