# Mark the ECO's cells in a layout outline list
#
# python3 eco/mark_cells.py OUTLINES REPORT... > MARKED
#
# The cells that the reports name as added (lines "added NAME" and "repair
# NAME") are written as 4 um squares on the pin layer of flow/layout_picture.py,
# which draws them black, so that cells of half a micron show at the
# picture's scale. Every named cell must be found.
import sys

outlines, *reports = sys.argv[1:]
names = set()
for report in reports:
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in ("added", "repair"):
                names.add(words[1])
if not names:
    sys.exit(f"mark_cells: no added cell in {', '.join(reports)}")

# Rewrite the outlines
found = set()
half = None
for line in open(outlines):
    if line.startswith("# dbu"):
        half = 2 * int(line.split()[2])
        print(line, end="")
        continue
    unit, name, *corners = line.split()
    if name in names:
        x0, y0, x1, y1 = map(int, corners)
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        print(f"pin {name} {x - half} {y - half} {x + half} {y + half}")
        found.add(name)
    else:
        print(line, end="")
missing = names - found
if missing:
    sys.exit(f"mark_cells: {len(missing)} added cells not in {outlines}, such as {sorted(missing)[0]}")
print(f"mark_cells: marked {len(found)} cells", file=sys.stderr)
