# Hand-off GDS check

import sys

import pya

passes = 0
failures = 0


def check(passed, text):
    global passes, failures
    print(("PASS " if passed else "FAIL ") + text)
    if passed:
        passes += 1
    else:
        failures += 1


def finish():
    print(f"{passes} passed, {failures} failed")
    sys.exit(1 if failures else 0)


# List a cell's own shapes by layer, as text
def own_shapes(layout, cell):
    shapes = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            shapes.append(f"{info.layer}/{info.datatype} {shape}")
    return shapes


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{path}: top cells {tops}, {layout.cells()} cells, dbu {layout.dbu}")
    return layout, tops


# Lane alone
lane_layout, lane_tops = read(lane_gds)
check(lane_tops == ["sma_lane"], "the lane GDS has the one top cell sma_lane")
lane_cell = lane_layout.cell("sma_lane")

# Top, with the lane inside
top_layout, top_tops = read(top_gds)
check(top_tops == ["sma_top"], "the top GDS has the one top cell sma_top")
top_cell = top_layout.cell("sma_top")
inner_lane = top_layout.cell("sma_lane")
check(inner_lane is not None, "the top GDS holds a cell sma_lane")
if top_cell is None or inner_lane is None or lane_cell is None:
    finish()

placements = [instance for instance in top_cell.each_inst() if instance.cell.name == "sma_lane"]
orientations = sorted({(False, 0): "R0", (True, 0): "MX"}.get((instance.trans.is_mirror(), instance.trans.angle), str(instance.trans))
                      for instance in placements)
print(f"sma_lane placed {len(placements)} times in sma_top: {' '.join(orientations)}")
check(len(placements) == int(lane_count), f"sma_top places sma_lane {lane_count} times")

# Compare the lane inside the top with the lane's own GDS, cell by cell
lane_box = lane_cell.dbbox()
inner_box = inner_lane.dbbox()
print(f"sma_lane bounding box: own {lane_box}, in the top {inner_box}")
check(lane_box == inner_box, "the lane inside the top has the lane's own bounding box")

own_instances = sorted((instance.cell.name, str(instance.trans)) for instance in lane_cell.each_inst())
inner_instances = sorted((instance.cell.name, str(instance.trans)) for instance in inner_lane.each_inst())
check(own_instances == inner_instances, f"the lane inside the top places the lane's own {len(own_instances)} cells alike")

differing = []
repeated = []
cells = [lane_cell.cell_index()] + list(lane_cell.each_child_cell())
for index in cells:
    cell = lane_layout.cell(index)
    inner = top_layout.cell(cell.name)
    own = own_shapes(lane_layout, cell)
    held = own_shapes(top_layout, inner) if inner is not None else []
    if inner is None or set(own) != set(held):
        differing.append(cell.name)
    elif len(held) != len(own):
        repeated.append(cell.name)
print(f"{len(cells)} cells of the lane compared shape by shape")
check(not differing, "every cell of the lane has the lane's own shapes in the top"
      + (f" (differ: {' '.join(differing[:10])})" if differing else ""))
if repeated:
    print(f"NOTE {len(repeated)} of them hold each shape more than once in the top, for example {repeated[0]}")

finish()
