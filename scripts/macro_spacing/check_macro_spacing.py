# Kit macro spacing markers

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--violations", required=True)
parser.add_argument("--rule", required=True)
parser.add_argument("--layer", type=int, required=True)
parser.add_argument("--macros", required=True)
args = parser.parse_args()
macro_names = args.macros.split(",")

# Read the markers of the rule
markers = []
with open(args.violations) as handle:
    for line_number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"FAIL {args.violations}:{line_number} cannot be read: {line.rstrip()}")
        if fields[0] == args.rule:
            markers.append(tuple(float(value) for value in fields[1:]))
print(f"{len(markers)} edges of {args.rule} markers in {args.violations}")

# Collect the edges of every shape that the macros draw on the layer
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
macro_cells = [layout.cell(name) for name in macro_names if layout.cell(name) is not None]
if not macro_cells:
    sys.exit(f"FAIL none of {', '.join(macro_names)} is in {args.gds}")
layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == args.layer]

# Index the edges by line: vertical ones by x, horizontal ones by y, as intervals along the line
lines = {}
instances = 0
for macro in macro_cells:
    transforms = []
    iterator = top.begin_instances_rec()
    iterator.targets = [macro.cell_index()]
    while not iterator.at_end():
        transforms.append(iterator.trans() * iterator.inst_trans())
        iterator.next()
    instances += len(transforms)
    for index in layers:
        for shape in macro.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon()):
                continue
            for transform in transforms:
                for edge in shape.polygon.transformed(transform).each_edge():
                    if edge.x1 == edge.x2:
                        key = ("x", edge.x1)
                        span = (min(edge.y1, edge.y2), max(edge.y1, edge.y2))
                    elif edge.y1 == edge.y2:
                        key = ("y", edge.y1)
                        span = (min(edge.x1, edge.x2), max(edge.x1, edge.x2))
                    else:
                        continue
                    lines.setdefault(key, []).append(span)
print(f"{instances} macro instances, {sum(len(spans) for spans in lines.values())} macro shape edges on layer {args.layer}")


def covered(key, low, high):
    reach = low
    for start, end in sorted(lines.get(key, [])):
        if start > reach:
            break
        reach = max(reach, end)
        if reach >= high:
            return True
    return False


# Every marker edge must lie on an edge of a macro's own shape
dbu = layout.dbu
foreign = []
for marker in markers:
    x1, y1, x2, y2 = [round(value / dbu) for value in marker]
    if x1 == x2 and y1 != y2:
        on_macro = covered(("x", x1), min(y1, y2), max(y1, y2))
    elif y1 == y2 and x1 != x2:
        on_macro = covered(("y", y1), min(x1, x2), max(x1, x2))
    else:
        on_macro = False
    if not on_macro:
        foreign.append(marker)

for marker in foreign[:20]:
    print("not on a macro shape: %.3f %.3f %.3f %.3f" % marker)
if foreign:
    print(f"FAIL {len(foreign)} of {len(markers)} marker edges are not edges of the macros' own shapes")
else:
    print(f"PASS every {args.rule} marker edge lies on an edge of a shape of {', '.join(macro_names)}")
print(f"{len(markers) - len(foreign)} passed, {len(foreign)} failed")
sys.exit(1 if foreign else 0)
