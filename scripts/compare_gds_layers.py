#!/opt/eda/bin/python3
"""Layers whose flattened geometry differs between two GDS files of the block."""
# Run with $PYTHON_EXE (/opt/eda/bin/python3), whose klayout module is used.
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"no GDS file at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}; its top cells: {', '.join(c.name for c in layout.top_cells())}")
    return layout, layout.cell(top_name)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", required=True, help="GDS of the earlier release")
parser.add_argument("--after", required=True, help="GDS of the later release")
parser.add_argument("--top", default="kpd")
parser.add_argument("--allow", nargs="+", default=METAL_LAYERS, metavar="NAME",
                    help="kit layer names that may differ (default: %(default)s)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", help="TSV of every layer")
parser.add_argument("--layer-properties", help="KLayout layer properties of the kit "
                    "(default: $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp)")
arguments = parser.parse_args()
start = time.time()

# Kit layer names
properties_path = arguments.layer_properties
if not properties_path:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set and no --layer-properties given")
    properties_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    entries = ElementTree.parse(properties_path).getroot().iter("properties")
except (OSError, ElementTree.ParseError) as error:
    fail(f"layer properties {properties_path} do not parse: {error}")
kit_names = {}
for entry in entries:
    name = (entry.findtext("name") or "").strip()
    source = (entry.findtext("source") or "").strip()
    if entry.find("group-members") is not None or (not name and not source):
        continue
    source_match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
    if not source_match or not re.fullmatch(r"\w+\.\w+", name):
        fail(f"{properties_path}: entry '{name}' with source '{source}' does not parse")
    kit_names[(int(source_match.group(1)), int(source_match.group(2)))] = name
if not kit_names:
    fail(f"{properties_path}: no layer entries")
kit_layers = {name.split(".")[0] for name in kit_names.values()}
unknown = [name for name in arguments.allow if name not in kit_layers]
if unknown:
    fail(f"allowed layer names not in the kit: {', '.join(unknown)}")
allowed = set(arguments.allow)

# Both layouts
before, before_top = read_layout(arguments.before, arguments.top)
after, after_top = read_layout(arguments.after, arguments.top)
if abs(before.dbu - after.dbu) > 1e-9:
    fail(f"database units differ: {before.dbu} um before, {after.dbu} um after")
dbu = before.dbu

# Layers of either file
layer_pairs = sorted({(info.layer, info.datatype)
                      for layout in (before, after)
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})
nameless = [f"{layer}/{datatype}" for layer, datatype in layer_pairs if (layer, datatype) not in kit_names]
if nameless:
    fail(f"layers with no kit name: {', '.join(nameless)}")

# Deep XOR of every layer
# Texts go through as 1-dbu boxes that carry their string, and only boxes of
# the same string cancel, so a moved or renamed label shows as a difference.
store = db.DeepShapeStore()
store.threads = max(1, arguments.threads)
same_string = db.PropertyConstraint.SamePropertiesConstraint
policy = "every datatype of a layer counts as that layer (Metal1.pin is Metal1, Activ.pin is Activ)"
rows = []
differing = []
for layer, datatype in layer_pairs:
    info = db.LayerInfo(layer, datatype)
    before_shapes = before_top.begin_shapes_rec(before.layer(info))
    after_shapes = after_top.begin_shapes_rec(after.layer(info))
    before_polygons = db.Region(before_shapes, store)
    after_polygons = db.Region(after_shapes, store)
    before_texts = db.Texts(before_shapes, store)
    after_texts = db.Texts(after_shapes, store)
    xor = (before_polygons ^ after_polygons).merged()
    before_labels = before_texts.polygons(1, "string")
    after_labels = after_texts.polygons(1, "string")
    text_differences = (before_labels.not_(after_labels, same_string).count()
                        + after_labels.not_(before_labels, same_string).count())

    # Every datatype of a layer counts as that layer: Metal1.pin, Metal1.text
    # and Metal1.filler belong to the Metal1 mask line, and Activ.pin to Activ.
    name = kit_names[(layer, datatype)]
    row = {"name": name, "mask": name.split(".")[0], "layer_datatype": f"{layer}/{datatype}",
           "shapes_before": before_polygons.count() + before_texts.count(),
           "shapes_after": after_polygons.count() + after_texts.count(),
           "area": xor.area() * dbu * dbu, "xor_shapes": xor.count() + text_differences}
    row["differs"] = row["xor_shapes"] > 0
    rows.append(row)
    if row["differs"]:
        differing.append(row)
        role = "allowed" if row["mask"] in allowed else "base"
        print(f"differs  {name}  {row['layer_datatype']}  as {row['mask']}, {role}  "
              f"xor area {row['area']:.4f} um2  xor shapes {row['xor_shapes']}"
              + (f" ({text_differences} texts)" if text_differences else ""), flush=True)

# Report
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write(f"# {arguments.before} against {arguments.after}, top cell {arguments.top}; {policy}\n")
        report.write("layer\tlayer_datatype\tshapes_before\tshapes_after\txor_area_um2\txor_shapes\tresult\n")
        for row in rows:
            report.write(f"{row['name']}\t{row['layer_datatype']}\t{row['shapes_before']}\t{row['shapes_after']}\t"
                         f"{row['area']:.4f}\t{row['xor_shapes']}\t{'differs' if row['differs'] else 'same'}\n")
print(f"compared {len(rows)} layers in {time.time() - start:.0f} s, {policy}", file=sys.stderr)

# Verdict
masks = list(dict.fromkeys(row["mask"] for row in differing))
base_masks = [mask for mask in masks if mask not in allowed]
if not differing:
    print("PASS: no layer differs")
elif base_masks:
    print(f"FAIL: base layers differ: {', '.join(base_masks)}")
    sys.exit(1)
else:
    print(f"PASS: only allowed layers differ: {', '.join(masks)}")
