# Mark the spare-cell clusters in a layout outline list
#
# python3 flow/mark_spares.py OUTLINES > MARKED
#
# Each cluster of spare_* cells is drawn as one 4 um square at its centre, on
# the pin layer of flow/layout_picture.py, which draws it black, so that
# clusters of a few microns show at the picture's scale. The cells themselves
# are left out.
import re
import sys

outlines = sys.argv[1]
pattern = re.compile(r"^spare_([A-Za-z]+[0-9]+)_")

# Collect the clusters' cells
clusters = {}
half = None
lines = []
for line in open(outlines):
    if line.startswith("# dbu"):
        half = 2 * int(line.split()[2])
        lines.append(line)
        continue
    unit, name, *corners = line.split()
    match = pattern.match(name)
    if match:
        clusters.setdefault(match.group(1), []).append(list(map(int, corners)))
    else:
        lines.append(line)
if half is None:
    sys.exit(f"mark_spares: no '# dbu' line in {outlines}")
if not clusters:
    sys.exit(f"mark_spares: no spare cell in {outlines}")

# Write the outlines with one square a cluster
sys.stdout.writelines(lines)
for name, boxes in sorted(clusters.items()):
    x = sum((box[0] + box[2]) // 2 for box in boxes) // len(boxes)
    y = sum((box[1] + box[3]) // 2 for box in boxes) // len(boxes)
    print(f"pin spare_{name} {x - half} {y - half} {x + half} {y + half}")
cells = sum(len(boxes) for boxes in clusters.values())
print(f"mark_spares: marked {len(clusters)} clusters of {cells} cells", file=sys.stderr)
