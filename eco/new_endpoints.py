#!/usr/bin/env python3
"""Holds the ECO's new endpoints to the stage margins of the flow."""
import argparse
import pathlib
import re
import sys

# setup margin of each stage in ps; hold is judged from global route on
MARGINS = {"placement": 120.0, "global_route_hold": 35.0, "extraction": 0.0}
HOLD_STAGES = ("global_route_hold", "extraction")

parser = argparse.ArgumentParser()
parser.add_argument("log", help="log of the ECO stage")
arguments = parser.parse_args()

log = pathlib.Path(arguments.log)
if not log.is_file():
    sys.exit(f"ECO ENDPOINTS FAIL: no log {log}")

worst = {}
for line in log.read_text().splitlines():
    if not line.startswith("eco timing:"):
        continue
    match = re.match(r"eco timing: (\S+) (slow|fast) (max|min) (\S+) (-?[0-9.]+) ps$", line)
    unconstrained = re.match(r"eco timing: (\S+) (slow|fast) (max|min) (\S+) unconstrained$", line)
    if unconstrained:
        sys.exit(f"ECO ENDPOINTS FAIL: {unconstrained.group(4)} is unconstrained at {unconstrained.group(1)}")
    if not match:
        sys.exit(f"ECO ENDPOINTS FAIL: cannot read '{line}'")
    stage, corner, delay, pin, slack = match.groups()
    slack = float(slack)
    key = (stage, delay)
    if key not in worst or slack < worst[key][0]:
        worst[key] = (slack, pin, corner)

misses = []
for stage, margin in MARGINS.items():
    checks = [("max", margin)] + ([("min", 0.0)] if stage in HOLD_STAGES else [])
    for delay, bound in checks:
        if (stage, delay) not in worst:
            misses.append(f"{stage}: no {delay} timing of the new endpoints")
            continue
        slack, pin, corner = worst[(stage, delay)]
        kind = "setup" if delay == "max" else "hold"
        print(f"eco endpoints: {stage:18} {kind} {slack:7.1f} ps at {pin} ({corner}), bound {bound:.0f} ps")
        if slack < bound:
            misses.append(f"{stage}: {kind} {slack:.1f} ps at {pin} below {bound:.0f} ps")

for miss in misses:
    print(f"miss: {miss}")
if misses:
    print("ECO ENDPOINTS FAIL")
    sys.exit(1)
print("ECO ENDPOINTS PASS")
