import argparse
import re
import sys

import klayout.db as db

TOP = "ostuni_dmc"
METALS = [f"M{level}" for level in range(1, 10)]
VIAS = [f"V{level}" for level in range(1, 9)]


def layer_map(lyt):
    with open(lyt) as handle:
        text = handle.read()
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"FAIL views-gds: no layer map in {lyt}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def lef_outline_and_pins(lef):
    with open(lef) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"FAIL views-gds: no SIZE in {lef}")
    pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s.*?^\s*LAYER\s+(\w+)", text, re.M | re.S))
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("lyt")
    args = parser.parse_args()

    numbers = layer_map(args.lyt)
    (width, height), pins = lef_outline_and_pins(args.lef)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL views-gds: {args.gds} can't be read: {error}")
    faults = []

    # CELLS
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        sys.exit(f"FAIL views-gds: top cells {tops}, not {TOP}")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        faults.append(f"extent {box}, outline 0 0 {width} {height}")

    # The kit has no layout for its SRAMs, so their cells stay empty.
    masters = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        masters[name] = masters.get(name, 0) + 1
    empty = [name for name in masters if layout.cell(name).is_empty() and not name.startswith("fakeram")]
    if empty:
        faults.append(f"{len(empty)} empty cells, such as {empty[0]}")
    fill = sum(count for name, count in masters.items() if name.startswith(("FILLER", "DECAP")))
    if not fill:
        faults.append("no filler or decap cells")
    macros = sum(count for name, count in masters.items() if name.startswith("fakeram"))

    # LAYERS
    for name in METALS + VIAS:
        index = layout.find_layer(*numbers[name])
        if index is None or top.begin_shapes_rec(index).at_end():
            faults.append(f"nothing on {name} ({numbers[name][0]}/{numbers[name][1]})")

    # PIN LABELS
    labels = set()
    for name, (layer, datatype) in numbers.items():
        if not name.endswith((".LABEL", ".PIN")):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = sorted(set(pins) - labels)
    if missing:
        faults.append(f"{len(missing)} pins without a label, such as {missing[0]}")

    if faults:
        print(f"FAIL views-gds: {args.gds}: " + "; ".join(faults))
        return 1
    cells = sum(count for name, count in masters.items() if not name.startswith("VIA"))
    print(f"PASS views-gds: {TOP} {width} x {height} um, {cells} cell instances of which {fill} fill"
          f" and {macros} SRAMs, M1 to M9 and V1 to V8 on the kit's numbers, {len(pins)} pins labelled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
