#!/usr/bin/env python3
"""Print one key of the design description (top, files, inc) for make.

The key synth_files gives the sources without the simulation models of the
macros, which synthesis takes from their Liberty views.
"""
import json
import os
import re
import sys

path = os.environ.get("DESIGN_JSON", "design.json")
key = sys.argv[1] if len(sys.argv) > 1 else "files"
with open(path) as handle:
    design = json.load(handle)
if key == "synth_files":
    macros = set(design.get("macros") or [])
    value = []
    for name in design["files"]:
        with open(name) as source:
            modules = set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
        if not modules or not modules <= macros:
            value.append(name)
    key = "files"
else:
    value = design[key]
if isinstance(value, list):
    missing = [name for name in value if key == "files" and not os.path.exists(name)]
    if missing:
        sys.exit(f"{path}: missing source files: {' '.join(missing)}")
    print(" ".join(value))
else:
    print(value)
