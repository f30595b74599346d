#!/usr/bin/env python3
"""Workload power by group, from the instance table of sign-off's power check."""

import argparse
import csv
import re
import sys

SRAM_BASIS_MW = 1.5
GROUPS = ("SRAM views", "SRAM basis", "clock tree", "registers", "logic")
FIELDS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_NAMES = re.compile(r"(^clkbuf_|^clkload|_root_buffer$|^core_clk_leaf_buffer|^cfg_clk_leaf_buffer|"
                         r"^sram_clock_buffer_|^eco_clock_buffer_|\.u_icg(_copy\d+)?$)")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM views"
    if cell.startswith("ICG") or CLOCK_NAMES.search(instance):
        return "clock tree"
    if REGISTER_CELLS.match(cell):
        return "registers"
    return "logic"


def read_table(path):
    totals = dict.fromkeys(GROUPS, 0.0)
    macros = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != FIELDS:
            raise ValueError(f"{path}: header is {reader.fieldnames}, expected {list(FIELDS)}")
        for line, row in enumerate(reader, start=2):
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: unparsed row {row}") from None
            group = group_of(row["instance"], row["cell"])
            totals[group] += total * 1e3
            if group == "SRAM views":
                macros += 1
    if macros == 0:
        raise ValueError(f"{path}: no SRAM instance")
    totals["SRAM basis"] = macros * SRAM_BASIS_MW
    return totals, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of each run, in column order")
    parser.add_argument("--names", nargs="+", help="column heading of each table")
    parser.add_argument("--budget", type=float, default=44.5, help="mW to compare the total with")
    options = parser.parse_args()
    names = options.names or options.tables
    if len(names) != len(options.tables):
        parser.error("one name for each table")

    columns = []
    for path in options.tables:
        try:
            columns.append(read_table(path))
        except (OSError, ValueError) as error:
            print(f"power_groups: {error}", file=sys.stderr)
            return 1

    width = max(len(name) for name in names) + 2
    print("group".ljust(14) + "".join(name.rjust(width) for name in names))
    for group in GROUPS:
        print(group.ljust(14) + "".join(f"{totals[group]:{width}.2f}" for totals, _ in columns))
    sums = [sum(totals.values()) for totals, _ in columns]
    print("total".ljust(14) + "".join(f"{value:{width}.2f}" for value in sums))
    print("over budget".ljust(14) + "".join(f"{value - options.budget:{width}.2f}" for value in sums))
    return 0


if __name__ == "__main__":
    sys.exit(main())
