# GDS of the routed sra_aligner, from its DEF and the cell layouts of the platform

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
args = parser.parse_args()

errors = []


def stop_on_errors(outcome):
    if errors:
        for error in errors:
            print(f"gds: error: {error}")
        sys.exit(f"gds: {len(errors)} errors, {outcome}")


# reader options
# The LEF paths in the technology file are relative and KLayout resolves them
# against the directory of the DEF. We list them explicitly instead, because a
# LEF that is not found only costs a warning and the vias drop out silently.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

# routing and placement
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# The reader joins a first or last segment shorter than half the wire width
# into its neighbour ("Joining path ... short-edged begin or end segments").
# The joint then loses its half-width extension, which cuts 6 nm off a wire
# that ends in a 3 nm pin stub. We split such paths into one path per
# segment again, with the extensions that the reader gives separate segments.
joined_paths = 0
for layer_index in layout.layer_indexes():
    shapes = top.shapes(layer_index)
    for shape in [shape for shape in shapes.each(db.Shapes.SPaths) if shape.path.num_points() > 2]:
        path = shape.path
        points = list(path.each_point())
        half_width = path.width // 2
        for index in range(len(points) - 1):
            begin_extension = path.bgn_ext if index == 0 else half_width
            end_extension = path.end_ext if index == len(points) - 2 else half_width
            segment = db.Path(points[index:index + 2], path.width, begin_extension, end_extension, path.round)
            shapes.insert(segment, shape.prop_id)
        shapes.erase(shape)
        joined_paths += 1
print(f"gds: {joined_paths} joined paths split into segments")

# Every master comes in from its LEF as pins and outline. Clear them so that
# the cell GDS alone defines them. Vias and DEF fill stay.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    masters.add(cell.name)
    cell.clear()
print(f"gds: {len(masters)} masters placed in {args.top}")

# cell layouts
for gds_file in args.gds:
    print(f"gds: reading {gds_file}")
    layout.read(gds_file)

# Copy the tree under the top cell only, which drops the library cells that
# are not placed.
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# masters without a layout
allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
empty_allowed = []
for cell in result.each_cell():
    if not cell.is_empty():
        continue
    if allow_empty and allow_empty.fullmatch(cell.name):
        empty_allowed.append(cell.name)
    else:
        errors.append(f"cell {cell.name} has no layout in the merged GDS")
for name in sorted(empty_allowed):
    print(f"gds: cell {name} left empty, allowed by '{args.allow_empty}'")

# orphan cells
for cell in result.each_cell():
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")

# Vias of the technology LEF that the routing uses. The DEF defines the grid
# vias itself, so a lost LEF would still leave shapes on every via layer.
lef_vias = set()
for lef_file in args.lef:
    with open(lef_file) as lef:
        lef_vias.update(re.findall(r"^VIA\s+(\S+)", lef.read(), re.M))
used_vias = set()
if lef_vias:
    with open(args.def_file) as def_stream:
        def_text = def_stream.read()
    via_pattern = re.compile(r"(?<=\s)(" + "|".join(map(re.escape, lef_vias)) + r")(?=\s)")
    used_vias = {match.group(1) for match in via_pattern.finditer(def_text)}
for name in sorted(used_vias):
    cell = result.cell("VIA_" + name)
    if cell is None or cell.is_empty():
        errors.append(f"via {name} of the routing has no layout")
print(f"gds: {len(used_vias)} vias of the technology LEF used")

stop_on_errors(f"{args.out} not written")

# write, then read back for the checks on the stream itself
via_layers = {}
for layer_index in result.layer_indexes():
    info = result.get_info(layer_index)
    if re.fullmatch(r"V[1-9]", info.name):
        via_layers[(info.layer, info.datatype)] = info.name
result.write(args.out)

stream = db.Layout()
stream.read(args.out)
top_names = [cell.name for cell in stream.top_cells()]
if top_names != [args.top]:
    errors.append(f"top cells are {top_names}, expected {args.top} alone")

# vias
via_shapes = 0
stream_top = stream.cell(args.top)
for layer_index in sorted(stream.layer_indexes(), key=lambda index: stream.get_info(index).layer):
    info = stream.get_info(layer_index)
    name = via_layers.get((info.layer, info.datatype))
    if name is None or stream_top is None:
        continue
    count = 0
    shapes = stream_top.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    print(f"gds: {count} shapes on {name} ({info.layer}/{info.datatype})")
    via_shapes += count
if via_shapes == 0:
    errors.append("no shapes on V1 to V9, so the vias were lost")

if errors:
    os.remove(args.out)
stop_on_errors(f"{args.out} removed")
print(f"gds: wrote {args.out}, {stream.cells()} cells under {args.top}")
