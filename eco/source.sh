#!/usr/bin/env bash
# Patched copy of the RTL and the bench
set -euo pipefail
out=${1:?usage: eco/source.sh OUTPUT_FOLDER}

# Copy the frozen sources
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out"/

# Apply the patches, which must apply exactly
for patch_file in eco/rtl.patch eco/tb.patch; do
  echo "eco/source.sh: applying $patch_file in $out"
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$out" < "$patch_file"
done

# Point a copy of the design description at the patched files
python3 - "$out" > "$out/design.json.tmp" <<'PYTHON'
import json
import sys

out = sys.argv[1]
with open("design.json") as source:
    design = json.load(source)

def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{out}/{path}"
    return path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
PYTHON
mv "$out/design.json.tmp" "$out/design.json"
echo "eco/source.sh: wrote $out/design.json"
