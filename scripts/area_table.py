#!/usr/bin/env python3
"""Area by module of a hierarchical synthesis netlist."""
import argparse
import collections
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist of a synthesis with SYNTH_HIERARCHICAL=1")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
parser.add_argument("--depth", type=int, default=2, help="levels of the instance path kept in a row")
parser.add_argument("--plain", action="append", default=[r"^u_occ_", r"^u_descriptor_fifo\.g_word\["],
                    help="regex on a flop's path that scan_swap leaves plain (others count as SDFH)")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"area_table: FAIL: {message}")
    sys.exit(1)


# Read the cell sizes of the kit's abstracts
sizes = {}
for path in glob.glob(os.path.join(args.lef_dir, "*.lef")):
    macro = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
if not sizes:
    fail(f"no cell sizes in {args.lef_dir}")

# Read every module's cell instances
if not os.path.exists(args.netlist):
    fail(f"{args.netlist} is missing")
modules = {}
current = None
with open(args.netlist) as handle:
    for line in handle:
        match = re.match(r"module \\?(\S+)\s*\(", line)
        if match:
            name = match.group(1)
            path = name.split("$", 1)[1] if "$" in name else name
            current = modules.setdefault(name, {"path": path, "cells": []})
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        match = re.match(r"\s+\\?(\S+)\s+(\\\S+|\S+)\s+\($", line)
        if current is not None and match and not match.group(1) in ("input", "output", "wire", "assign"):
            current["cells"].append((match.group(1), match.group(2).lstrip("\\")))
if not modules:
    fail(f"no module in {args.netlist}")

# Sum each module's own cells into its row
rows = collections.OrderedDict()
totals = [0, 0, 0.0]
macro_area = 0.0
unknown = set()
plain = [re.compile(pattern) for pattern in args.plain]
for module in modules.values():
    path = module["path"]
    parts = path.split(".")[1:]
    kept = []
    for part in parts[:args.depth]:
        # Stop at a generate block inside a unit, such as a FIFO's words
        if not re.match(r"u_|g_engine\[", part):
            break
        kept.append(part)
    # Fold synchronizers and clock gates into the unit that holds them
    while len(kept) > 1 and re.match(r"u_\w+_(sync|gate)$", kept[-1]):
        kept = kept[:-1]
    row = ".".join(kept) if kept else "(top)"
    for cell, instance in module["cells"]:
        if cell.lstrip("\\") in modules:
            continue
        if cell.startswith("fakeram"):
            macro_area += sizes.get(cell, 0.0)
            continue
        if cell not in sizes:
            unknown.add(cell)
            continue
        area = sizes[cell]
        flop = cell.startswith("DFFHQN")
        if flop:
            flop_path = ".".join(parts + [instance])
            if not any(pattern.search(flop_path) for pattern in plain):
                area = sizes[cell.replace("DFFHQN", "SDFH")]
        entry = rows.setdefault(row, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += flop
        entry[2] += area
        totals[0] += 1
        totals[1] += flop
        totals[2] += area
if unknown:
    fail(f"cells without a size: {sorted(unknown)[:5]}")

# Write the table
with open(args.out, "w") as out:
    out.write(f"{'module':<40} {'cells':>8} {'flops':>7} {'um2':>9} {'share':>6}\n")
    for row in sorted(rows):
        cells, flops, area = rows[row]
        out.write(f"{row:<40} {cells:>8} {flops:>7} {area:>9.1f} {100 * area / totals[2]:>5.1f}%\n")
    out.write(f"{'standard cells':<40} {totals[0]:>8} {totals[1]:>7} {totals[2]:>9.1f} {100.0:>5.1f}%\n")
    out.write(f"{'macros':<40} {'':>8} {'':>7} {macro_area:>9.1f}\n")
print(f"area_table: {totals[0]} cells, {totals[1]} flops, {totals[2]:.1f} um2 in {len(rows)} rows, written to {args.out}")
