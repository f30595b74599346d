#!/usr/bin/env python3
import pathlib
import re
import sys

# The register port's acknowledge flop loses its synchronous reset: its D pin
# takes the flop's own QN, so the flop never leaves its unknown start state.
netlist = pathlib.Path(sys.argv[1])
text = netlist.read_text()
instance = re.compile(r"^\s*S?DF\w+ \\u_register_bridge\.ack_q\$\S* +\((.*?)\);$", re.M | re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"unreset_ack: no ack_q flop in {netlist}")
pins = match.group(1)
output = re.search(r"\.QN\(([^()]*)\)", pins)
if output is None or not re.search(r"\.D\([^()]*\)", pins):
    sys.exit("unreset_ack: ack_q has no D or QN connection")
fed_back = re.sub(r"\.D\([^()]*\)", lambda _: f".D({output.group(1)})", pins, count=1)
netlist.write_text(text[:match.start(1)] + fed_back + text[match.end(1):])
print(f"fault: ack_q D tied to its own QN {output.group(1).strip()}")
