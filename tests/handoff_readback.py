"""Hand-off layout, abstract and pin order."""
import csv
import re
import sys

import klayout.db as kdb

TOLERANCE_UM = 0.0005
ABSTRACT_MACRO = "fakeram_256x64"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{path} gives no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        shapes = []
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = shapes
    return macros[0], float(size.group(1)), float(size.group(2)), pins


def main():
    folder = sys.argv[1]
    die = [float(value) for value in sys.argv[2].split()]

    # Read the abstract
    macro, width, height, pins = read_lef(f"{folder}/rsp.lef")
    print(f"handoff_readback: rsp.lef MACRO {macro} SIZE {width} BY {height}, {len(pins)} pins")

    # Compare the layout's top cell and outline with the abstract
    layout = kdb.Layout()
    layout.read(f"{folder}/rsp.gds")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"rsp.gds has {len(tops)} top cells: {[cell.name for cell in tops]}")
    top = tops[0]
    box = top.dbbox()
    print(f"handoff_readback: rsp.gds top cell {top.name}, outline {box.left} {box.bottom} {box.right} {box.top} um")
    if top.name != macro:
        fail(f"rsp.gds top cell {top.name} is not the LEF's MACRO {macro}")
    corners = (box.left, box.bottom, box.right - width, box.top - height)
    if any(abs(value) > TOLERANCE_UM for value in corners):
        fail(f"rsp.gds outline {box} differs from the LEF's SIZE {width} BY {height}")
    if abs(width - (die[2] - die[0])) > TOLERANCE_UM or abs(height - (die[3] - die[1])) > TOLERANCE_UM:
        fail(f"rsp.lef SIZE {width} BY {height} is not the frozen die {die}")

    # Check that every cell has its layout
    # The kit's SRAM is an abstract without layout, so its cell stays empty.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if [name for name in empty if name != ABSTRACT_MACRO]:
        fail(f"rsp.gds has cells without shapes, so a library was not merged: {empty[:5]}")
    if ABSTRACT_MACRO in empty:
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == ABSTRACT_MACRO)
        print(f"handoff_readback: rsp.gds places {ABSTRACT_MACRO} {placed} times as an empty cell")

    # Compare the abstract's pins with the pin order
    with open(f"{folder}/pin_order.csv", newline="") as handle:
        rows = list(csv.DictReader(handle))
    signal_pins = {name for name, shapes in pins.items() if name not in ("VDD", "VSS")}
    listed = {row["pin"] for row in rows}
    if listed != signal_pins:
        fail(f"pins only in rsp.lef: {sorted(signal_pins - listed)[:5]}, only in pin_order.csv: {sorted(listed - signal_pins)[:5]}")
    for row in rows:
        shapes = pins[row["pin"]]
        if len(shapes) != 1:
            fail(f"{row['pin']} has {len(shapes)} shapes in rsp.lef")
        layer, left, bottom, right, top_edge = shapes[0]
        edge_y = 0.0 if row["edge"] == "south" else height
        on_edge = abs(bottom - edge_y) <= TOLERANCE_UM or abs(top_edge - edge_y) <= TOLERANCE_UM
        centre = (left + right) / 2
        if layer != row["layer"] or not on_edge or abs(centre - float(row["x_um"])) > TOLERANCE_UM:
            fail(f"{row['pin']} lies at {layer} x {centre:.3f} y {bottom}..{top_edge} in rsp.lef, "
                 f"not on the {row['edge']} edge at {row['layer']} x {row['x_um']}")
    print(f"handoff_readback: {len(rows)} pins of pin_order.csv match rsp.lef in edge, layer and position")

    # Check the supply pins
    for name in ("VDD", "VSS"):
        layers = {shape[0] for shape in pins.get(name, [])}
        if layers != {"M7"}:
            fail(f"{name} pins lie on {sorted(layers)}, not on M7 alone")
    print("handoff_readback: VDD and VSS pins on M7")


if __name__ == "__main__":
    main()
