# GDS streaming

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Load the platform's technology and layer map
tech = kdb.Technology()
tech.load(args.tech)
options = tech.load_layout_options
lefdef = options.lefdef_config

# Give the LEFs by absolute path
# The .lyt names its LEFs relative to the DEF's folder, and a via whose LEF
# is not found is dropped with only a warning.
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False

# Leave out the fence and the placement blockages
# They steer placement only and have no GDS layer in the map.
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

print(f"stream_gds: reading {args.def_file}")
layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: ERROR no cell {args.top} in {args.def_file}")

# Split the routed paths into their segments
# OpenROAD builds a wire's shapes segment by segment, each extended by half
# its width at both ends unless the DEF gives an extension at that point.
# KLayout reads a DEF path of three or more points as one GDS path, whose end
# extension then cuts short a last segment that is shorter than the half
# width: in run release-4, 10 M2 shapes of the database were missing from
# the GDS (sign-off's gds/wires), each where a 3 nm end segment with
# extension 0 continued a longer segment on the same line. Each path of
# more than two points is replaced by its segments, with the path's own
# extensions at its two ends and half the width at every inner point, which
# gives the same square corners at bends.
split_paths = 0
split_segments = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    long_paths = [shape for shape in shapes.each(kdb.Shapes.SPaths) if shape.path.num_points() > 2]
    for shape in long_paths:
        path = shape.path
        points = list(path.each_point())
        half = path.width // 2
        if path.width % 2 or path.round:
            sys.exit(f"stream_gds: ERROR path of odd width or with round ends on {layout.get_info(index)}: {path}")
        last = len(points) - 2
        for i in range(last + 1):
            segment = kdb.Path([points[i], points[i + 1]], path.width,
                               path.bgn_ext if i == 0 else half,
                               path.end_ext if i == last else half, False)
            if shape.prop_id:
                shapes.insert(segment, shape.prop_id)
            else:
                shapes.insert(segment)
            split_segments += 1
        shapes.erase(shape)
        split_paths += 1
print(f"stream_gds: split {split_paths} routed paths of more than two points into {split_segments} segments")

# Count the via cells that the DEF produced
via_cells = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
print(f"stream_gds: {len(via_cells)} via cells from the DEF and LEFs")
if not via_cells:
    sys.exit("stream_gds: ERROR the DEF produced no vias")

# Empty the cells taken from LEF, then fill them from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name not in via_cells:
        cell.clear()
for gds in args.gds:
    print(f"stream_gds: merging {gds}")
    layout.read(gds)

# Copy the top cell and what it instantiates
final = kdb.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(layout.cell(args.top))

# Refuse empty cells other than the macros without layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
allowed_names = []
for cell in final.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            allowed_names.append(cell.name)
        else:
            print(f"stream_gds: ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1
for name in sorted(allowed_names):
    print(f"stream_gds: {name} has no layout in the kit and stays an empty cell")

# Refuse layers that have no GDS number
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.layer < 0 and not final_top.begin_shapes_rec(index).at_end():
        print(f"stream_gds: ERROR layer {info} has no GDS number")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors, no GDS written")

instances = sum(1 for _ in final_top.each_inst())
print(f"stream_gds: {instances} instances in {args.top}, {final.cells()} cells")
final.write(args.out)
print(f"stream_gds: wrote {args.out}")
