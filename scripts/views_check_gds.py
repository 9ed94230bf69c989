"""Read-back of the GDS view against the DEF, the streamed GDS and the kit's SRAM layouts."""

import os
import re
import sys

import klayout.db as db

view_gds, final_gds, def_in = sys.argv[1:4]
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
srams = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 6, "RM_IHPSG13_1P_512x64_c2_bm_bist": 4}
failures = []


def fail(text):
    failures.append(text)
    print(f"VIEWCHECK FAIL {text}")


# die outline from the DEF
with open(def_in) as def_file:
    header = def_file.read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", header).group(1)
corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

layout = db.Layout()
layout.read(view_gds)
scale = 1.0 / (units * layout.dbu)
die_polygon = db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in corners])
notch = db.Region(die_polygon.bbox()) - db.Region(die_polygon)
print(f"VIEWCHECK die from the DEF: {die_polygon.bbox().to_dtype(layout.dbu)}, "
      f"notch {notch.bbox().to_dtype(layout.dbu)} ({notch.area() * layout.dbu ** 2:.0f} um2)")

# top cell and bounding box
tops = [cell.name for cell in layout.top_cells()]
print(f"VIEWCHECK top cells: {tops}")
if tops != ["karajo_acq"]:
    fail(f"top cells {tops}, not karajo_acq alone")
top = layout.cell("karajo_acq")
print(f"VIEWCHECK top bounding box: {top.dbbox()}")
if top.bbox() != die_polygon.bbox():
    fail(f"bounding box {top.dbbox()} is not the die's {die_polygon.bbox().to_dtype(layout.dbu)}")

# outline: the boundary is the die's L, and nothing else lies in the notch
boundary = layout.find_layer(189, 4)
own = [shape.polygon for shape in top.shapes(boundary).each()] if boundary is not None else []
print(f"VIEWCHECK boundary 189/4 in the top cell: {len(own)} shape(s), {[str(p.to_dtype(layout.dbu)) for p in own]}")
if len(own) != 1 or own[0] != die_polygon:
    fail("the top cell's boundary is not the die polygon alone")
inside = 0
for layer in layout.layer_indexes():
    shapes = db.Region(top.begin_shapes_rec_touching(layer, notch.bbox()))
    found = shapes & notch
    if not found.is_empty():
        inside += found.count()
        fail(f"layer {layout.get_info(layer)} has {found.count()} shape(s) in the notch, first at {found[0].bbox()}")
for instance in top.each_inst():
    if not (db.Region(instance.bbox()) & notch).is_empty():
        inside += 1
        fail(f"instance of {instance.cell.name} in the notch at {instance.dbbox()}")
print(f"VIEWCHECK shapes and instances in the notch, all {len(layout.layer_indexes())} layers: {inside}")

# SRAM layouts, each equal to the kit's cell
# The two SRAM libraries share leaf cells whose labels differ only in their
# alignment, and the stream merge keeps both copies of such a cell. Each cell
# is therefore compared by its merged geometry and its label texts.
def labels(cell, layer):
    return {(shape.text_string, str(shape.text_dpos)) for shape in cell.shapes(layer).each(db.Shapes.STexts)}


for name, expected in srams.items():
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    kit = db.Layout()
    kit.read(os.path.join(sram_dir, f"{name}.gds"))
    kit_top = kit.cell(name)
    shapes = {str(layout.get_info(layer)): sum(1 for _ in cell.begin_shapes_rec(layer).each())
              for layer in layout.layer_indexes()}
    shapes = {key: value for key, value in shapes.items() if value}
    compared = 0
    differing = []
    for index in kit_top.called_cells() + [kit_top.cell_index()]:
        kit_cell = kit.cell(index)
        view_cell = layout.cell(kit_cell.name)
        if view_cell is None or view_cell.child_instances() != kit_cell.child_instances():
            differing.append(kit_cell.name)
            continue
        for layer in kit.layer_indexes():
            view_layer = layout.find_layer(kit.get_info(layer))
            if view_layer is None:
                if not kit_cell.shapes(layer).is_empty():
                    differing.append(f"{kit_cell.name} {kit.get_info(layer)}")
                continue
            geometry = db.Region(kit_cell.shapes(layer)) ^ db.Region(view_cell.shapes(view_layer))
            if not geometry.is_empty() or labels(kit_cell, layer) != labels(view_cell, view_layer):
                differing.append(f"{kit_cell.name} {kit.get_info(layer)}")
        compared += 1
    print(f"VIEWCHECK {name}: {placed} placed, bounding box {cell.dbbox()}, "
          f"{sum(shapes.values())} shapes on {len(shapes)} layers (Activ {shapes.get('1/0', 0)}, "
          f"GatPoly {shapes.get('5/0', 0)}, Metal4 {shapes.get('50/0', 0)}); "
          f"{compared} cells compared with the kit's layout, {len(differing)} differ")
    if placed != expected:
        fail(f"{name} placed {placed} times, not {expected}")
    if cell.is_empty() or not shapes.get("1/0") or not shapes.get("5/0"):
        fail(f"{name} has no device layers")
    if differing or cell.bbox() != kit_top.bbox():
        fail(f"{name} differs from the kit's layout: {differing[:5]}")

# everything but the top cell's boundary as streamed
final = db.Layout()
final.read(final_gds)
differing = []
for cell in final.each_cell():
    view_cell = layout.cell(cell.name)
    if view_cell is None:
        differing.append(cell.name)
        continue
    for layer in final.layer_indexes():
        info = final.get_info(layer)
        if cell.name == "karajo_acq" and (info.layer, info.datatype) == (189, 4):
            continue
        view_layer = layout.find_layer(info)
        count = cell.shapes(layer).size()
        view_count = view_cell.shapes(view_layer).size() if view_layer is not None else 0
        if count != view_count:
            differing.append(f"{cell.name} {info}")
    if cell.child_instances() != view_cell.child_instances():
        differing.append(f"{cell.name} instances")
print(f"VIEWCHECK against the streamed GDS: {final.cells()} cells there, {layout.cells()} here, "
      f"{len(differing)} cell or layer counts differ")
if differing or final.cells() != layout.cells():
    fail(f"differs from the streamed GDS: {differing[:5]}")

if failures:
    print(f"VIEWCHECK FAIL {len(failures)} failures")
    sys.exit(1)
print("VIEWCHECK done")
