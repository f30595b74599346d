#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="gate-level netlist")
parser.add_argument("--lanes", default="4")
parser.add_argument("--work", default="build/own_checks/reset_sim")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each step")
arguments = parser.parse_args()

project = pathlib.Path(__file__).resolve().parent.parent
work = pathlib.Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
kit_models = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
testbench = project / "scripts/reset_sim_tb.v"
own_models = sorted((project / "tests/models").glob("*.v"))
orders = ["together", "core_first", "cfg_first"]


def run(name, command):
    log = work / f"{name}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout, cwd=project)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"RESET SIM FAIL: {name} did not finish: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        sys.exit(f"RESET SIM FAIL: {name} exited with {result.returncode}, see {log}")
    return result.stdout


netlist = pathlib.Path(arguments.netlist).resolve()
if not netlist.is_file():
    sys.exit(f"RESET SIM FAIL: no netlist {netlist}")
for stale in work.glob("*.v*"):
    stale.unlink()

# rtl through yosys
# Icarus cannot read the lanes' nested packed selects, so the RTL is elaborated
# by read_slang and proc into plain Verilog, which keeps every register and mux.
rtl_files = json.loads((project / "design.json").read_text())["files"]
blackboxes = []
for path in own_models:
    for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
        blackboxes += ["--blackboxed-module", name]
slang = ["read_slang", "--top", "gumiho_ann", "-G", f"LANES={arguments.lanes}", "--ignore-assertions", *blackboxes,
         *rtl_files, *(str(path) for path in own_models)]
run("elaborate", ["yosys", "-q", "-p", f"{' '.join(slang)}; setattr -unset init; proc; opt_clean; "
                                       f"write_verilog -noattr {work / 'gumiho_ann_rtl.v'}"])

# cell models for the netlist
run("models", [sys.executable, str(project / "scripts/cell_models.py"), "--kit", str(kit_models),
               "--own", str(project / "tests/models"), "--output", str(work / "cells.v")])

designs = {
    "rtl": [str(work / "gumiho_ann_rtl.v")],
    "netlist": [str(netlist), str(work / "cells.v")],
}
failures = 0
for design, sources in designs.items():
    run(f"{design}_compile", ["iverilog", "-g2012", "-o", str(work / f"{design}.vvp"), "-s", "reset_sim_tb",
                              str(testbench), *sources, *(str(path) for path in own_models)])
    for order in orders:
        output = run(f"{design}_{order}", ["vvp", "-n", str(work / f"{design}.vvp"), f"+order={order}"])
        summary = re.search(r"^order \w+: (\d+) samples, (\d+) with a control output unknown$", output, re.M)
        passed = summary is not None and "RESET SIM PASS" in output and "RESET SIM FAIL" not in output
        if summary:
            print(f"{design} {order}: {summary.group(1)} samples, {summary.group(2)} with a control output unknown")
        else:
            print(f"{design} {order}: no summary, see {work / f'{design}_{order}.log'}")
        for line in output.splitlines():
            if line.endswith(tuple("01xz")) and " ns: " in line:
                print(f"  {line}")
                break
        failures += not passed

print("RESET SIM PASS" if failures == 0 else f"RESET SIM FAIL: {failures} of {len(designs) * len(orders)} runs")
sys.exit(1 if failures else 0)
